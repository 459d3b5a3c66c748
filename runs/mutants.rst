Surviving mutants
=================

The mutant checks of the closing run (commit ``11868f6``) left five survivors
at the top (19, 24, 94, 100 and 109) and two at the slice (28 and 29), the same
seven as the runs before it. Each was traced to its cause in the RTL, and each
now has a test that catches it or a proof that the mutated RTL equals the
original, except mutant 29, whose proofs stay undecided and which remains a
survivor. The RTL and
the design-level benches are unchanged, so the sign-off's own mutant check
still counts all seven as survivors: it counts only runs of the design's bench.

========  ========  ======================================  ===================================  ==========================
check     mutant    change                                  answer                               result
========  ========  ======================================  ===================================  ==========================
top       19        ``snapshot_count[93]`` stuck at 0       counter unit bench                   caught (``top19``)
top       24        ``group_stage[3]`` stuck at 0           scan-enable unit bench;              caught (``top24``);
                                                            ``check-scan-top-stuck``;            caught on the netlist;
                                                            equivalence job ``top24_func``       equivalent in functional
                                                                                                 mode
top       94        ``lockout[3]`` not reset                model-checker proof ``top94``        proved
top       100       grant in reset loads ``cipher_age[0]``  model-checker proof ``slice100``     proved
top       109       ``older[0][2]`` not reset               model-checker proof ``slice109``     proved
slice     28        ``is_draining[0]`` also decodes 6       equivalence job ``slice28``          equivalent
slice     29        ``unread[1]`` stuck at 0                model-checker ``top29_slice*``       undecided, survives
========  ========  ======================================  ===================================  ==========================

Causes
------

Mutant 19 clears bit 29 of the snapshot of the dropped-key counter. The
counter rises by one for each key command dropped at the dispatch logic, so the
bit is first set after 2^29 drops, about 0.45 s of ``clk_core`` at one drop a
cycle. No run of the design's bench reaches it, and the mutant is not
equivalent; the counter unit bench reaches the bit by a preload.

Mutant 24 holds the retimed scan enable of group 3 low. In the RTL that signal
reaches only the test pins of the clock gates in the east trunk, branches 6 and
7 and slices 6 and 7, because the chains are stitched in layout. A shift in the
RTL therefore loads functional data where the netlist loads the chains, and no
port check can hold for both. With ``scan_mode`` and ``scan_en`` held at 0, as
the sign-off's ``[[inserted]]`` entry holds them, the mutant is proved
equivalent. On the placed netlist the same fault stops the chains of group 3
and the chains of group 0 that thread the east trunk's flops, and the scan
check fails.

Mutant 94 keeps ``lockout[3]`` of the dispatch logic through a reset, at most
7. After a reset the key-valid bits are clear, so the first header needs a key
command through the ingress queue first. The first header can then be taken
at the ninth clock edge after the reset ends, and the counter is 0 after the
seventh.

Mutant 100 lets a read grant in the first cycle of a reset load 27 into
``cipher_age[0]``, which then holds until the reset ends and counts down in 27
cycles. The reset frees every slot, and a slot can start only after all 128
beats of a new LBA, so ``cipher_age[0]`` is 0 long before slot 0 can start.

Mutant 109 keeps ``older[0][2]`` through a reset. A slot is compared only
while it is ready, which it can be only after the end of a good LBA for it, and
that end rewrites the slot's row and column of ``older``. The stale bit is
never read.

Mutant 28 lets ``is_draining[0]`` decode state 6 as well as 4. The slot state
takes only the values 0 to 4.

Mutant 29 changes the pair that ``alloc_slot`` names when both pairs have a
free slot but neither may take a header, which needs two slots receiving at
once. That needs a header in the cycle right behind the last beat of the
previous LBA, and a difference at the slice's pins needs a third header two
cycles later, since ``alloc_slot`` is written in every cycle. The slice alone
allows both. The top sends a slice its next header no earlier than two cycles
after the last beat (probe, then header), and the next one no earlier than the
admission lockout allows. The mutant is equivalent only at the top, which no
proof here covers.

Unit benches
------------

