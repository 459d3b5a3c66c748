Ordering models
===============

The slot table of a slice decides which copy of an LBA reaches the channel, in which order, and
when a pair of banks may be written. Those rules were model-checked with Murphi before the RTL of
the slot table was written. Two models live in ``model/ordering`` and are run by ``make model``
with the rumur model checker (outside CI). The Python reference model ``model/xwb_model.py`` holds
the same rules at the level of events and is tested by ``make model-test``.

Message model
-------------

``messages.m`` describes the protocol as messages between three parties. The ingress queue head
sends a probe, a header, and a last beat that is either good or bad (the beats in between are not
modelled), plus key writes. The slot table answers with a registered ``admit_ok`` that the top
samples at arbitrary delay and trusts only after its own last header has been seen. The channel
port carries one word at a time (a frame is two words) until the channel controller takes it, so
an offered word can never change. Each party checks what it receives, and a message that its state
does not expect is an error. Examples are a probe while an LBA is received, a header without a
free slot, an abort word without an open frame, or a cancel frame that does not follow a complete
frame of the same LBA.

The run has two LBA addresses, four writes (each good or bad), one key write and four slots. The
channel takes words at arbitrary times, so every interleaving of probes, last beats and
handshakes is covered.

Cycle model
-----------

``pipeline.m`` describes one slice cycle by cycle, with one rule firing per clock. It contains the
top's probe, dispatch, lockout and branch registers, the slot table with its order queue, the
issue logic with its credit check, a cipher of two stages, an output FIFO of two blocks, the
serializer with its word queue and its abort and cancel words, and a channel whose ``ch_ready`` is
chosen freely every cycle. Admission follows the rule of the specification with the sizes of the
model.

The serializer holds the word on the port and one word behind it, as in the specification. A
probe is applied in the cycle it is on the bus, which is the rewrite point of the model, and the
stop is decided on the two words as they stand in that cycle. No word is loaded in that cycle. A
live word of the stopped frame on the port stays until it is taken and no longer frees its slot,
and it is followed by a cancel frame if it is the last word and by an abort word otherwise. A word
of the stopped frame behind it is withdrawn. A word of the next frame behind a stopped word is
taken back and loaded again after the mark, so the cancel frame comes right after the frame it
cancels. When the port holds no live word of the stopped frame, an abort word follows only if a
word of the frame has been on the port. Marks are loaded first, then a word taken back, then the
output FIFO.

.. list-table:: Sizes of the cycle model
   :header-rows: 1

   * - quantity
     - design
     - model
   * - beats per LBA
     - 128
     - 2
   * - blocks per frame (one word each in the model)
     - 256
     - 4
   * - cycles per issued block
     - 3 (N = 8)
     - 4
   * - cipher latency in cycles
     - 26
     - 2
   * - output FIFO in blocks
     - 8
     - 2
   * - ADMIT_LOCKOUT
     - 7 in the top, 12 in the slice's window
     - 3 (the round trip of the model)
   * - ADMIT_WINDOW
     - 128 + ADMIT_LOCKOUT + 8
     - 2 + ADMIT_LOCKOUT + 1
   * - LBA addresses, writes
     - any
     - 3, 4

The cycle model needs three addresses. With only two, the probe of every third header matches one
of the two live copies, so a READY frame never waits behind an active one while another LBA is
written, and the admission window is never exercised.

Properties
----------

Both models check the same properties. The ownership and data checks are invariants or assertions
in the rules, order is checked by the channel controller, and progress is a rumur liveness
property together with the detection of states without any enabled rule.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - A slot holds one copy. No two live slots that are not held carry the same address.
   * - data
     - Every frame is closed by its last word or by an abort word. A complete frame of a copy
       older than the newest good copy is followed by a cancel frame. Once the run is over, the
       last complete frame of each address that was not cancelled is its last good copy.
   * - order
     - Frames start in acceptance order, except a re-armed copy.
   * - progress
     - From every state, a state in which all writes were delivered and the slice is idle can be
       reached.
   * - bank rule (cycle model)
     - A bank read is blocked by a write only while the LBA being written was placed in a pair
       that failed the placement test, or had a gap between its beats. Such a placement is only
       allowed after a probe that held a slot, or a re-arm, since the previous header.

Decisions
---------

The following rules were fixed while the models were written. The RTL and the testbench follow
them.

#. Key commands enter the ingress queue only at an LBA boundary of the port (no header has been
   taken whose last beat, or beat 127, has not). Otherwise a key write reaches the slice between
   ``in_first`` and ``in_last``, which the slice protocol forbids, and it can collide with the
   key RAM read in the cycle after the header.
#. A probe that stops an ACTIVE or DRAINING frame returns its slot to READY with ``held`` set. The
   slot no longer counts as ACTIVE for issue or admission, so the next READY slot can start.
#. A held slot is freed only by the good last beat of the new copy, never by the handshake of its
   own last word or abort word. A copy whose frame ended while its cancel frame was pending can
   therefore still be re-armed and sent again in full.
