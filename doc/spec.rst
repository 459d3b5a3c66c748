============================
Buckthorn-XWB specification
============================

Design
======

Buckthorn-XWB is the write-path encryption buffer of an eight-channel SSD
controller. Host write data arrive from the buffer manager in LBAs of 4 KiB on
a 256-bit AXI4-Stream port. The top logic steers each LBA by its channel tag to
one of eight identical slices. A slice encrypts the LBA with LEA-128 in XTS
mode and sends the ciphertext to its flash channel controller on a 32-bit
valid/ready port. The top also holds the AHB-Lite registers through which keys
are programmed, the clock multiplexers and the test structures. Decryption is
done by a separate block on the read path.

The design is built in ASAP7 with a 1.2 GHz core clock. It has two levels. The
slice is a hardened partition, laid out once and placed eight times.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 10 10 10

   * - module
     - instances
     - contents
     - cells, estimate
     - cells, synthesis
     - SRAMs
   * - ``xwb_slice``
     - ``u_slice0`` to ``u_slice7``
     - bank pairs, key RAM, slot table, tweak engine, cipher, output
     - 27,000
     - 25,192
     - 5
   * - ``xwb_top``
     - one
     - ingress queue and bus, AHB-Lite registers, crossings, clock muxes,
       scan phase generator
     - 13,000
     - 15,093
     - 0
   * - total
     -
     -
     - 229,000
     - 216,629
     - 40

The synthesis figures are those of the release run of commit ``f7a1e50``, as
sign-off counts them: the slice without its SRAMs and the top's
own cells without the slices. The sign-off limits on cell counts (54,000 per slice and 26,000
for the top) are twice these estimates. They bound the growth of synthesis,
and the estimates themselves are compared with the placed counts in the
README. The ports and every rule that can be seen at them are given in the
Buckthorn-XWB interface.

Data flow
---------

An LBA takes the following path:

#. Its 128 beats are handshaken at the ingress port and pass one in-order
   queue together with the key commands from the AHB-Lite side.
#. At the head of the queue the header is checked against the key-valid bits
   and waits until its slice can admit it. The beats then leave at one per
   cycle through a dispatch register at the middle of the north band and a
   trunk pipeline east or west to a branch register above the slice.
#. The slice writes the beats into a free slot of one of its two bank pairs.
   On the header it reads the key RAM once and starts the tweak engine.
#. When all 128 beats have arrived with a correct length, the slot joins the
   slice's order queue. The issue logic reads its 256 blocks, one every
   24/N cycles, into the cipher (N = ``CIPHER_STAGES``).
#. Ciphertext blocks enter an output FIFO and leave as 1,024 words on the
   channel port. Frames leave in the order their LBAs were accepted, apart
   from the rewrite cases described below.

Rates
-----

One slice must deliver 4.8 GB/s. The channel port carries one 32-bit word per
cycle, so a block of 16 bytes takes 4 cycles, and 16 bytes per 4 cycles at
1.2 GHz is 4.8 GB/s. The port is the limit of the slice, and the cipher must
issue at least one block every 4 cycles to keep it busy. An LBA then takes
1,024 cycles to leave the slice.

The ingress carries 32 bytes per cycle, which is 38.4 GB/s, exactly eight times
4.8 GB/s. It takes 128 cycles to deliver one LBA, an eighth of the time the
slice needs to send it. Because the ingress has no spare capacity, every
ingress cycle that carries no beat is lost to the slices for good. The
resulting condition on the buffer manager is stated in the interface, section
Sustained rate.

Encryption
==========

LEA-128 follows TTA standard TTAS.KO-12.0223 (LEA), with 24 rounds. XTS
follows IEEE Std 1619 with LEA-128 in place of AES. The data key K1 and the
tweak key K2 of a key slot are held together in one 256-bit key word. The byte
order of data and keys at the ports is defined in the interface, section Byte,
block and key order.

The tweak input of an LBA is its 40-bit LBA number, zero-extended to 128 bits
as a little-endian number (byte 0 holds LBA bits 7 to 0). The tweak of block 0
is T(0) = E(K2, LBA). The tweak of each following block is the previous one
multiplied by alpha in GF(2^128). Taken as a little-endian 128-bit integer,
the tweak is shifted left by one bit, and 0x87 is XORed into byte 0 when bit
127 was set before the shift. Block j (0 to 255) of the LBA is encrypted as
C = E(K1, P xor T(j)) xor T(j). An LBA is a whole number of blocks, so
ciphertext stealing is never used.

The round and the key schedule computed beside the data follow "Design of the
High Throughput Pipeline LEA" (Lee and Park), section "3.1 128-bit pipeline LEA
hardware", and "Implicit White-Box Implementation of Block Cipher LEA" (Ryu,
Kang, Yeom). The LEA-128 test vector of the TTA standard is used by the
reference model and the testbench:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - bytes, byte 0 first
   * - key
     - ``0f1e2d3c4b5a69788796a5b4c3d2e1f0``
   * - plaintext
     - ``101112131415161718191a1b1c1d1e1f``
   * - ciphertext
     - ``9fc84e3528c6c6185532c7a704648bfd``

Slice
=====

