=========================
Buckthorn-XWB interface
=========================

``xwb_top`` takes host write data on one AXI4-Stream ingress port and sends
ciphertext on eight channel ports, one per flash channel. Keys are programmed
through AHB-Lite registers. The core clock ``clk_core`` (1.2 GHz) runs the
ingress, the slices and the channel ports, and ``hclk`` (800 MHz,
asynchronous) runs the registers. The test ports take over every clock in scan
mode.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 16 6 7 14 35

   * - group
     - port
     - dir
     - width
     - clock
     - meaning
   * - core
     - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.2 GHz
   * -
     - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ingress
     - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_core``
     - a beat is offered
   * -
     - ``s_axis_tready``
     - out
     - 1
     - ``clk_core``
     - the beat is taken, from a register
   * -
     - ``s_axis_tdata``
     - in
     - 256
     - ``clk_core``
     - beat data
   * -
     - ``s_axis_tlast``
     - in
     - 1
     - ``clk_core``
     - last beat of an LBA (beat 127)
   * -
     - ``s_axis_tdest``
     - in
     - 3
     - ``clk_core``
     - channel 0 to 7, read on the header
   * -
     - ``s_axis_tuser``
     - in
     - 46
     - ``clk_core``
     - {key slot [45:40], LBA number [39:0]}, read on the header
   * - channel k (0 to 7)
     - ``ch<k>_valid``
     - out
     - 1
     - ``clk_core``
     - a word is offered
   * -
     - ``ch<k>_data``
     - out
     - 32
     - ``clk_core``
     - ciphertext word
   * -
     - ``ch<k>_first``
     - out
     - 1
     - ``clk_core``
     - first word of a frame
   * -
     - ``ch<k>_last``
     - out
     - 1
     - ``clk_core``
     - last word of a frame
   * -
     - ``ch<k>_abort``
     - out
     - 1
     - ``clk_core``
     - abort mark
   * -
     - ``ch<k>_lba``
     - out
     - 40
     - ``clk_core``
     - LBA number of the frame
   * -
     - ``ch<k>_ready``
     - in
     - 1
     - ``clk_core``
     - the word is taken
   * - AHB-Lite
     - ``hclk``
     - in
     - 1
     -
     - register clock, 800 MHz
   * -
     - ``hresetn``
     - in
     - 1
     - asynchronous
     - register reset, active low
   * -
     - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1 each
     - ``hclk``
     -
   * -
     - ``haddr``
     - in
     - 12
     - ``hclk``
     -
   * -
     - ``htrans``
     - in
     - 2
     - ``hclk``
     -
   * -
     - ``hsize``, ``hburst``
     - in
     - 3 each
     - ``hclk``
     - ``hburst`` is ignored
   * -
     - ``hprot``
     - in
     - 4
     - ``hclk``
     - ignored
   * -
     - ``hwdata``
     - in
     - 32
     - ``hclk``
     -
   * -
     - ``hrdata``
     - out
     - 32
     - ``hclk``
     -
   * -
     - ``hreadyout``, ``hresp``
     - out
     - 1 each
     - ``hclk``
     -
   * -
     - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, from a register
   * - test
     - ``scan_clk``
     - in
     - 1
     -
     - scan clock, 1 GHz
   * -
     - ``scan_mode``
     - in
     - 1
     - static
     - 0 functional, 1 scan
   * -
     - ``scan_en``
     - in
     - 1
     - ``scan_ph3``
     - shift enable
   * -
     - ``scan_ph_reset``
     - in
     - 1
     - ``scan_clk``
     - loads the phase counter
   * -
     - ``scan_in``
     - in
     - 16
     - ``scan_ph<g>``
     - bit 4g + c feeds chain c of group g
   * -
     - ``scan_out``
     - out
     - 16
     - ``scan_ph<g>``
     - bit 4g + c ends chain c of group g

Port budgets, sides and loads are given in the integration notes, section
Port timing.

Ingress
=======

Beats and LBAs
--------------

A beat is transferred at a rising edge of ``clk_core`` at which
``s_axis_tvalid`` and ``s_axis_tready`` are both 1. There is no ``tkeep`` or
``tstrb``, so every byte of every beat is data. An LBA is 128 beats. Its first
beat is the header, and ``s_axis_tdest`` and ``s_axis_tuser`` are read on the
header only and ignored on the other beats. ``s_axis_tlast`` must be 1 on beat
127 and 0 on every other beat. The top counts beats from the first beat after
reset, so the beat after each LBA's end is taken as a header.

