Surviving mutants
=================

The mutant check of the last top sign-off left five survivors. A run of the
slice's mutant check alone on the sources of commit ``fd78c3b``
(``signoff run signoff/xwb_slice.toml --only mutants``) left two more. Each was
traced to its cause in the RTL. None of the seven can be caught by a run of the
testbench, so the bench is unchanged. Five change no port in any run that the
top allows, one needs 2^29 dropped key commands, and one shows only in the scan
chains, which the RTL does not have.

========  ========  ======================================  ===================================  ==========================
check     mutant    change                                  answer                               result
========  ========  ======================================  ===================================  ==========================
top       19        ``snapshot_count[93]`` stuck at 0       none                                 survives
top       24        ``group_stage[3]`` stuck at 0           ``check-scan-top-stuck``,            caught on the netlist,
                                                            proof ``top24_func``                 equivalent in functional
                                                                                                 mode, survives in the RTL
top       94        ``lockout[3]`` not reset                proof ``top94``                      undecided
top       100       grant in reset loads ``cipher_age[0]``  proofs ``top100``, ``top100_core``   undecided
top       109       ``older[0][2]`` not reset               proofs ``top109``, ``top109_core``   undecided
slice     28        ``is_draining[0]`` also decodes 6       proof ``slice28``                    equivalent
slice     29        ``unread[1]`` stuck at 0                none                                 survives
========  ========  ======================================  ===================================  ==========================

Causes
------

Mutant 19 clears bit 29 of the snapshot of the dropped-key counter. The
counter rises by one for each key command dropped at the dispatch logic, so the
bit is first set after 2^29 drops, about 0.45 s of ``clk_core`` at one drop a
cycle. No bench run reaches it, and the mutant is not equivalent.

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

Proofs
------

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
was not used for the others. An undecided proof is not a pass, so these three
stay survivors.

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

* Mutant 19 has no test and no proof.
* Mutant 24 is caught only by the scan check on the netlist.
* Mutants 94, 100 and 109 rest on undecided proofs, and mutant 29 on none.
* Both reruns used the sources of ``fd78c3b``. The RTL of the register block and
  the clock muxes and the bench have changed since, so the mutant draw of the
  top may differ at the next sign-off.