Each slice contains the following units.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - contents
   * - ingress write
     - header decode, slot allocation, beat writes into a bank pair
   * - buffer banks
     - four ``fakeram_256x128``, banks 0 and 1 form pair 0, banks 2 and 3
       form pair 1
   * - key RAM
     - one ``fakeram7_64x256``, word k holds key slot k as {K2, K1}
   * - slot table
     - four slots with their context, the order queue and admission
   * - tweak engine
     - iterative LEA-128, one round per cycle, computes T(0) of each LBA
   * - issue
     - reads one block every 24/N cycles from the active slot and steps the
       tweak by alpha
   * - cipher
     - N stages of 24/N rounds each, with pre- and post-whitening
   * - output
     - output FIFO of 8 blocks, 128-to-32 serializer with a two-entry word
       queue, frame marks

Storage
-------

Bank 2p + h of pair p takes half h of every beat written into the pair
(h = 0 is bits 127 to 0). Each pair holds two LBAs, so the slice has four
slots, and slot s (0 to 3) lives in pair s/2 at addresses 128 (s mod 2) + beat.
Block j of slot s is therefore in bank 2p + (j mod 2) at address
128 (s mod 2) + j/2. Consecutive blocks come from alternate banks, so each bank
is read at most once every 2 x 24/N cycles.

The banks and the key RAM are single-port macros whose read data appear in the
cycle after the read. The slice uses ``rd_out`` only in that cycle. A pair is
either written or read in a cycle. If both are asked for, the write wins and
the issue waits. The admission rule below keeps this from happening in normal
operation.

The SRAM Liberty models of the kit are characterized at one typical condition
(0.7 V, 25 C) and are used at every corner. Every timing or power figure that
involves an SRAM is therefore an estimate.

Cipher
------

The cipher is a pipeline of N stages. Each stage iterates 24/N rounds at one
round per cycle and takes a new block every 24/N cycles. The loop in a stage is
the stage-input mux, the XOR with the round key and the 32-bit add, and the
rotations are wiring. This loop must fit one cycle at the slow corner.

The round key of round r is held in a register and computed one cycle ahead,
from the 128-bit key-schedule state that travels with the block, so the key
additions and the data additions are never in series. Stage s runs rounds
sR to sR + R - 1 (R = 24/N) and computes the schedule steps of rounds sR + 1
to sR + R. It holds those R delta constants, already rotated, behind a mux on
its own round counter, and passes the next round key on with the block. The
key of round 0 is computed in the pre-whitening cycle, and the last stage does
not compute the unused key of round 24. The tweak of each block also travels
with it for the post-whitening.

Every stage register sits behind a clock gate that is enabled while the stage
holds or takes a valid block. The latency is fixed, and the cipher has neither
a stall nor backpressure.

The tweak engine runs LEA-128 on the LBA number with K2 at one round per cycle
and finishes within 28 cycles of the header's key read. That is far less than
the 128 cycles the LBA takes to arrive, so T(0) never delays the start of a
frame.

Latency
-------

The latency from the bank read of a block to its first ciphertext word offered
on the channel port must be at most 29 cycles when nothing else contends. The
budget is 28:

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - step
     - cycles
   * - bank read, address to read data
     - 1
   * - pre-whitening register (P xor T, round key 0)
     - 1
   * - rounds
     - 24
   * - post-whitening and output register
     - 1
   * - first word of the serializer
     - 1
   * - total (cap 29, margin 1)
     - 28

The budget holds only if the output FIFO passes a block straight to the
serializer while the FIFO is empty. Two RTL assertions check it. A block read
in cycle a that finds the output idle must be loaded into the serializer in
cycle a + 27 and offered in cycle a + 28, and a block that passes the empty
FIFO must be the one read 27 cycles earlier.

Issue and output
----------------

The issue logic reads block j of the active slot with its tweak T(j), the data
key K1 of the slot and a tag that names the slot and its generation. The
generation is a two-bit count that steps at every start and restart of a
frame, so blocks of a frame that has been stopped are recognised and dropped
wherever they are. A slot starts or restarts only after its last block has
left the cipher, 27 cycles after its last bank read. Without that wait,
one-beat bad copies could re-arm a slot faster than the cipher drains, and
the count could wrap while stale blocks are in flight.

A block is issued only while the number of free FIFO entries exceeds the
number of blocks in flight, so the cipher never has to stall. From the read to
the FIFO write a block takes 27 cycles, and at the port's rate of one block
every 4 cycles about 7 blocks are in flight. The FIFO has 8 entries, one more
than that. With eight stages the cipher could take a block every 3 cycles, so
in steady state this credit, not the cipher, sets the pace.

The serializer holds the block being sent in its own register and sends word
w of a block as bits 32w + 31 to 32w. It offers words from a queue of two
entries. ``ch_ready`` arrives late in the cycle, so it only moves the queue's
head and clears valid bits, and the word registers load from registered state
alone. The queue also holds the abort word, cancel frame and reset word, which
take their place in it like any other word.

Choice of ``CIPHER_STAGES``
---------------------------

``CIPHER_STAGES`` sets the size of the slice more than any other parameter.
The rate of the cipher is one block every 24/N cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 16 16 14 16

   * - N
     - rounds per stage
     - cycles per block
     - cipher rate (GB/s)
     - slice rate (GB/s)
     - round loops in eight slices
     - use
   * - 4
     - 6
     - 6
     - 3.2
     - 3.2
     - 32
     - excluded
   * - 6
     - 4
     - 4
     - 4.8
     - 4.8
     - 48
     - allowed
   * - 8
     - 3
     - 3
     - 6.4
     - 4.8
     - 64
     - chosen