Byte, block and key order
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - position
   * - byte i of the LBA (0 to 4095)
     - ``s_axis_tdata[8(i mod 32)+7 : 8(i mod 32)]`` of beat i/32
   * - block j of the LBA (0 to 255)
     - ``s_axis_tdata[127:0]`` of beat j/2 for even j, ``[255:128]`` for odd j
   * - byte b of a block B
     - ``B[8b+7:8b]``
   * - LEA word w of a block
     - ``B[32w+31:32w]`` (bytes 4w to 4w + 3, byte 4w lowest)
   * - byte b of a key K
     - ``K[8b+7:8b]``, and LEA key word w is ``K[32w+31:32w]``
   * - key word of a key slot
     - {K2 tweak key [255:128], K1 data key [127:0]}
   * - word w of a frame (0 to 1023)
     - ciphertext bytes 4w to 4w + 3, which is
       ``C[32(w mod 4)+31 : 32(w mod 4)]`` of ciphertext block w/4

Acceptance and keys
-------------------

An LBA is accepted when its header is handshaken. It is encrypted with the key
word of its key slot as left by every key command that entered the ingress
queue before that handshake, and by none that entered after it. A key command
enters at the port in a cycle of its own, with ``s_axis_tready`` low, so every
beat is either before or after it. It enters only between LBAs, after a beat
with ``s_axis_tlast`` (or after reset) and before the next header, because a
key write must not reach a slice while it receives an LBA. If the key slot is
not valid at that point,
the LBA is dropped. A key written or cleared after acceptance never changes an
accepted LBA, because the slice copies the data key and computes the tweak when
the header arrives.

The cycle in which a command enters is not visible to software. Headers
handshaken before the data phase of the ``KEY_CMD`` write see the old state.
Headers handshaken after a read of ``STATUS`` that returns ``CMD_BUSY`` = 0
see the new state. For headers in between the order is free.

Ingress queue and admission
---------------------------

Beats and key commands pass one in-order queue of four entries and a head
register. At the head a header whose key slot is valid is announced to its
slice by a probe that carries its LBA number, and then waits until the slice
admits it. When the header stands right behind the last beat of an LBA for
another channel, its probe leaves together with that beat. The header and its
beats are then dispatched at one per cycle. A key command at the head
is sent to all eight slices in one cycle. A header waiting at the head blocks
everything behind it, beats for other channels and key commands included, and
``s_axis_tready`` is low once the queue is full. ``s_axis_tready`` is also low
in the cycle a key command enters and while the core reset is in effect.

At the 1400 speed grade each beat passes a register stage at the port before
the queue, and ``s_axis_tready`` is low in two more cases: in the cycle after
a beat that may be beat 127 of an LBA while a key command waits, and for one
cycle when a key command enters ahead of a beat that was handshaken in the
cycle before. The order of beats and key commands, the admission lockout
(7 cycles) and the rewrite bound (beat 8) are the same at both grades. Counts
that differ by grade:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - count
     - 1200
     - 1400
   * - register stages from the port to the queue
     - 0
     - 1
   * - cycles a waiting header may stand at the head before the port stops
       taking beats
     - 1 for the first wait after the queue was empty, otherwise 0
     - 0

Each slice drives a registered ``admit_ok`` to the top. It is 1 when at least
one of the slice's two bank pairs p is admissible:

- pair p has a FREE slot, and
- no slot in pair p is ACTIVE, and
- it is not the case that pair p holds a READY or RECEIVING slot that is next
  in line to start while the ACTIVE slot, if any, has fewer than
  ``ADMIT_WINDOW`` cycles of issue left.

``ADMIT_WINDOW`` is 128 + ``ADMIT_LOCKOUT`` + 8 cycles. The slice computes it
with its own ``ADMIT_LOCKOUT`` of 12, which gives 148 cycles, and counts the
issue time left in whole blocks of three cycles. The top dispatches a header to
slice k only when it has seen ``admit_ok`` = 1 from slice k, and ignores slice
k's ``admit_ok`` for 7 cycles after each header it sends there. That is the
round trip to the outer slices and back, through the slice's slot state and
its ``admit_ok`` register. The slice's 12 cycles therefore hold a margin of 5
cycles over the top's lockout. The header takes a FREE slot of an admissible
pair, preferring a pair with no READY slot. The slot states are defined in the
specification.