#. The word held on ``ch_data`` when a frame is stopped no longer frees its slot when it is taken.
   The serializer keeps a free mark with each word, set on the last word of a frame and cleared
   when the frame is stopped.
#. ``offered`` and a second flag, ``last_offered``, belong to the current run of a slot and are
   cleared when the slot starts or restarts. The choice between abort word and cancel frame is
   made from these flags, never from the word that happens to be on ``ch_data``, which may belong
   to an earlier run of the same slot.
#. The stop decision uses the content of the serializer's word queue in the cycle in which the
   slice acts on the probe, and no word is loaded in that cycle. A last word on the port gets a
   cancel frame. A last word that was loaded behind another word of the frame has not been
   offered, so the serializer withdraws it and ends the frame with an abort word after word 1022.
   The interface allows this outcome for a probe in the cycle in which the last word is loaded,
   next to the whole frame and the whole frame with a cancel frame.
#. A re-armed slot keeps its place in the order queue (held slots never leave it). It starts after
   the frames that started while it was held, and before every frame accepted after it that has not
   started. Moving it to the front would send it ahead of older frames that had not started.
#. Without an ACTIVE slot, the issue time left counts as zero. When no READY slot can start, the
   RECEIVING slot is next in line.
#. A header is placed in a FREE slot of a pair that is not read now and will not be read within
   the 128 cycles of its beats. If no pair passes, the header still takes a FREE slot (preferring a
   pair that is not read) and the write wins the bank. This is not a fault of the top when a probe
   held a slot, or a re-arm happened, since the previous header, because the ``admit_ok`` that the
   top used was computed before that change. The slice asserts that a header finds a FREE slot,
   and that a placement failing the test has such a cause.
#. The bank rule exempts an LBA whose beats arrive with a gap. The admission window assumes one
   beat per cycle, so a slow source lets the next frame reach the pair while the write goes on.
#. A slot starts or restarts only after its last block has left the cipher. The issue logic
   waits 27 cycles after the slot's last bank read, the time from the read to the output FIFO.
   One-beat bad LBAs can re-arm a slot every few cycles, because the top's lockout is 7 cycles
   and the cipher latency is 26. Without the wait, the generation count of the slot could wrap
   while blocks of an early run are still in the cipher, and those blocks would pass the
   generation check of a later run. The wait costs at most 27 cycles after a re-arm.
#. Each word in the serializer's queue carries a live mark, cleared when its frame is stopped. The
   choice between abort word and cancel frame is made from the live word on the port, which
   belongs to the current run, so an old word of an earlier run of the same slot that still waits
   on ``ch_data`` never decides it (decision 5).

Results
-------

Runs used ``--deadlock-detection stuck`` and the C compiled with ``-O2 -mcx16``, and those in the
table used 3 threads.

.. list-table::
   :header-rows: 1

   * - model
     - configuration
     - states
     - rules fired
     - time
     - result
   * - messages.m
     - as committed
     - 203,317
     - 600,092
     - 3 s
     - no error
   * - pipeline.m
     - as committed
     - 1,371,492
     - 3,814,962
     - 85 s
     - no error
   * - pipeline.m
     - ``BEAT_GAPS`` true, 3 writes
     - 539,796
     - 1,616,088
     - 34 s
     - no error

With gaps and four writes the cycle model ran 403 s, above the limit of five minutes, and is not
part of ``make model``. That run, the window checks and the failing runs of the cycle model given
below, apart from those of the word queue, are from the cycle model before it held the
serializer's word queue, when the committed configuration ran 840,165 states in 43 s. The window
was also checked at its edges. With ``ADMIT_MARGIN`` at 0 the model still passes, at -1 a bank
read is blocked (35,960 states), and with ``ADMIT_LOCKOUT`` at 2, one cycle short of the round
trip, a bank read is blocked as well (22,600 states). Every property
was seen to fail once on a broken rule. The message model fails on ownership when held slots are
released instead of freed (659 states), on data when the cancel frame is left out (1,603 states),
and on progress when words stop being offered at the end of the run. The cycle model with the tag
check of the cipher output removed fails on the checks of the channel controller. With the word
queue, the cycle model fails when the next frame's word behind a stopped last word is kept instead
of taken back (the next mark finds the cancel frame still waiting, 297,423 states with one
thread), and when a word is loaded at the rewrite point (``STOP_SEES_OLD_PORT``). With several
threads the first error found, and the number of states before it, vary from run to run, so the
counts given for failing runs are those of one run.

Counterexamples
---------------

Each counterexample below is kept in the models as a constant that restores the rule as first
written (all are false in the committed files). The sequences are given at the slice ports, with
X and Y two LBA addresses of one channel, and each one is a testbench case.