N = 4 gives 24/4 = 6 cycles per block, which is 3.2 GB/s and below the
slice's rate, so it is excluded. N = 6 matches the channel port exactly. N = 8
has a third more cipher rate than the port can use, and the credit rule then
holds the issue back to the port's rate. The value was to be fixed after the
first synthesis at whichever of 6 and 8 gives a slice nearer the estimate of
27,000 cells. That synthesis, of the RTL at commit ``548cebc``, gave:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ``CIPHER_STAGES``
     - cells per slice
     - registers
     - against 27,000
   * - 6
     - 20,915
     - 6,317
     - 22.5% below
   * - 8
     - 23,890
     - 7,129
     - 11.5% below

``CIPHER_STAGES`` is therefore 8.

Slots and ordering
==================

Ordering is the control-heavy part of the slice. It was model-checked before
its RTL was written, and the models, what they check and what they leave out
are described in Ordering models.

Slot states
-----------

Each of the four slots is in one of five states.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - state
     - meaning
   * - FREE
     - the slot holds nothing
   * - RECEIVING
     - beats of an LBA are being written
   * - READY
     - all 128 beats are written and the length was correct
   * - ACTIVE
     - blocks are being issued to the cipher
   * - DRAINING
     - all blocks are issued and words are still to leave the port

Each slot also has a ``held`` flag (a newer copy of its LBA is on the way).
Its context holds the LBA number, K1, T(0) with its valid bit and the two-bit
generation count. Whether a word of a frame has been offered on the channel
port is kept by the serializer, for the frame it is sending, and is cleared
when block 0 of a frame is loaded.

Normal operation
----------------

On a header the slice takes a FREE slot in an admissible pair and marks it
RECEIVING. It reads the key RAM word of the header's key slot in the next
cycle, stores K1 in the slot context and starts the tweak engine with K2 and
the LBA number. Beats are written to the pair as they come. On the last beat
the slot is freed if the top marked the LBA bad or the slice counted other
than 128 beats. Otherwise it becomes READY and is appended to the order queue,
which keeps the order of acceptance.

The first slot in the order queue that is READY, not held and has a valid
T(0) becomes ACTIVE. When block 255 is issued the slot becomes DRAINING, and
when the last word of its frame is handshaken it is freed and leaves the order
queue. Only one slot is ACTIVE at a time. The next slot can start issuing while
the previous frame drains, and its blocks follow in order through the FIFO.

Admission
---------

The slice drives a registered ``admit_ok`` to the top, and the top dispatches
a header to the slice only while it is 1. The rule, given in the interface,
section Ingress queue and admission, admits a header only into a pair that
holds a FREE slot and that the cipher will not read before the header's 128
beats are written.

``ADMIT_WINDOW`` is 128 + ``ADMIT_LOCKOUT`` + 8 cycles. The 128 cycles are the
write of a whole LBA at one beat per cycle. ``ADMIT_LOCKOUT`` is the time after
a header during which the top ignores the slice's ``admit_ok``, because the
value it sees was computed before the header arrived. It covers the bus
pipeline to the slice and back and the slice's two register stages, the slot
state and ``admit_ok``. A header that the top dispatches in cycle 0 reaches an
outer slice in cycle 3, the slot state changes for cycle 4 and ``admit_ok``
for cycle 5, and the new value reaches the dispatch logic in cycle 8. The top
therefore ignores ``admit_ok`` in cycles 1 to 7, and its ``ADMIT_LOCKOUT`` is
7. The slice keeps its parameter at 12, so its window is 148 cycles and holds
5 cycles of margin beyond the 8. The issue time left is counted in whole
blocks of three cycles. A header that arrives up to a lockout after
``admit_ok`` was computed is placed by the same test with the window shortened
by the lockout.

With back-to-back LBAs to one channel, the pairs are filled alternately two at
a time and the cipher never waits for a bank. The guard that lets a write win
over a read acts in two cases only. After a replacement or a re-arm (below)
has ended the active LBA early, the issue waits at most 128 cycles. When the
beats of an LBA arrive with gaps, its write can outlast the window and the
issue waits for it, which costs rate but never order.

Rewrite of a live LBA
---------------------

A host write to an LBA that is still in the slice replaces it, even while it is
being encrypted. An LBA is live from its header until the last word of its
frame is handshaken, or, if it is held by then, until its replacement is
settled. The replacement is started by a probe from the top, sent
when the header of the new copy reaches the head of the ingress queue and has
passed the key-valid check. The probe carries the LBA number, reaches the slice
ahead of the header and is sent once per header. The new copy is the next LBA
the slice receives.

The slice registers the probe and the comparison of LBA numbers, so it acts
on a probe two cycles after the probe arrives. In that cycle every live slot
with the same LBA number is marked held, the serializer loads no word, and
what happens next depends on the state of the old copy:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - state of the old copy
     - action
   * - RECEIVING or READY
     - held, it will not start
   * - ACTIVE or DRAINING, no word offered
     - issue stops, its blocks in flight and in the FIFO are dropped, nothing
       reaches the channel
   * - ACTIVE or DRAINING, words offered, last word not on the port
     - issue stops and its blocks are dropped, the word on the port stays
       until it is taken, a word of the frame queued behind it is withdrawn,
       then one abort word ends the frame
   * - DRAINING, last word on the port, taken in this cycle or later
     - the last word stays until it is taken, then a one-word cancel frame
       follows
   * - last word handshaken before this cycle
     - not live, nothing changes

