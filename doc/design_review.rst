=============
Design review
=============

The design was checked by working concrete cases through it step by step:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Rows R1
to R13 were found before any design work, rows S1 to S4 in a second
reading of the ordering, reset and test rules, rows S5 to S8 in a review
of the probe, the cancel frame, the four-phase key handshake and
``scan_ph_reset`` against the RTL, row S9 in a directed bench case, and rows
G1 to G4 in a review of the plan for the 1400 speed grade before its work. Every
fix that was made is part of the specification, and a row whose fix is not
made says so. Bench runs are named by their plusargs name (``+test=NAME``),
and the project's own checks by their make target.

In the release run of 1.0.1 (``make signoff`` from a clean clone of commit
``f7a1e50``, with the release bars) the bench runs and RTL assertions named
below ran in both sign-offs and passed in both, and both levels ended in
SIGNOFF PASS. Of its own checks, ``check-floorplan``, ``check-reset-x``,
``check-scan``, ``check-cells``, ``flat-timing``, ``clock-skew`` and
``ir-drop`` passed. The bad cases of rows S8 and S9 (``make
bench-contract-bad``, ``make bench-admission-bad``) and ``make bench-phase``
passed in a CI run of the same commit. Both ordering models (``make model``)
passed at release 1.0 (203,317 and 1,371,492 states) and were not run again,
since the models did not change.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Back-to-back LBAs to one channel. The fourth LBA finds its only free
       slot in the pair the cipher is reading, the write wins, and the cipher
       stalls 128 cycles on every second LBA (2,048 words in 2,176 cycles,
       4.52 GB/s).
     - high
     - The slice drives a registered ``admit_ok`` that admits a header only
       into a pair the cipher will not read during the write and the round
       trip. The write still wins a conflict, as a guard after a replacement.
     - ``single_channel``, the RTL assertion
       ``read_blocked_only_after_rewrite`` in every run, the ordering model
   * - R2
     - With four cipher stages a block leaves every 6 cycles (3.2 GB/s), and
       with round keys computed a cycle ahead a stage lacks the constant of
       the round after its own, while round 0 has no earlier cycle.
     - high
     - ``CIPHER_STAGES`` is 6 or 8, and 8 after the first synthesis. Stage s
       holds the constants of the rounds
       it prepares, sR + 1 to sR + R, and round 0's key is computed in the
       pre-whitening cycle.
     - the RTL assertions ``first_word_latency`` and ``bypass_block_age`` in
       every run (29-cycle cap from bank read to first word), the bench's
       reference model checked against the LEA-128 test vector at the start
       of every run and every frame checked against that model, ``workload``
       (random blocks)
   * - R3
     - A header waits for its slice while a key command for its slot takes a
       bus cycle ahead of it, so the LBA is encrypted with a key that was not
       current at acceptance.
     - high
     - Beats and key commands pass one in-order queue, a command enters it at
       the port in a cycle with ``s_axis_tready`` low, and key-valid is
       checked at the queue head.
     - ``keys`` (write and clear against a header held at the queue head)
   * - R4
     - Word 0 is offered with ``ch_ready`` low when a rewrite arrives. A
       silent drop withdraws or changes the word, or leaves a partial frame
       without a mark if ``ch_ready`` rises. A last word handshaken in the
       cycle of the match gave a stray abort word.
     - high
     - A silent drop only before the first offer. An offered word stays until
       taken and the frame ends with an abort word. A slot whose last word is
       taken in the cycle of the match is not live.
     - ``rewrite``, ``rewrite_last``, ``backpressure`` (stability assertion on
       every channel), the ordering model
   * - R5
     - The ingress equals eight slices at 4.8 GB/s, so with random channel
       tags headers wait at the queue head and slices fall below 4.8 GB/s.
     - medium
     - None in the design. The all-eight rate is stated as a condition on the
       buffer manager, and each slice reaches 4.8 GB/s alone whenever fed.
     - ``workload`` (``FIGURE min_slice_gbps``, sign-off goal),
       ``single_channel``
   * - R6
     - An ``hclk`` reset alone returns the request toggle to 0 and the core
       runs a command nobody issued. A core reset alone replays the last
       command, and a command written during a core reset is lost about half
       the time.
     - high
     - Command and staging writes get ERROR while a command is in flight or
       the core side is in reset, the minimum reset lengths cover both
       synchronizers, and the crossing is the four-phase handshake of S3.
     - ``ahb_reset``, ``core_reset_command``, ``both_resets``
   * - R7
     - ``hresetn`` rises, the master writes at the next edge while the
       internal reset still holds the registers, and the write completes OKAY
       and is lost.
     - high
     - A transfer selected after ``hresetn`` rises is held with
       ``hreadyout`` low until the internal reset has cleared. The hold state
       is cleared while ``hresetn`` is low, so ``hreadyout`` is 1 in reset
       also where the bus returns it as ``hready``.
     - ``ahb_reset``, ``core_reset`` (every port in the first cycle after),
       ``make check-reset-x`` with ``hready`` taken from ``hreadyout``,
       ``make check-reset-x-bad`` (the block without the hold state's clear
       fails at both grades), ``make bench-units`` (``ahb_regs``)
   * - R8
     - A core reset in mid-frame drops ``ch_valid`` and leaves the channel
       with part of a frame and no abort mark.
     - medium
     - After every core reset each slice first offers the reset word.
     - ``core_reset``
   * - R9
     - A rewrite kills the good copy at its header and is then dropped for a
       wrong length, so neither copy reaches the channel.
     - medium
     - The replacement takes effect only when the new copy has arrived whole
       with a correct length, and otherwise the old copy goes on.
     - ``rewrite_last`` (short and long new copies), ``malformed``
   * - R10
     - With VDD and VSS alternating on a 50 um bump array, one source point
       per bump drops about 2.7% over a quarter of each bump's area, above the
       top's 2.0% share.
     - high
     - IR sources are points along the M9 straps under each pad, those straps
       are widened, and the 3% is split 0.5% slice and 2.5% top.
     - sign-off ir at each level, ``make ir-drop`` (each mode at 1.25 times
       power, both levels summed)
   * - R11
     - ``scan_en`` from one west-end port timed to ``scan_ph0`` reaches
       group 1 about 0.7 ns late with a 1.6 ns input budget, and one
       transition can't meet the windows of all four phases.
     - high
     - ``scan_en`` is registered at the west end on ``scan_ph3`` and once
       more in each group on its own phase, so every path has a whole shift
       period.
     - sign-off slack in capture and shift modes, ``check-scan`` (shift,
       capture and shift out through every chain of both levels), the
       scan-capture phase check of ``both_resets``
   * - R12
     - At the first estimate the slice is at 53.4% before routing growth and
       before about 4,000 hold buffers on SRAM inputs.
     - medium
     - The outline is sized from the routed cell area, and SRAM hold is met
       by clocking the SRAMs slightly early instead of by delay cells.
     - sign-off size, ``check-floorplan`` (utilization of the slice, channels
       between the slices), ``check-cells`` (hold-buffer area)
   * - R13
     - All top flops hang off one group-0 mux at the west end, so a branch
       register above slice 7 shares only the clock pin with the slice, which
       costs about 80 ps of OCV on every top-to-slice path and thousands of
       hold cells at the fast corner.
     - medium
     - The top's flops above each group take a mux of their own beside that
       group's mux and share the clock path with their slices down to it.
     - ``make flat-timing`` (both levels flat, every mode at SS and FF),
       ``make clock-skew`` (skew and group offsets), ``check-cells``
       (hold-buffer area), sign-off clocks
   * - S1
     - A rewrite whose header waits at the queue head behind admission never
       replaced the copy being encrypted, and the old copy reached the
       channel whole.
     - high
     - The top sends a probe with the LBA number when the header reaches the
       queue head and has passed the key-valid check. The slice marks the
       live copy held and ends an offered frame with an abort word, and if
       the new copy is dropped the old one is sent again from block 0.
     - ``rewrite`` (rewrite behind admission), the ordering model
   * - S2
     - A rewrite of a frame whose last word is offered but not taken put an
       abort word outside any frame.
     - high
     - The slice sends a one-word cancel frame with the old LBA number, which
       cancels the frame just completed for that LBA.
     - ``rewrite_last`` (release of the held last word swept around the
       probe), ``rewrite``
   * - S3
     - An ``hclk`` reset alone could create a key command by clearing the
       request toggle while the core side samples it.
     - high
     - The crossing is a four-phase request and acknowledge. ``hresetn``
       leaves the request, command and staging registers alone so a
       handshake in progress completes, no reset makes a request edge, and a
       core reset clears the request from the ``hclk`` side and sets
       ``CMD_LOST``.
     - ``ahb_reset``, ``core_reset_command``, ``both_resets``, sign-off
       crossings
   * - S4
     - The tester could not know the phase of the divided scan clocks, so it
       could not time ``scan_in``, ``scan_out`` and ``scan_en`` to them.
     - high
     - ``scan_ph_reset``, a west-edge input timed to ``scan_clk``, loads the
       Johnson counter, and the first ``scan_clk`` edge that samples it low
       gives the first ``scan_ph0`` rising edge.
     - ``check-scan`` (phase counter released at a falling edge of
       ``scan_clk``, then shift, capture and shift out), the scan-capture
       phase check of ``both_resets``
   * - S5
     - A ``KEY_CMD`` write whose address phase is the last ``hclk`` cycle
       before a core reset reaches the register block completes OKAY. In its
       data phase the reset masks the write, so no request is raised and
       ``CMD_LOST``, which looks at the masked write, stays clear. A
       ``STATUS`` read right behind it shows ``CMD_BUSY`` and ``CORE_RESET``,
       and ``CMD_BUSY`` then falls as if the command had been carried out.
     - medium
     - Made. The register block hands the data-phase write to the handshake
       without the reset mask, since the request register already gives the
       core reset priority, and the lost flag then sees it.
     - ``core_reset_command``, second part (core reset 0 to 11 ``hclk`` cycles ahead of
       the write, and ``hresetn`` 0 to 7 cycles ahead of it). Run on its own
       as ``command_reset_edge`` at commit ``89850a8``, it failed with the
       writes 3 and 4 cycles after ``rst_core_n`` falls before the fix, and
       passed with it.
   * - S6
     - ``scan_ph_reset`` sampled high for one edge in mid-shift loads 00 from
       whatever state the counter holds. From 01 it raises ``scan_ph2`` one
       edge after ``scan_ph0``, which gives group 2 an extra edge and
       ``scan_ph0`` a period of 2 ns. From 11 it raises ``scan_ph2`` and
       ``scan_ph3`` on the same edge. From 10 and 00 it changes nothing. The
       interface named only the second case.
     - low
     - None in the design, because the tester pulses the input once before
       the first pattern. The interface, section Phases, now lists both ways
       in which a load spoils the pattern in progress.
     - ``make bench-phase``, a bench of the phase generator at its own ports
       (a one-edge load in each of the four states, the phases it raises, and
       the restart after it)
   * - S7
     - The interface gave no time within which a cancel frame can follow the
       frame it cancels, so a channel controller could not tell when a
       complete frame is final and had to wait for the next word, which may
       not come while the channel is idle.
     - low
     - The interface, section Marks, now states the bound that the RTL
       gives. A cancel frame is the next word offered after the last word of
       the frame it cancels, no later than the second cycle after that word
       is taken.
     - ``rewrite``, second part (release of a held last word swept over 14 cycles
       around the probe, which gave 9 cancel frames, the latest 2 cycles after
       the last word, as ``rewrite_full`` at commit ``89850a8``). The four
       live slots that the case needs follow from its sequence, and the
       bench, which sees only the ports, does not check them.
   * - S8
     - The interface says that the rewrite point comes before the new copy's
       last beat is handshaken. A short new copy can be taken whole at the
       port while its header waits at the queue head and the probe travels
       to the slice. In ``rewrite_full`` at commit ``89850a8`` a one-beat copy
       of a flowing frame, taken while word 301 was offered, stopped the frame
       after word 308, so a checker that bounds the rewrite point by the two
       handshakes rejects a correct outcome.
     - low
     - Made in the interface, section Rewrite of a live LBA. Beat 5 is the
       first beat that can only be taken after the header has left the queue
       head, and the probe still travels to an outer slice after that, so the
       rewrite point is bounded from above by beat 8 counted from the new
       header, of the new copy or of an LBA behind a shorter one.
     - ``rewrite``, which checks every stop that ends with an abort word. The
       last data word taken from the stopped frame must have been offered
       before the port takes beat 8 from the new header (5 stops with such a
       beat, the least by one cycle, and 4 without one). ``make bench-contract-bad`` runs it with
       the bound at beat 7, and it fails.
   * - S9
     - A short LBA (5 or 6 beats) takes the last free slot of an admissible
       pair in an outer slice, and the next header for the same channel
       follows at once. The top trusted the slice's ``admit_ok`` from the
       seventh cycle after a header, but a value that shows the header
       reaches the dispatch logic only in the eighth, because the slice has
       two register stages (slot state and ``admit_ok``). A header sent on
       the stale value went in beside the ACTIVE slot, and the next one found
       no FREE slot and was dropped with its beats, without a mark or a
       count.
     - high
     - Made. The top's ``ADMIT_LOCKOUT`` is 7, the round trip to an outer
       slice counted with both of the slice's stages, and the slice's window
       of 148 cycles keeps 5 cycles of margin over it. The specification,
       section Admission, gives the cycles.
     - ``backpressure``, last part (on slices 7 and 0 with the channel held,
       three rounds of a short LBA of 5 and of 6 beats with a good LBA right
       behind it, then a fourth round that must wait at the port until the
       channel is released). ``make bench-admission-bad`` runs it on a copy
       of the top with the lockout at 6, and it fails: the fourth round is
       taken while the channel is held, one good LBA of each slice is not
       delivered, and the slice port checker reports a header without
       ``admit_ok`` since the previous header.
   * - G1
     - The plan set the 1400 grade's period to 0.7143 ns. The bench's rate is
       4 bytes a cycle over ``+period_ns``, so every slice reads 5.5999 GB/s
       and the grade's goal of 5.6 GB/s fails at both levels.
     - high
     - Made. ``constraints/grades.txt`` gives 0.7142 ns, rounded down as
       0.8333 ns is.
     - The goals ``period_ns`` at most 0.7142 and ``bench_min_slice_gbps`` at
       least 5.6 in ``signoff/grade_1400.toml``, which both 1400
       configurations include. The whole sign-offs of the slice and of the
       top at 1400 both passed ``goals`` (0.7142 ns, 5.6007 GB/s a slice),
       though neither run passed as a whole.
   * - G2
     - A register stage at the ingress port, or a hop register on the trunk
       or a branch, delays the probe to an outer slice by a cycle. The
       ``rewrite`` run then finds a stop whose last data word is offered when
       beat 8 of the new header is taken, and two or three stages take the
       outer slices' rewrite point past the ``rewrite_last`` sweep. The plan
       counted added stages only against the admission lockout (row S9).
     - high
     - Made. At 1400 one stage registers the ingress port
       (``INGRESS_PORT_STAGE``), and none is added on the trunk or the
       branches. The stage holds one of the beats that the queue held
       before, so the header that reaches the head a cycle later stops the
       port a cycle sooner: the lockout stays 7 and the bound beat 8, with
       its least margin of one cycle. The ``rewrite_last`` load sweep reaches
       its first abort word at a delay of 7 cycles on the outer slices and 6
       on the middle ones (6 and 5 at 1200), within the sweep.
     - The bench at 1400 (all twelve runs, ``rewrite`` and ``rewrite_last``
       among them, with the bound at beat 8), ``make bench-contract-bad`` and
       ``make bench-admission-bad`` at ``GRADE=1400`` (the bound at beat 7
       and the lockout at 6 each fail), and CI's ``bench-1400`` on every
       landing. The bench does not reach the branch in which a beat waits in
       the stage behind a key command (branch coverage of the queue at 1400);
       a random harness of the queue and dispatch, outside the project,
       reached it 49 to 144 times a run. This is a listed weakness.
   * - G3
     - With only the period set per grade, every RTL fix for 1400 enters
       1200 as well. 1200 then no longer builds release 1.0.1, its interface
       counts change, and ``bench_first_word_cycles`` moves from 40 to 41,
       outside the record's 2% band.
     - high
     - Made. Each RTL change for 1400 stands behind a constant of the grade
       package (``rtl/grade/xwb_grade_GRADE.sv``), whose 1200 value builds
       the RTL of 1.0.1 with the register block's reset fix of row R7. The
       ingress port stage is the only one so far.
     - ``make equiv-release`` proves the synthesized netlists of both levels
       at 1200 equal to those that ``f7a1e50`` synthesizes from its own tree
       with the register block and top file of ``b691a1b`` (both
       EQUIVALENT; the top alone without those files is NOT-EQUIVALENT);
       ``make equiv-release-bad`` shows it failing on one XOR2 made XNOR2.
       ``make signoff`` at 1200 runs it.
   * - G4
     - A stage added on the bank-read path was charged only against the
       29-cycle cap. The slice's drain count before a slot restarts
       (``CIPHER_DRAIN``, 27) and its two latency assertions fix the same
       latency, so the last block would leave the cipher in the first cycle
       a re-armed slot may restart.
     - high
     - Made. ``READ_TO_WORD_CYCLES`` (28) in the package gives the drain
       count (27), the depth of both assertions and an elaboration check
       against ``READ_TO_WORD_CAP`` (29). The netlists did not change.
     - ``make bench-drain-bad`` builds the bench with the constant one short:
       ``bypass_block_age`` fails in ``latency`` (its re-arm case across
       pairs) and in ``rewrite``, and the cap check refuses 30. The drain
       count shortened alone, with the assertions at the true latency, is
       caught by no bench run: ``rewrite``, ``rewrite_last``, ``latency`` and
       ``keys`` passed with it at 26, 25, 20, 10 and 1, since the output FIFO
       drops a block whose slot is not yet streaming. This is a listed
       weakness.