``make bench-units`` runs two benches at their units' own ports, and
``make bench-unit-mutants`` runs each on a copy of its unit's RTL with the
mutant's change (``tb/units/mutants.py``); the unchanged RTL must pass first::

  top19: pass, caught by the counter_cdc bench: BENCH FAIL
  top24: pass, caught by the scan_enable bench: BENCH FAIL
  2 caught, 0 not

The counter bench counts at the ports, then preloads each counter below the
carry into every bit and the wrap, and checks each copy in the ``hclk`` domain
within 32 ``hclk`` cycles; mutant 19 fails it at the preload of 2^32 - 1 into
the dropped-key counter, which reads ``dfffffff``. The preload names the
counter registers of the RTL, so this bench runs on the RTL only. The scan
enable bench compares each group's enable in every cycle with the timing of the
interface, section Scan enable; mutant 24 leaves group 3's enable at 0. A
change written differently but with the same function (``probe_equal``, run by
name) passes the bench, and the script then fails, as it must::

  probe_equal: FAIL, the counter_cdc bench passes with the mutant

Model-checker proofs
--------------------

``make prove-mutants`` (``proofs/mutants.py``) builds a miter of the original
and the mutated RTL for each job with Yosys and proves it with ABC's
``dprove``, which tries register correspondence, induction to a set depth and
property-directed reachability. The script's header lists how the miter is
built; in short:

* the scope is a level of the design with some units as boxes: a box's outputs
  are inputs shared by both designs and its inputs are compared, so a proof
  holds for any behaviour of the boxed units;
* one clock: at the top ``hclk`` and ``scan_clk`` are tied to ``clk_core``,
  cycle for cycle, and ``scan_mode`` and ``scan_en`` are held at 0. The
  proofs therefore say nothing of other ratios of the two clocks, or of the
  scan modes;
* each clock gate is taken as the enable that its latch samples;
* the resets are held for the first eight cycles and are free after them, and
  the outputs are compared in every cycle from then on;
* every register powers up at 0 in both designs, except the mutated register,
  which powers up at any value in the mutated design. Later resets from any
  reached state are covered; power-up states that no run reaches are not.

Two jobs show that the method can fail and can prove: the unchanged slice is
proved, and a change that shows at the slice's pins is found. Results of the
runs on the script of ``1fb79a4`` (``build/proofs``)::

  slice_unchanged: pass, proved expected: proved (0.7 s)
  slice_bad: pass, differs expected: differs (was asserted in frame 8)
  slice109: pass, proved expected: proved (258 s; 16 bits of the mutated register free)
  slice100: pass, proved expected: proved (875 s; induction to 96 cycles)
  top94: pass, proved expected: proved (760 s; 24 bits of the mutated register free)

``slice109`` takes the slot table and the issue logic alone: the ingress and
the bank access are boxes as well, so their outputs are free. A proof on the
whole slice (its datapath units as boxes) had not decided after 40 minutes of
property-directed reachability and was stopped; the smaller scope proves more,
since its inputs are freer. ``slice100`` needs the ingress, which counts the
128 beats that a good end needs, and proves with induction to a depth of 96
cycles; with the default depth of 4 it had not decided after 40 minutes.
``top94`` takes the top with the slices, the bus pipeline and the host-side
units as boxes.

A first form of the miter kept the clocks as data, four model steps to a
cycle, with the clock gates as latches. Its runs (property-directed
reachability in SymbiYosys, then ``dprove``) proved the unchanged slice but had
not decided mutants 94, 100 and 109 after 20 to 40 minutes, and were stopped.
Taking the gates as enables and one step a cycle gave the proofs above. In
that form the first runs of the unchanged slice failed in the cycle after the
reset: each gate's latch input is a multiplexer on the clock, and its value
while the clock is high had been taken for the enable. The script now takes
the input selected while the clock is low, and the unchanged slice proves.

Mutant 29 is equal only under the top's admission. Its job keeps the top and
one slice whole but for the slice's datapath units, and takes the other seven
slices as boxes, so a proof for each kept slice holds whatever the others do;
the eight jobs ``top29_slice0`` to ``top29_slice7`` cover the eight places.
All eight were run on the script of ``1fb79a4`` with induction to 48 cycles,
one core each, side by side; each model has 13,780 registers, against 3,544
for the slice jobs. None decided within the budget of 5,000 s::

  top29_slice0 to top29_slice7: FAIL, proved expected: no verdict (time-out after 5000 s)