An ACTIVE or DRAINING slot that is held returns to READY with ``held`` set, so
that the cipher and the pair are free for other slots. The serializer sends
the pending abort word or cancel frame on its own. A held slot is skipped by
the issue, and READY slots behind it go ahead. RECEIVING cannot be seen at a
probe, because the top sends every beat of the previous LBA before the probe.

When the new copy's last beat arrives the outcome is settled:

- If the new copy is good, every held slot is freed, and the new copy becomes
  READY at the end of the order queue.
- If the new copy is dropped, every held slot loses ``held`` and is re-armed.
  Its frame restarts from block 0 with a new generation and T(0), and the slot
  keeps its place in the order queue. It therefore starts after every frame
  accepted before it and ahead of later frames that have not started. Its data
  and context were kept throughout.

Moving a re-armed slot to the front of the order queue would let it pass
frames accepted before it that had not started yet. The ordering model finds
that case, and the rule above replaces it.

The forms of the abort word and the cancel frame are given in the interface,
section Marks. The same LBA number on another channel is a different flash
location and is never compared.

Reset word
----------

After every reset of the slice, the first word it offers is the reset word
defined in the interface, section Marks, which closes any frame that the reset
cut. Its data word is 1, which sets it apart from a cancel frame for LBA 0.
``admit_ok`` can rise as soon as the reset is over, and only the channel output
waits behind this word.

Top logic
=========

Ingress queue and dispatch
--------------------------

``s_axis_tready`` is a register, and the input stage feeds an in-order queue of
four entries ahead of a head register. Each entry is a beat or a key command. A
key command from the AHB-Lite side enters the queue at the port by taking one
cycle with ``s_axis_tready`` low, so it is ordered against every beat exactly
as at the port. It enters only between LBAs at the port, after a beat with
``s_axis_tlast``, so that no key write reaches a slice between the first and
last beat of an LBA. The top counts the beats of each LBA, and beat 0 is the header, from
which the channel and the key slot are read.

At the head of the queue a header whose key slot is not valid is dropped with
all its beats. Otherwise the top sends the probe to the slice, waits until the
slice's ``admit_ok`` can be trusted and is 1, and then dispatches the header
and its beats at one per cycle as they reach the head. A probe would cost one
cycle per LBA, so when the header stands right behind the last beat of an LBA
for another slice, its probe leaves together with that beat. A stream of LBAs
to different channels then keeps one beat per cycle. After each header to a
slice, that slice's ``admit_ok`` is ignored for ``ADMIT_LOCKOUT`` cycles (7).
A key command at the head is sent to all eight slices in one cycle, and the
top sets or clears the slot's bit in its 64-bit key-valid register. A waiting
header blocks the queue, including key commands behind it.

The top also checks the length of each LBA and marks a short or long LBA bad
on its last forwarded beat. The rules and the counters are in the interface,
section Malformed LBAs.

At 1400 every ``s_axis`` input is first registered at the port
(``INGRESS_PORT_STAGE`` in ``rtl/grade/xwb_grade_1400.sv``), and the queue
counts, classifies and writes the staged beat a cycle after its handshake. At
714 ps the port budget of 375 ps and the derates on the clock tree leave no
window for the queue's logic between setup at SS and hold at FF
(``runs/grade_1400_trials.rst``), while a port-to-register path leaves room
for hold buffers. ``s_axis_tready`` counts the staged beat in the queue's room,
so a stream whose head moves every cycle still takes one beat per cycle, and
each cycle that a header waits at the head costs one port cycle, where at 1200
the first wait after the queue was empty is absorbed. A key command sees the
LBA boundary a cycle late: it enters ahead of a beat taken in that cycle, which
waits in the stage while ``s_axis_tready`` is low, and a waiting command drops
``s_axis_tready`` after a beat that may be beat 127, so that it follows a whole
LBA at once. The
stage does not move the admission lockout or the rewrite bound of beat 8
(design review rows S8, S9 and G2): the header reaches the head a cycle later,
but the stage holds one of the beats that the queue held before.

Bus
---

The dispatch register sits at the middle of the north band. From it a trunk
pipeline runs east and west, with a branch register above each slice and a
valid bit per slice. Every signal to a slice leaves a flop in its branch
register, and every signal from a slice is captured in a flop there, so the
slice boundary is register to register. The latency from dispatch to a slice
is fixed for each slice and is shortest for the middle slices. Beats, probes
and key writes travel the same pipeline, so each slice sees them in queue
order.

Registers and crossings
-----------------------

The AHB-Lite registers run on ``hclk`` (800 MHz, asynchronous to ``clk_core``).
A key command crosses to the core domain by a four-phase request and
acknowledge, with the 256-bit staging word and the command held stable while
the request is up and captured as a qualified crossing. The drop counters and
the abort counter are kept in the core domain and copied to the ``hclk`` domain
by a snapshot handshake of the same kind. The resets are each synchronized
into the other domain. The register map and the effect of each reset are in
the interface, sections Registers and Resets.

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 14 18

   * - clock
     - source
     - period
     - modes
     - uncertainty, setup / hold
   * - ``clk_core``
     - port, north edge middle
     - 0.8333 ns
     - functional
     - 25 / 10 ps
   * - ``hclk``
     - port, west end
     - 1.25 ns
     - functional
     - 35 / 10 ps
   * - ``scan_clk``
     - port, west end
     - 1.0 ns
     - shift, capture
     - 120 / 10 ps
   * - ``scan_ph0`` to ``scan_ph3``
     - Johnson counter on ``scan_clk``
     - 4.0 ns
     - shift, capture
     - 120 / 10 ps