Headers at a slice
------------------

A slice is signed off on its own, so the rules that it relies on at its
ports are stated here. The top keeps them through its probe, its admission
lockout and the order of its bus, and the slice's netlist does not check
them.
Cycle t is the cycle in which the previous LBA's last beat reaches the slice.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - rule at the slice's ports
     - what the slice does otherwise
   * - every header follows a probe with its LBA number, and that probe comes
       after the previous LBA's last beat
     - a live copy of the LBA is not held, and two copies of it go on
   * - a header comes no earlier than cycle t + 2
     - the previous LBA's slot is still RECEIVING when the header is placed,
       and the placement follows no rule of the slot table
   * - a header comes only after a cycle with ``admit_ok`` = 1 that is at
       least two cycles after the previous header
     - a header that finds no FREE slot is dropped with its beats, without a
       mark or a count

``admit_ok`` shows a header from the second cycle after it on, so a value in
the cycle right behind a header is stale. A rewrite keeps the old copy live,
held, until the new copy's last beat, so the new copy's header needs a FREE
slot beside it, and only ``admit_ok`` shows one. The slice port checker
asserts each rule at the slice's pins in every bench run on the RTL.
Synthesis drops the checker, so the runs on the netlists do not assert them.

Sustained rate
--------------

Each slice sends 4.8 GB/s on its own whenever it is fed. The ingress carries
38.4 GB/s, exactly eight times that, so all eight slices reach 4.8 GB/s
together only under a condition on the buffer manager:

- it offers a beat in every cycle (no gaps),
- no header waits at the head of the ingress queue, and
- no LBA is dropped.

Sending whole LBAs round-robin over the eight channels meets the second
point, because each slice then receives one LBA every 1,024 cycles, the time it
needs to send one. Every cycle in which a header waits (at 1200 save the first
wait after the queue was empty, see Ingress queue and admission), every beat of
a dropped LBA and every key command costs ingress cycles that no slice gets
back. Every key command costs its own cycle, and the header behind it waits a
cycle for its probe.

Malformed LBAs
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 40 16 20

   * - case
     - action of the top
     - counter
     - channel
   * - ``tlast`` on beat n < 127
     - forwards beats 0 to n and marks beat n bad, the slice frees the slot
     - ``CNT_DROP_SHORT``
     - no frame
   * - beat 127 without ``tlast``
     - forwards beats 0 to 127 and marks beat 127 bad, then discards beats up
       to and including the next beat with ``tlast``
     - ``CNT_DROP_LONG``
     - no frame
   * - key slot not valid
     - sends nothing to the slice (no probe), discards beats up to and
       including the first beat with ``tlast``, even past beat 127
     - ``CNT_DROP_KEY`` only
     - no frame

The beat after the end of a dropped LBA is a header. Key commands that reach
the queue while beats are discarded are carried out as usual. A short or long
new copy of a live LBA does not replace it, and the old copy goes on (see
Rewrite of a live LBA). A new copy dropped for its key slot sends no probe, so
the old copy goes on untouched.

Channel ports
=============

Words and frames
----------------

A word is transferred at a rising edge of ``clk_core`` at which ``ch<k>_valid``
and ``ch<k>_ready`` are both 1. Once ``ch<k>_valid`` is 1, it and
``ch<k>_data``, ``ch<k>_first``, ``ch<k>_last``, ``ch<k>_abort`` and
``ch<k>_lba`` hold their values until the word is taken. Only a core reset can
withdraw an offered word. ``ch<k>_ready`` may change in any cycle.

The ciphertext of an accepted LBA leaves on channel ``s_axis_tdest`` as a frame
of 1,024 words in the order given above. Word 0 has ``ch<k>_first``, word 1023
has ``ch<k>_last``, no word has ``ch<k>_abort``, and ``ch<k>_lba`` is the LBA
number on every word. Frames on a channel leave in the order their LBAs were
accepted, with the exceptions given under Rewrite of a live LBA. Frames of
different channels are independent.

With its slice idle and ``ch<k>_ready`` 1, word 0 of a frame is offered 40
cycles after the LBA's last beat is handshaken at the port (39 for slices 3
and 4), at either grade, and up to 2 cycles later when the next header for the
same slice is handshaken within 3 cycles of that beat.