A run of ``top29_slice7`` with the default depth of 4, which ends in
property-directed reachability, reached frame 22 with thousands of clauses a
frame after an hour, and was stopped. A variant with the ingress queue as a
box as well (10,350 registers, not in the script) had not decided after an
hour, and was stopped.

A third attempt proves a lemma on the original RTL alone instead of a miter
(``proofs/lemma29.py``, same scope, slice 7 kept). The mutant changes
``alloc_slot`` only in the cycle after a state in which neither bank pair is
placeable and both are unread, and ``alloc_slot`` is read only with a header;
the lemma is that no header reaches the slice in such a cycle. Its model keeps
the lemma's cone, 891 registers. The same model with the lemma turned into
"no header after a state in which some pair is placeable" is broken in cycle 22
(``bmc3``), so headers do reach the kept slice. ABC's ``pdr`` and ``dprove``
(induction to 48 cycles) on the lemma had not decided after 27 and 23 minutes,
with the clauses of the last frames still growing, and were stopped. Even a
proved lemma would leave the step from it to equivalence to the reading of the
two lines that use ``alloc_slot``. An undecided proof is not a pass: mutant 29
survives.

A fourth attempt states the sequence at the slice's own ports. The mutant
differs at the slice's pins only under a header right behind the previous
LBA's last beat, and the interface (section Headers at a slice) now says that
the slice forbids such a header: the previous slot is then still RECEIVING and
the placement follows no rule of the slot table. The slice port checker
asserts the rule (``header_apart_from_last_beat``) in every bench run on the
RTL, and ``make bench-contract-bad`` shows it firing on a copy of the dispatch
logic that sends the probe with the last beat. No bench drives the forbidden
sequence, so the mutant stays uncaught by design, and it stays listed as a
survivor. The checker's other new assertion, ``header_admitted``, found a
fault of the top's admission lockout in a directed case
(``runs/admission_lockout.rst``), which is fixed; the top's mutant draw of the
fixed RTL left the same five survivors.

Equivalence-tool jobs
---------------------

``make equiv-mutants`` applies each mutant to a copy of the RTL under
``build/h_mutants/equiv``, writes the unchanged RTL as the reference, maps the
mutated copy to gate cells and asks the equivalence checker whether both agree
after a reset, from any start. The slice jobs take the whole slice with its
SRAMs at their pins, and the ``_core`` jobs also take the cipher, the tweak
engine, the output FIFO and the serializer as boxes, whose outputs are then
free. The top jobs take the top with the slices, the bus pipeline, the
crossings and the register block as boxes, in functional mode, with the reset
held over eight rounds of every clock. A job passes only on the verdict it
expects. ``slice28_bad`` (no slot ever drains) must be found different, and
``slice_unchanged`` shows that the whole slice itself is proved in 35 s. The
budget is 900 s a job, and the jobs ran on two or four threads. All ten take
about an hour, and ``MUTANT_JOBS`` picks some of them. ::

  slice28: pass, EQUIVALENT expected: EQUIVALENT (exit 0)
  slice28_bad: pass, NOT-EQUIVALENT expected: NOT-EQUIVALENT (exit 1)
  slice_unchanged: pass, EQUIVALENT expected: EQUIVALENT (exit 0)
  top24_func: pass, EQUIVALENT expected: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_mode=0, scan_en=0
  top94: FAIL, EQUIVALENT expected: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 658 s
  top109: FAIL, EQUIVALENT expected: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 825 s
  top100: FAIL, EQUIVALENT expected: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 648 s
  top109_core: FAIL, EQUIVALENT expected: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
  top100_core: FAIL, EQUIVALENT expected: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 626 s

The undecided jobs found no run in which the designs part, but no relation
between the registers that proves it. Each needs an invariant that ties the
mutated register to the reset sequence or to the slot states, which the
checker's search does not find. The checker suggests ``unset_registers:
chosen_after_reset`` for each of them, a setting that it marks as one that lets
something off. A run of ``top94`` with it was undecided as well (668 s), and it
was not used for the others. An undecided proof is not a pass.