.. list-table::
   :header-rows: 1

   * - switch
     - failure
     - states
   * - ``KEY_WRITE_INSIDE_LBA`` (messages)
     - key write while an LBA is received
     - 284
   * - ``STOP_KEEPS_FREE_MARK`` (messages)
     - slot freed twice, order queue broken
     - 12,265
   * - ``REARM_TO_FRONT`` (messages)
     - frame out of acceptance order
     - 23,011
   * - ``STOP_LOOKS_AT_PORT`` (messages)
     - second control word before the first was sent
     - 2,576
   * - ``STOP_SEES_OLD_PORT`` (cycle)
     - frame cut without an abort word
     - 23,362
   * - gap exemption removed, ``BEAT_GAPS`` true (cycle)
     - bank read blocked by a write
     - 24,712
   * - placement check without the probe or re-arm cause (cycle)
     - LBA placed in a pair that is read soon
     - 210,969

Key write inside an LBA
   The header of X is taken at the port, then a key command is captured from the bus and inserted
   before beat 1. The slice sees ``in_first`` for X, then ``in_key_write``, then the remaining
   beats. Fixed by decision 1. Test: issue a key write to another key slot while a header is
   being sent with ``tvalid`` gaps, and check that the key write reaches the slices only after
   ``in_last``.

Stopped last word frees a reused slot
   X1 is sent, word 0 is taken, its last word is offered and ``ch_ready`` stays low. The probe
   of X arrives (cancel pending), X2 arrives good (X1's slot is freed), the probe of X arrives
   again and X3's header takes X1's old slot. ``ch_ready`` rises and X1's last word frees the
   slot that now holds X3. A variant found with the Python model frees X1 after X2 arrived bad
   and X1 was re-armed, so X1 is never sent again. Fixed by decisions 3 and 4. Test: both
   sequences with ``ch_ready`` low from the offer of X1's last word until X3 (or the bad X2) has
   been taken, then checking that X1 is cancelled and X3 (or X1 in full) is delivered.

Re-arm to the front overtakes older frames
   Z is being issued, X and Y wait READY behind it in that order. The probe of Y holds Y, and the
   new copy of Y ends with an early ``tlast``. Moving Y to the front sends Z, Y, X. Fixed by
   decision 7. Test: that sequence, expecting Z, X, Y.

Port-based abort or cancel choice
   X1's last word is offered with ``ch_ready`` low. The probe of X plans a cancel frame, the new
   copy is a one-beat bad LBA, and X1 is re-armed and restarts while its old last word still
   waits on ``ch_data``. A second probe of X sees that old word as the last word of X1 and plans
   a second cancel frame. Fixed by decision 5. Test: that sequence with ``ch_ready`` low
   throughout, then high, expecting X1 complete, one cancel frame, X1 again and then the last good
   copy.

Stop in the cycle of a port load
   The probe of X arrives in the cycle in which ``ch_ready`` takes the second to last word of X's
   frame and the serializer loads the last word. A stop decision made from the registered state
   plans an abort word and leaves the free mark, so the last word is offered, taken, frees the
   held slot and is followed by an abort word outside any frame. Fixed by decision 6. In the cycle
   model with its word queue the switch loads a word at the rewrite point, which escapes the stop
   and is offered after it, and the channel controller finds the frame cut without an abort word.
   Test: word 1022 of X held and released at delays that move the probe across the load of the
   last word, expecting X whole, X whole with one cancel frame, or X ended by an abort word after
   word 1022, in that order as the release comes later.

Bank conflict after ingress gaps
   Z is ACTIVE in pair 0 and Y waits READY in pair 1 as next in line. X is admitted into pair 1
   because Z had more than ADMIT_WINDOW cycles of issue left, but X's beats arrive with gaps
   (``tvalid`` low at the port). Z's issue ends, Y starts reading pair 1 and is blocked by X's
   remaining beats. Kept by decision 10 as an exemption of the bank-rule assertion. Test: three
   LBAs to one channel, the third with gaps of more than ADMIT_WINDOW cycles in all, checking the
   output and that the assertion stays quiet.

Header after a stop finds no admissible pair
   X is DRAINING in pair 0 with ``ch_ready`` low, Y (pair 0) is ACTIVE but stalled on credit, and
   Z waits READY in pair 1. The probe of Y stops Y, Z starts reading pair 1, and the new copy of
   Y arrives with ``admit_ok`` sampled before the probe. Pair 0 has no FREE slot and pair 1 is
   being read, so the header goes into pair 1 and Z waits for the write. The specification called
   this a fault of the top. Kept by decision 9. Test: that sequence, checking that Z and the new
   copy of Y are delivered and that no assertion fires.

Limits
------

The models leave out the following, so the testbench must cover them:

* resets and the abort word after reset,
* data values, keys, tweaks and the key RAM (the message model has key writes only as messages),
* more than one word per block, the real bank addresses, and the cipher stages beyond two, so a
  word taken back by the serializer is a whole block and not a word of the held block,
* drops for an invalid key slot, which never reach the slice,
* beat gaps in the committed cycle model (they are covered by the separate run with three
  writes), and sequences longer than four writes,
* the generation wrap of decision 11, which needs a cipher latency well above the top's lockout
  and is not reachable at the sizes of the model, so that rule rests on the argument given there.

The Python reference model works at the level of events. It does not model issue timing, so it
starts a frame only after the last word of the previous frame has been taken, and it has no
admission.