Clock groups
------------

Scan group g (0 to 3) holds slices 2g and 2g + 1. Each group has a clock mux
``u_group_clock_mux<g>`` above its slices that passes ``clk_core`` when
``scan_mode`` is 0 and ``scan_ph<g>`` when it is 1. The top's flops above the
group's slices (their branch registers and the trunk registers near them) take
a second mux ``u_top_clock_mux<g>`` beside the first, which passes ``clk_core``
or ``scan_ph0``. In functional mode the top-to-slice paths therefore share
their clock path down to the muxes and lose little to OCV. The ``hclk`` domain
takes ``u_hclk_mux``, which passes ``hclk`` or ``scan_ph0``. Top flops that are
not above a group take a mux of their own that selects ``scan_ph0`` in scan
mode. In scan mode the whole top belongs to group 0.

Each clock mux is one library cell (AO22x2) behind the wrapper
``xwb_clock_mux``, with the functional clock on B1, the phase on A1,
``scan_mode`` on A2 and its inverse on B2. Case analysis on ``scan_mode``
then blocks exactly one input in each mode, so no phase reaches a functional
register as data and no constraint has to stop a clock at the mux.

``clk_core`` is one balanced tree from its pin at the north middle through all
group muxes, because every port register must lie near the clock's mean
arrival. The skew target is 100 ps within each core-clock or shift group.

Scan phases
-----------

The phase generator is a 2-bit Johnson counter (q1, q0) on ``scan_clk`` that
steps 00, 01, 11, 10. ``scan_ph0`` is q0, ``scan_ph1`` is q1, ``scan_ph2`` is
the inverse of q0 and ``scan_ph3`` the inverse of q1. Each phase has a period
of 4 ns, and they rise 1 ns apart in the order 0, 1, 2, 3, so at most a quarter
of the flops switch on any shift edge. ``scan_ph_reset`` loads 00, and the
first ``scan_clk`` rising edge that samples it low gives the first rising edge
of ``scan_ph0``.

Shift and capture use the same staggered phases. Every path between groups
therefore has at least 1 ns of setup window and 1 ns of hold margin before
skew, and the group offsets must stay within 100 ps of 1.0 ns. No chain
crosses a group, so no lockup latch is needed.

``scan_en`` is registered at the west end on ``scan_ph3``, then once more in
each group on that group's phase. The second register drives the scan enables
of the group's slices and the test enables of the clock gates in the group.
Every scan-enable path then has a whole shift period. There are four chains
per group, each threading slice 2g and then slice 2g + 1, and the chains of
group 0 also thread the top's flops. The first stage of every synchronizer is
a plain flop outside the chains, so that it feeds its second stage and
nothing else in every mode.

Each phase reaches its registers through a clock mux and the tree behind it,
which the core or bus clock shares. The layout delays the phase input of each
mux until every phase arrives at its registers as late as the latest, so a
phase group is as even as the core clock and the group offsets stay at 1 ns. The scan protocol, with the two
retiming stages, is given in the interface, section Test, and in the
integration notes, section Scan protocol.

Tester timing in the scan modes
-------------------------------

The tester runs a 4 ns cycle, one period of each phase. In shift mode it holds
every functional input at a constant value and reads no functional output.
In capture mode it changes each functional input (ingress, channel ready and
AHB inputs) once per cycle, 2 ns after the phase that captures the port
reaches the block's registers, and strobes each functional output 2 ns after
the phase that launches it reaches them. The ingress and AHB ports belong to
``scan_ph0`` and channel ``c``'s ports to the phase of group ``c / 2``. The
integration notes give each phase's latency from ``scan_clk`` per corner.

Both scan modes are constrained with the capture mode's timing, which the
constant inputs of shift mode also meet: every functional input has an input
delay of 2 ns for setup and hold against its phase, and every functional
output an output delay of 2 ns for both. The functional budgets of
``clk_core`` and ``hclk`` do not apply in these modes, since the tester, not
a neighbouring block, drives and reads the ports.

Resets
------

Every flop has a synchronous reset, because the ASAP7 scan flops have no
asynchronous reset. ``rst_core_n`` passes a two-flop synchronizer on
``clk_core`` and then a reset pipeline to each group, and each slice's
``rst_n`` comes from a flop in its branch register area. ``hresetn`` passes a
two-flop synchronizer on ``hclk``. No port takes a transfer while the logic
behind it is still in reset.

The minimum lengths (32 ``clk_core`` cycles for ``rst_core_n``, 16 ``hclk``
cycles for ``hresetn``) cover the synchronizer, the reset pipeline to the
farthest slice, and the crossing of each reset into the other clock domain.
32 core cycles are 26.7 ns, or 21 ``hclk`` cycles, and 16 ``hclk`` cycles are
20 ns, or 24 core cycles, so each reset is seen for many cycles on both sides.

Floorplan
=========

The block is a strip between the buffer manager to the north and the channel
controllers to the south. The slices stand in one row along the south edge,
with channels of at most 10 um between them (8.064 um in the layout), so the
channel pins of slice k lie
straight beneath it, each behind a port buffer in a narrow band of rows. The north band above the slices carries the ingress bus,
its pipeline registers and the branch registers. Ingress pins and ``clk_core``
are at the middle of the north edge. A column at the west end holds the
AHB-Lite registers, the crossings, the phase generator, the scan-enable
registers and the AHB-Lite and test pins.