Three of them were run again with a budget of 5,400 s on four threads each, on
the RTL of ``1948db3`` (unchanged since the closing run), and a job for mutant
29 was added: the top with the key, counter and register units and the slices'
cipher, tweak, output and SRAM units as boxes, in functional mode. None
decided::

  top94   INCONCLUSIVE: no relation between the registers was found (about 1,300 s)
  top100  INCONCLUSIVE: no relation between the registers was found
  top109  INCONCLUSIVE: the search for a relation used up its share at 3417 s
  top29   INCONCLUSIVE: the search for a relation used up its share at 2486 s (budget 3,600 s)

A job of mutant 109 on the slot table alone, with its inputs free, differs: a
free ``start`` or end of LBA moves a slot to ACTIVE or READY without the end
that rewrites its row of ``older``, which the slice never does. These jobs are
not in ``tools/equiv/mutants.py``; the model-checker proofs below answer the
three mutants instead.

Scan check with the fault
-------------------------

``make check-scan-top-stuck`` copies the placed top that ``check-scan-top``
read, leaves the output of ``u_scan_enable.group_stage[3]`` open with its net
tied to the held-low value, and runs the top's scan bench on it. ::

  FAIL chain 0 shift: 66 of 131 bits differ, first at shift 5216
  FAIL chain 12 shift: 805 of 1671 bits differ, first at shift 3677
  FAIL chain 15 shift: 841 of 1669 bits differ, first at shift 3678
  check-scan-top-stuck: FAIL, 16 chains of 3676 to 5219 flops (694 s)
  check-scan-top-stuck: pass, the scan check failed the chains of group 3 with its scan enable held low

Chains 0 to 2 and 12 to 15 failed. Chain 3 passed, as it threads no flop of
the east trunk. The unchanged netlist passed the same bench in the last
``check-scan-top`` run.

Reruns
------

With the bench unchanged, both mutant checks were run on the sources of
``fd78c3b``, two jobs each. The top's run drew the same 51 mutants as the last
top sign-off and gave each the same verdict. ::

  signoff run signoff/xwb_slice.toml --only mutants
  PASS  mutants      2 of 2 items passed, 600 s
          note: survivor 28 (all): rtl/xwb_slot_table.sv:74: bit 1 of 'state[s]' stuck at 0 in 'state[s] == DRAINING' ...
          note: survivor 29 (all): rtl/xwb_slot_table.sv:283: u_slot_table.unread[1] stuck at 0

  signoff run signoff/xwb_top.toml --only mutants
  PASS  mutants      2 of 2 items passed, 1104 s
          note: survivor 19 (all), survivor 24 (all), survivor 94 (control), survivor 100 (control),
          survivor 109 (control), as listed above

=====  =======================  =======================
check  caught or hung, all      caught or hung, control
=====  =======================  =======================
slice  28 of 30 (93%)           20 of 20 (100%)
top    28 of 30 (93%)           17 of 20 (85%)
=====  =======================  =======================

The mutants proved equivalent by the sign-off itself (one at the top and three
at the slice) are left out of these counts.

The sign-off counts only bench runs, so every survivor above stays one in its
report, the proved ones included.

Not covered
-----------

* Mutant 29 survives: neither the equivalence tool's job at the top (3,600 s)
  nor the eight model-checker jobs (5,000 s each) decided. The top sends a
  slice its next header no earlier than its admission lockout allows, and the
  proof needs an invariant that ties that lockout to the slot states, which
  neither search found.
* The sign-off's own mutant check counts only runs of the design's bench, so
  its report still lists all seven survivors; the unit benches and the proofs
  stand outside it.
* Mutant 19 is caught only through a preload of the counter register by name,
  and the counter bench therefore runs on the RTL alone, not on a netlist.
* Mutant 24 is caught in the RTL only by the unit bench, whose expected values
  follow the interface's timing; the design-level bench does not see it.
* The model-checker proofs tie ``hclk`` and ``scan_clk`` to ``clk_core`` at
  the top, hold the scan inputs at 0, power every other register up at 0 and
  replace each x of the RTL by 0. The equivalence tool's jobs, which neither
  tie the clocks nor fix the power-up, stay undecided for mutants 94, 100, 109
  and 29.
* The reruns of the sign-off's mutant checks named above used the sources of
  ``fd78c3b``; the closing run of ``11868f6`` drew the same survivors.