Marks
-----

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 8 14 38

   * - word
     - first
     - last
     - abort
     - data
     - lba
     - meaning
   * - abort word
     - 0
     - 1
     - 1
     - 0
     - the frame's
     - ends the frame in progress, whose words are to be discarded
   * - cancel frame
     - 1
     - 1
     - 1
     - 0
     - the old LBA
     - cancels the complete frame that ended just before it on this channel
   * - reset word
     - 1
     - 1
     - 1
     - 1
     - 0
     - first word after every core reset, ends any frame the reset cut

A cancel frame is the next word offered after the last word of the frame it
cancels, and it is offered no later than the second cycle after that word is
taken.

The reset word and a cancel frame for LBA 0 differ only in ``ch<k>_data``,
which is 1 in the reset word and 0 in every cancel frame and abort word. A
channel controller that is not reset with ``rst_core_n`` can therefore tell
them apart.

Rewrite of a live LBA
---------------------

A header whose channel and LBA number match an LBA still live in the slice is a
rewrite. The old copy is live until the last word of its frame is taken. The
probe for the new header reaches the slice after the new header is handshaken
at the port, and the slice acts on it two cycles later. That cycle is the
rewrite point. Counting the new header as beat 0, it comes before the port
takes beat 8, which belongs to the new copy or, behind a copy of eight beats
or fewer, to a later LBA, and no later than five cycles after the new header
reaches the head of the ingress queue, whether or not it then waits there for
admission. That is the seventh cycle after its handshake when nothing is
queued ahead of it (the eighth at 1400), whether or not more beats follow. Beat 5 can only be taken after the header has left
the queue head, but the probe still travels to an outer slice, so beat 7 can
be taken in the cycle of the rewrite point and a short copy can be taken whole
before it. The outcome depends on the state of the old frame at the rewrite
point and on whether the new copy arrives good:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - old frame at the rewrite point
     - new copy good
     - new copy dropped as short or long
   * - last word taken before the rewrite point
     - old frame whole, new frame later
     - old frame whole
   * - no word offered yet
     - old frame never appears, new frame later
     - old frame whole, in its place
   * - words offered, last word not on the port
     - the frame stops after the word on the port, then the abort word, new
       frame later
     - the frame stops after the word on the port, then the abort word, then
       the old frame again whole, in its place
   * - last word on the port, taken at the rewrite point or later
     - last word, cancel frame, new frame later
     - last word, cancel frame, then the old frame again whole, in its place

A word is on the port while ``ch<k>_valid`` shows it. The slice keeps up to
two words ready for the port and loads none at the rewrite point. A word of
the old frame that waits behind the word on the port has not been offered and
is withdrawn, so a last word that waits there is never offered, and the frame
ends with an abort word instead.

Seen from the cycle in which the probe reaches the slice, a probe in the cycle
in which the old frame's last word is taken leaves the frame whole, with no
mark. A probe in the cycle in which the last word is loaded behind the port
gives one of three outcomes, decided by ``ch<k>_ready`` in the two cycles
that follow:

- the whole frame, when the last word is taken before the rewrite point,
- the whole frame and then a cancel frame, when the last word is on the port
  at the rewrite point,
- word 1022 and then an abort word that ends the frame, when word 1022 is
  still on the port at the rewrite point.

While the old copy waits for the new one, frames of LBAs accepted after it can
go ahead of it. An old copy sent again keeps its place in acceptance order. It
leaves after every frame accepted before it and ahead of later frames that
have not started, and it restarts at word 0 with ``ch<k>_first``. The new
frame leaves in the acceptance order of the new copy.
A third copy is settled in the same way, because all beats of the second copy
reach the slice before the third header. A rewrite never affects the same LBA
number on another channel. A checker that sees only the ports accepts the
outcome of any cycle after the new header's handshake and before the port
takes beat 8 counted from it, and no later than five cycles after the new
header reaches the head of the ingress queue (the seventh cycle after its
handshake when nothing is queued ahead of it, the eighth at 1400).

Registers
=========

Transfers
---------

A transfer is sampled in an address phase with ``hsel``, ``hready`` and
``htrans[1]`` set (NONSEQ or SEQ). Every register is a 32-bit word, and a
transfer completes in its data phase with no wait state unless it is held by
the reset (see Resets). An ERROR response takes two cycles, ``hresp`` = 1 with
``hreadyout`` = 0 and then ``hresp`` = 1 with ``hreadyout`` = 1, and
``hrdata`` has no meaning with it. ``hreadyout`` is 1 while no transfer is in
its data phase.