The slices route on M1 to M6 and the top routes signals up to M7. M7 is
vertical, so horizontal buses cannot pass over the slices and stay in the
north band. M8 and M9 carry power from the bumps.

Slice outline
-------------

The slice outline follows from 53% utilization, counted as standard cells,
taps and SRAMs over the slice core, at the routed cell area.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - area (um2)
   * - 4,500 scan flops at 0.365 um2 (``SDFHx1_ASAP7_75t_R``, 1.35 x 0.27 um)
     - 1,640
   * - 22,500 other cells at about 0.115 um2
     - 2,590
   * - cells at synthesis
     - 4,230
   * - growth by routing, a quarter
     - 1,060
   * - taps and end caps, about 6,000 at 0.029 um2
     - 180
   * - 4 x ``fakeram_256x128`` at 16.72 x 84.0 um
     - 5,618
   * - 1 x ``fakeram7_64x256`` at 33.25 x 46.8 um
     - 1,556
   * - total
     - 12,644
   * - core at 53%
     - 23,860

The slice core is therefore about 150 x 160 um (592 rows of 0.27 um), which
gives 52.7% at these estimates. The width is set by the row of SRAMs and pin
channels described below, and the height follows from the area. Until RTL
freeze the layout flow derived the height from the synthesized cell area and
the area that the scan flops add, grown by 16% for the clock tree and timing
repair, which gave a core of 608 rows and 51.1% once routed (the slice
signed off at commit ``ce23a95``). That growth proved larger than the routed
slice needed, so the outline at RTL freeze below is taken from the routed area
instead. The SRAMs take 7,174 um2, 30% of the
core. SRAM
hold (50 ps in their Liberty) is met by clocking the SRAMs slightly ahead of
the flops that launch into them, not by delay cells, since about 800 SRAM
inputs per slice would otherwise take several thousand hold buffers. The hold
buffers must stay under 10% of the cell area.

Every SRAM pin is on one long edge of the macro. The banks stand in the north
half of the slice with their long edges vertical, and the two banks of a pair
face each other across a pin channel. About 280 nets leave each end of that
channel (the write data and control of both banks to the north, or their read
data to the south). At half of the M3 and M5 tracks, 48.6 per um together,
they need 12 um, and the layout gives each channel 16 um. A third channel of
the same width lies between the second pair and the key RAM, whose pins face
west. The row is then 4 x 16.72 + 33.25 + 3 x 16 = 148.1 um wide, which sets
the core width of 148.176 um (the next multiple of eight sites). The key RAM sits beside the slot table and the tweak engine. The
cipher stages run through the south half, 76 um high, toward the serializer
beneath the channel pins. Ingress, clock and scan pins are on the slice's north
edge.

Outline at RTL freeze
---------------------

The RTL is frozen at commit ``ff3f485``. From then on an RTL change needs a
reason from a report, a review or a failing test, and its commit names it.

The frozen outline is derived from the routed slice of that RTL, whose
standard cells and taps take 5,246 um2 without fill and whose SRAMs take
7,174 um2 (``make check-floorplan-slice FLOORPLAN_STAGE=final`` on the
608-row slice signed off at commit ``ce23a95``). At 53% the core needs
23,434 um2. The width stays at 148.176 um, set by the row of SRAMs, so the
height is 158.15 um, or 586 rows of 0.27 um.

.. list-table::
   :header-rows: 1
   :widths: 50 30

   * - outline
     - at 53% (frozen)
   * - slice core
     - 148.176 x 158.220 um (586 rows)
   * - slice die
     - 152.496 x 162.540 um
   * - slice die area
     - 24,786.7 um2
   * - slice utilization
     - 53.0%
   * - strip die
     - 1,304.802 x 218.160 um
   * - strip die area
     - 284,655.6 um2
   * - strip core
     - 1,300.482 x 213.840 um

The strip's length is set by the slices' width, the channels and the west
column, and its height by its aspect ratio of six, so the shorter slice only
widens the north band, by 5.94 um. The slice's floorplan takes the frozen core
as it stands and fails if the synthesized netlist with its scan flops, SRAMs
and taps takes more than 53% of it before the clock tree and repair.

Strip
-----

.. list-table::
   :header-rows: 1
   :widths: 40 25 25

   * - item
     - estimate (um)
     - layout (um)
   * - eight slices
     - 8 x 150 = 1,200
     - 8 x 152.496 = 1,219.968
   * - seven channels
     - 7 x 10 = 70
     - 7 x 8.064 = 56.448
   * - west column and die margins
     - 20
     - 28.386
   * - length
     - 1,290
     - 1,304.802
   * - port band beneath the slices
     -
     - 3.792
   * - slice height
     - 160
     - 162.540
   * - north band
     - 40
     - 47.508
   * - die margins
     -
     - 4.320
   * - height
     - 200
     - 218.160

The layout figures are those of the layouts at the frozen outline. The flow
places the slices 160.560 um apart from the west column on, which leaves
channels of 8.064 um. They stand above a band of six rows and the slices' halo
of 2 um, which holds the buffers of the channel ports. The height follows from
the strip's aspect ratio, so the north band is what the slices leave of it. The
strip is 1,304.802 x 218.160 um, six times as long as it is tall.
The north band is sized by its wiring, not by its cells. The trunk carries
about 320 horizontal wires (256 data bits, the LBA number, key slot, frame
marks, probe and valid bits, and the return of ``admit_ok`` and
``stat_abort``). M4 and M6 give 36.5 horizontal tracks per um of band height,
and at half of them the trunk needs 18 um. The band is 40 um, twice that, to
leave room for the rows of pipeline and branch registers and the turns down to
the slice pins. The top's own 15,232 cells take 2,522 um2 in the first
synthesis (RTL at commit ``548cebc``) and 3,666 um2 at placement
(``top_place_04``), which fills about 6% of the band.

Power
=====

Power reaches the strip on M8 and M9 from a bump array of 50 um pitch over the
whole strip, with VDD and VSS bumps alternating. Each rail's bump therefore
serves 5,000 um2, and the strip has about 104 bump sites, 52 for each rail.
The slice carries its supply straps up to M6, and the top crosses them with M7
straps. The IR-drop sources are points along the M9 straps under each bump's
pad, not one point per bump, and the straps under the bumps are widened.

The static drop of each rail, in each mode, may be at most 3% at 1.25 times
that mode's power. The drops of the two levels add, so the limit is shared out:

.. list-table::
   :header-rows: 1
   :widths: 30 30 30

   * - level
     - share at 1.25 x power
     - limit at simulated power
   * - slice
     - 0.5%
     - 0.4%
   * - top
     - 2.5%
     - 2.0%
   * - total
     - 3.0%
     - 2.4%

The limits at simulated power are the shares divided by 1.25. The functional
mode runs full-rate encryption of random data (the activity of the workload
run), and the shift mode toggles half of the flops. Each SRAM counts 3 mW when
active and 0.5 mW in shift, which is 120 mW and 20 mW for all 40. The power
figures of the logic are not yet measured and are tabled in the integration
notes, section Power.

Speed grades
============

The block is built at two speed grades, which differ in the period of
``clk_core`` alone. ``hclk`` (800 MHz), ``scan_clk`` (1 GHz) and its four
phases, the uncertainties, the derates, the outline and floorplan, the grids,
the port budgets in ns and every limit of the verification below are the same
at both.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 22 20

   * - grade
     - ``clk_core`` period
     - rate of a slice
     - ingress (8 slices)
     - inside share of an ingress path
   * - 1200
     - 0.8333 ns
     - 4.8 GB/s
     - 38.4 GB/s
     - 433 ps
   * - 1400
     - 0.7142 ns
     - 5.6 GB/s
     - 44.8 GB/s
     - 314 ps

A slice delivers one 16-byte block every four cycles, and the ingress takes
one 32-byte beat a cycle, so at either grade the ingress carries exactly the
eight slices' rate. Both periods are rounded down, so that the bench's rate of
4 bytes a cycle reaches each grade's figure (4.8002 and 5.6007 GB/s). The
inside share is the period less the ingress budget of 375 ps and 25 ps of
setup uncertainty.

``make TARGET GRADE=1400`` builds the grade into ``build/1400``, and ``1200``
is the default of every target and builds into ``build``.
``constraints/grades.txt`` is the one place that sets the period: synthesis,
the constraints of both levels in every mode, the layout, flat timing, skew,
cells, IR drop, the hand-off and the bench's ``+period_ns`` read it through
``XWB_GRADE``. The sign-off configurations ``signoff/xwb_slice_1400.toml`` and
``signoff/xwb_top_1400.toml`` share the grade-free part of each level's
configuration and add the grade's goals (``period_ns`` at most 0.7142 and
``bench_min_slice_gbps`` at least 5.6), which no locked file holds.

The slice's channel output budget is 440 ps at 1400 and 500 ps at 1200. Both
leave the top its 335 ps and about 45 ps for its port buffer and wire, with
60 ps to spare at 1400 and 120 ps at 1200. The crossings keep their bounds at
one ``clk_core`` period, and IR drop counts an SRAM's functional power at
3 mW times 1.4/1.2 (3.5 mW).

At 1400 a path from an ingress or channel port keeps about 232 ps at SS once
the capture register's setup time (about 21 ps) and the 5% derates on a tree
of about 610 ps (61 ps) are taken, and its hold at FF needs about 55 ps of
delay (10 ps of uncertainty, 6 ps of hold time and 39 ps of derate) before
any offset of its register from the reference register. The cipher's round
loop, key schedule and SRAM reads fit at 714 ps. The 1400 grade is not yet
signed off; the trials and what limits the ingress port are recorded in
``runs/grade_1400_trials.rst``.

Verification
============