.. list-table::
   :header-rows: 1
   :widths: 15 18 10 40 17

   * - offset
     - name
     - access
     - contents
     - reset value
   * - 0x000 to 0x01C
     - ``KEY_STAGE0`` to ``KEY_STAGE7``
     - W
     - ``KEY_STAGEi`` is bits [32i+31:32i] of the staging key word {K2, K1},
       reads 0
     - not reset
   * - 0x020
     - ``KEY_CMD``
     - RW
     - [5:0] key slot, [8] op (0 write key, 1 clear slot), a write issues the
       command, reads the last command written
     - 0 after a core reset
   * - 0x024
     - ``STATUS``
     - R
     - [0] ``CMD_BUSY`` a command is in flight, [1] ``CORE_RESET`` the core
       side is in reset: 1 from at most 4 ``clk_core`` plus 3 ``hclk``
       cycles after ``rst_core_n`` falls until at most 7 ``clk_core`` plus 3
       ``hclk`` cycles after it rises
     - 0, 2 during a core reset
   * - 0x030
     - ``CNT_DROP_SHORT``
     - R
     - LBAs dropped for an early ``tlast``
     - 0
   * - 0x034
     - ``CNT_DROP_LONG``
     - R
     - LBAs dropped for a missing ``tlast``
     - 0
   * - 0x038
     - ``CNT_DROP_KEY``
     - R
     - LBAs dropped for a key slot that is not valid
     - 0
   * - 0x03C
     - ``CNT_ABORT``
     - R
     - words with ``ch<k>_abort`` taken on all channels
     - 0
   * - 0x040
     - ``IRQ_STATUS``
     - R/W1C
     - [0] ``DROP_SHORT``, [1] ``DROP_LONG``, [2] ``DROP_KEY``, [3] ``ABORT``,
       [4] ``CMD_LOST``
     - 0
   * - 0x044
     - ``IRQ_ENABLE``
     - RW
     - the bits of ``IRQ_STATUS``
     - 0

Bits not listed read 0 and ignore writes. The staging key word is never reset,
so a key must be staged in full before its first command.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - transfer
     - response
   * - an offset not in the table, or ``haddr[1:0]`` not 0
     - ERROR
   * - a write to ``STATUS`` or to a counter
     - ERROR, nothing written
   * - ``hsize`` other than 2 (word)
     - ERROR
   * - a write to ``KEY_STAGEi`` or ``KEY_CMD`` while ``CMD_BUSY`` is 1
     - ERROR, nothing written
   * - a write to ``KEY_STAGEi`` or ``KEY_CMD`` while ``CORE_RESET`` is 1
     - ERROR, nothing written
   * - any other transfer
     - OKAY

Key commands
------------

A key is written by writing all eight ``KEY_STAGEi`` registers, then
``KEY_CMD`` with op 0 and the key slot, and then reading ``STATUS`` until
``CMD_BUSY`` is 0. A clear needs only the ``KEY_CMD`` write with op 1, and
writes zeros to the slot's key word. A write sets the slot's valid bit and a
clear resets it. All key slots are invalid after a core reset. The key RAM
keeps its contents through any reset, but a slot must be written again to be
valid.

``CMD_BUSY`` is 1 from the data phase of the ``KEY_CMD`` write until the
command has left the ingress queue for the slices and the four-phase handshake
between the clock domains has completed. A ``STATUS`` read right behind the ``KEY_CMD``
write already returns 1, and a ``KEY_STAGEi`` or ``KEY_CMD`` write right behind
it gets ERROR. A command waits to enter the queue while an LBA is partly
handshaken at the port, and it waits to leave while a header ahead of it waits
at the head of the queue. ``CMD_BUSY`` stays 1 in both cases.

Counters and interrupts
-----------------------

The counters are 32 bits wide and wrap. ``CNT_ABORT`` counts abort words,
cancel frames and reset words alike, so it reaches 8 when every channel has
taken its reset word after a core reset. The counters are kept in the core
domain, and reads return the latest snapshot copied to the ``hclk`` domain. A
change of a counter is visible to reads within 32 ``hclk`` cycles while
neither reset is in effect. A cause bit in ``IRQ_STATUS`` is set when a
snapshot shows that its counter was incremented since the previous
snapshot. An increment made while ``hresetn`` is in effect sets its cause with
the first snapshot after the reset, and an increment not yet copied when a core
reset arrives sets none. ``CMD_LOST`` is set
when a core reset cuts a command in flight. Writing 1 to a bit of
``IRQ_STATUS`` clears it, and a cause set in the same cycle stays set. ``irq``
is 1 while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. It comes
from a register and follows them one ``hclk`` cycle later.

Resets
======

Lengths
-------

``rst_core_n`` and ``hresetn`` are asynchronous inputs, active low, and are
synchronized inside. ``rst_core_n`` must be low for at least 32 ``clk_core``
cycles and ``hresetn`` for at least 16 ``hclk`` cycles, with both clocks
running. At power-up both resets must be asserted together, each for at least
its own length, and they can be released in either order. Each reset can also
be asserted alone at any time.

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - state
     - ``rst_core_n`` alone
     - ``hresetn`` alone
   * - ingress queue, beat count, beats on the bus
     - cleared, beats in them are lost
     - kept
   * - slots, frames in progress, output FIFOs
     - cleared, then a reset word on every channel
     - kept
   * - key-valid bits
     - cleared, every slot invalid
     - kept
   * - key RAM contents
     - kept
     - kept
   * - core counters
     - cleared
     - kept
   * - key command in flight
     - lost, ``CMD_LOST`` set
     - completed, carried out exactly once
   * - staging key word
     - kept
     - kept
   * - ``KEY_CMD``
     - cleared
     - kept
   * - ``IRQ_STATUS``, ``IRQ_ENABLE``
     - kept
     - cleared
   * - counter copies in the ``hclk`` domain
     - show 0 from the next snapshot
     - read 0 until the next snapshot

A command is lost or completed as a whole, and no reset ever issues a command
that was not written. ``hresetn`` alone does not touch the staging key word,
the ``KEY_CMD`` register, the request of the key-command handshake or the
``CMD_BUSY`` state, so a command written before the reset is carried out
exactly once. A core reset clears the request and ``KEY_CMD`` from the ``hclk``
side, and the core side, when its reset ends, waits for the request to fall
and rise again. After a core reset ``ABORT`` is set again as the reset words
are taken. Software clears ``IRQ_STATUS`` after either reset before it relies
on a cause.

Both resets
-----------

With both resets in effect every register but the staging key word is
cleared, and a command in flight is lost. Whether ``CMD_LOST`` is set after
both resets depends on their order of release and is free. Software clears
``IRQ_STATUS`` after power-up.

Transfers around a reset
------------------------

No port takes a transfer while the logic behind it is in reset.

- The core reset takes effect at the ports within 7 ``clk_core`` cycles after
  ``rst_core_n`` falls: ``s_axis_tready`` is 0 after the fourth rising edge of
  ``clk_core`` after the fall, and every ``ch<k>_valid`` after the fifth or
  sixth.
- ``s_axis_tready`` is 0 from the time the core reset takes effect until the
  last stage of the core reset pipeline is clear, and it rises no earlier than
  the cycle in which the last channel offers its reset word. A beat handshaken before
  the reset took effect is lost with the queue. The first beat taken after
  the reset is a header, so a master that resumes an LBA cut by the reset
  sees it dropped as short at its ``tlast``.
- ``ch<k>_valid`` is 0 during the core reset. The first word offered after
  it is the reset word, and frames follow it normally.
- The ``hclk`` reset takes effect 3 ``hclk`` cycles after ``hresetn``
  falls. A transfer whose address phase comes before that completes by the
  usual rules. From the fifth rising edge of ``hclk`` after the fall, and
  from any earlier state, ``hreadyout`` is 1 and ``hresp`` is 0 while the
  master keeps ``htrans`` IDLE, as AHB-Lite requires during reset.
- A transfer whose address phase comes later while ``hresetn`` is low is not
  taken. Its data phase ends with OKAY 4 ``hclk`` cycles after the address
  phase, a write has no effect and a read gives 0.
- A transfer whose address phase comes after ``hresetn`` rises, while the
  ``hclk`` reset pipeline is not clear, is held with ``hreadyout`` = 0 until
  the pipeline is clear, for at most 5 ``hclk`` cycles after the rise, and
  then completes by the usual rules. A transfer whose address phase is in the
  first cycle after the rise completes 4 ``hclk`` cycles after its address
  phase. A write held in this way takes effect. Since ``hresetn`` is
  synchronized inside, a rise that comes within the synchronizer's setup time
  before an edge of ``hclk`` can count from the next edge.