A Python reference model covers LEA-128, XTS with LEA and the slot rules, and
is checked against the test vector above. The ordering models described in
Ordering models were checked before the slot RTL, and each of their
counterexamples is a testbench case. The self-checking top-level testbench
``xwb_tb`` is written from this specification and the interface. It has
twelve runs, each chosen by its plusargs name (``+test=NAME``):

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it drives and checks
   * - ``workload``
     - one beat per cycle round-robin over the eight channels with random data
       and keys, prints ``FIGURE min_slice_gbps`` (at least 4.8), gives the
       activity for power
   * - ``single_channel``
     - back-to-back LBAs to one channel, that slice's rate of 4.8 GB/s, no
       bank read blocked by a write, and on every slice an LBA written with
       gaps into the pair that is read next, with the rate measured again
       after the reads that waited
   * - ``latency``
     - the test vector through the RTL, bank read to first word within 29
       cycles
   * - ``rewrite``
     - a rewrite in each slot state, during a held offer, behind admission and
       on another channel, and the sequences of the ordering models; then
       probes that meet a frame near its end and its re-send while all four
       slots are live, the time from a last word to its cancel frame, and a
       one-beat copy of a flowing frame
   * - ``rewrite_last``
     - the release of a held last word swept around the probe, the release of
       word 1022 swept across the load of the last word, short and long new
       copies of a live LBA
   * - ``keys``
     - key writes and clears against headers for the same slot, a command
       while one is in flight, the ERROR cases
   * - ``malformed``
     - early ``tlast``, missing ``tlast``, invalid key slot, the counters and
       interrupt causes
   * - ``backpressure``
     - random ``ch_ready`` on every channel, valid/ready stability
   * - ``core_reset``
     - ``rst_core_n`` alone in mid-traffic, the reset word, every port in the
       first cycle after
   * - ``ahb_reset``
     - ``hresetn`` alone in each cycle of a key command, traffic across it, an
       AHB-Lite access in the first cycle after
   * - ``core_reset_command``
     - ``rst_core_n`` alone in each cycle of a key command, ``CMD_LOST``; then
       a ``KEY_CMD`` write in each ``hclk`` cycle around the start of a core
       reset, where a write that is taken must set ``CMD_LOST``, and around
       the start of ``hresetn``, where it is carried out once or not at all
   * - ``both_resets``
     - both resets together at their minimum lengths, a key command across
       them, then a capture in scan mode in which each group's channel ports
       and ``s_axis_tready`` may change only at rising edges of their own
       phase

``make bench`` runs all twelve, and a run passes only when its last line is
``BENCH PASS``. The sign-off command runs the same twelve runs, measures the
line and branch coverage of the RTL over all of them, and draws mutants of
the RTL that the runs must catch. A bench of the phase generator alone
(``make bench-phase``) loads ``scan_ph_reset`` for one edge in each state of
the counter and checks the phases it raises and the restart after it. Two more
unit benches run at their units' own ports (``make bench-units``): the counters
with their copies in the ``hclk`` domain, counted at the ports and then
preloaded below the carry into each bit and the wrap, with every copy checked
within 32 ``hclk`` cycles; and the scan enables of the four groups behind the
phase generator, compared in every cycle with the timing of the interface,
section Scan enable, including one capture edge per group at E + g + 5 ns for
``scan_en`` low across one ``scan_ph3`` edge, and held at 0 in functional mode.

The RTL asserts the rules that the runs cannot see at the ports. In the
slice these are the slot table's checks on headers and starts (a FREE slot
for every header, an admissible pair unless a probe held a slot or a re-arm
came since the previous header, one ACTIVE slot), the bank guard (a read
blocked by a write only after such a probe or re-arm, or while the LBA being
written has had a gap), the credit balance, the spacing of blocks into the
cipher, the two latency checks above, and the serializer's checks (frames open
at block 0 and take their blocks in order, the reset word goes first, the word
queue stays in order, no mark waits behind a stopped word, one stop at a time, and
an offered word holds until it is taken). Assertions wait for the first reset
and are off while reset is not a known 1.

The project's own checks are make targets:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - what it checks
   * - ``model-test``
     - the Python reference model's tests
   * - ``model``
     - the two ordering models in the model checker
   * - ``check-floorplan``
     - both placed levels: macro orientation and spacing, pin sides,
       utilization, channel width between the slices, every flop on a scan
       chain and every scan enable reached, wires within their layers
   * - ``check-scan``
     - the placed slice, and the placed top with its eight slices: every
       chain traced, a pattern shifted through, one capture, and the captured
       state shifted out, in the simulator
   * - ``check-reset-x``
     - the top's RTL and the placed slice in a four-state simulation after the
       shortest resets, with no control output unknown
   * - ``check-cells``
     - the SLVT share of the standard cells (25% at most) and the area of
       hold-repair buffers (under 10% of the cell area) at each level

   * - ``flat-timing``
     - setup and hold of both levels read flat, with the slices' netlists and
       parasitics, in every mode at the slow and fast corners
   * - ``clock-skew``
     - skew within each core-clock and shift group over both levels, and the
       offsets between the phase groups, from the flat arrivals
   * - ``ir-drop``
     - static IR drop per level, mode and rail at 1.25 times power, summed
       over the levels

Every target from ``check-floorplan`` on has a companion ending in ``-bad``
that runs the check on broken inputs, which it must fail. The sign-off command checks the rest at
each level. The findings of the design review and the run or check that
covers each one are listed in Design review.

Release
=======

Release 1.0 is commit ``11868f6``. One ``make signoff`` from a clean checkout
of that commit rebuilt both levels from synthesis to GDS and gave SIGNOFF PASS
at the slice and at the top in all three modes, and every check of its own
listed above passed; the sign-off of each level with the release bars then
ran on the same layouts.

Release 1.0.1 is commit ``f7a1e50``, on the same outline, clocks and targets.
One ``make signoff`` from a clean clone of that commit, placed where the
sign-off command finds the locked limits, rebuilt both levels from synthesis
to GDS, signed off each level with the release bars and the lock compared
(SIGNOFF PASS at the slice and at the top), passed every check of its own
listed above, and ended with the hand-off, whose manifest names that commit.
The README gives its figures.

Documents
=========

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - document
     - contents
   * - Buckthorn-XWB interface
     - ports, registers, ordering at the ports, resets and scan protocol
   * - Ordering models
     - the ordering models, their sizes, decisions and what they leave out
   * - Design review
     - failing cases found in the design, their fixes and covering runs
   * - Buckthorn-XWB integration notes
     - clocks, reset sequencing, port budgets, scan protocol and hand-off
       views for chip integration