- A transfer in its data phase when ``hresetn`` falls may complete or not. A
  ``KEY_CMD`` write cut in this way issues its command once or not at all.
- While ``STATUS.CORE_RESET`` is 1, key writes get ERROR and reads of the
  counters return the last snapshot.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - rewrite of a live LBA, in each state of its frame
     - see Rewrite of a live LBA
   * - probe in the cycle the old frame's last word is taken
     - the old frame is complete, no mark, the new frame follows later
   * - probe in the cycle the old frame's last word is loaded
     - the whole frame, the whole frame and a cancel frame, or an abort word
       after word 1022 (see Rewrite of a live LBA)
   * - rewrite whose new copy is short or long
     - the old copy goes on, sent again from word 0 if it was stopped
   * - rewrite whose new copy has an invalid key slot
     - no effect on the old copy
   * - same LBA number on two channels
     - independent
   * - key write or clear for slot k and a header with slot k
     - order at the port, free between the ``KEY_CMD`` write and
       ``CMD_BUSY`` = 0 (see Acceptance and keys)
   * - key command behind a header waiting at the queue head
     - the header goes first and uses the old state
   * - key clear after an LBA with that slot is accepted
     - the LBA is encrypted with the old key
   * - key command while one is in flight
     - ERROR, nothing written
   * - key command during a core reset
     - ERROR, nothing written
   * - ``IRQ_STATUS`` write of 1 and a cause in the same cycle
     - the cause stays set
   * - abort marks on several channels in one cycle
     - each is counted
   * - core reset in mid-LBA, mid-frame or mid-command
     - see Each reset alone
   * - ``hresetn`` in mid-command
     - the command is carried out exactly once

Test
====

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk_core`` and ``hclk``
   * - shift
     - 1
     - 1
     - group g on ``scan_ph<g>``, the top and the ``hclk`` domain on
       ``scan_ph0``
   * - capture
     - 1
     - 0
     - as in shift

``scan_mode`` is static within a mode. In shift, every flop takes its scan
input and every clock gate is open, so the resets have no effect. In capture,
``rst_core_n`` and ``hresetn`` are ordinary inputs.

Phases
------

The four shift phases are divided from ``scan_clk`` by a two-bit Johnson
counter. While ``scan_ph_reset`` is sampled 1, the counter is held at its start
state, in which ``scan_ph0`` and ``scan_ph1`` are low and ``scan_ph2`` and
``scan_ph3`` are high. The first rising edge of ``scan_clk`` that samples
``scan_ph_reset`` low is the first rising edge of ``scan_ph0``. Counting from
that edge as 0, ``scan_ph<g>`` rises at ``scan_clk`` edges g, g + 4, g + 8 and
so on, which is every 4 ns with the phases 1 ns apart. ``scan_ph_reset`` is
timed as an input of ``scan_clk`` with 0.5 ns of external delay, which a tester
meets by changing it at a falling edge of ``scan_clk``. It should be pulsed
once after ``scan_mode`` is set and before the first pattern, because a load in
the middle of a pattern spoils it. A load at the edge after a rising edge of
``scan_ph0`` raises ``scan_ph2`` early and gives group 2 an extra edge, and a
load one edge later raises ``scan_ph2`` and ``scan_ph3`` on the same edge.

Scan enable
-----------

``scan_en`` is sampled at the west end at a rising edge of ``scan_ph3``, then
by a register in each group at that group's next rising edge, and the group's
flops see the new value at their following edge. If the ``scan_ph3`` edge that
samples a change of ``scan_en`` is at time E, group g first shifts or captures
with the new value at E + (g + 5) ns. Holding ``scan_en`` low across exactly
one rising edge of ``scan_ph3`` gives each group exactly one capture edge, at
E + 5, E + 6, E + 7 and E + 8 ns for groups 0 to 3, and shifting resumes at
each group's next edge.

Chains
------

Chain c (0 to 3) of group g starts at ``scan_in[4g+c]``, threads slice 2g and
then slice 2g + 1, and ends at ``scan_out[4g+c]``. The chains of group 0 also
thread the top's flops. ``scan_in[4g+c]`` is sampled, and ``scan_out[4g+c]``
changes, at rising edges of ``scan_ph<g>``. The order and length of every
chain are given in the chain map handed over with the layout.
