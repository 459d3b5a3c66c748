Release run of b96eeb6
======================

Run of 2026-12-28: ``make signoff THREADS=12`` from a clean clone of commit
``b96eeb6``, placed beside the locked limits so that the sign-off command
compares them, on the 15-core machine. Its final databases equal those of the
runs in ``runs/scan_en_budget.rst`` (the same DEF at both levels). A sign-off
of the top's ``slack`` at 1400 ran beside it on three threads.

Steps
-----

=============  ========  ========================================================
step           seconds   result
=============  ========  ========================================================
synth          25        passed
route          414       passed: both levels to GDS, the slice's views
floorplan      102       passed
reset-x        1         passed
cells-slice    12        passed: 29,539 cells, SLVT 0.9%, hold buffers 3.5%
cells-top      54        passed: 27,183 cells, SLVT 0.1%, hold buffers 8.3%
equiv-release  28        passed: both levels EQUIVALENT to the netlists that
                         ``f7a1e50`` synthesizes
signoff-slice  1,611     SIGNOFF PASS, 29 checks, lock and record compared
flat-timing    1,737     passed in every mode and corner, no untimed budget
clock-skew     2         passed, shift group 0 at 77 ps (SS) and 60 ps (FF)
scan           1,079     passed: 4 slice chains, 16 top chains of 3,676 to
                         5,219 flops
signoff-top    6,090     SIGNOFF FAIL, 29 checks passed, ``record`` failed on
                         the exception count (15 against 17)
ir-drop        2,558     passed: functional VDD sum 2.14% (top 1.84%), shift
                         0.97%
handoff        632       passed: 73 files, manifest naming ``b96eeb6``; the top's
                         shift and capture SDCs give ``scan_en`` its budget
                         and hold it by no case analysis
=============  ========  ========================================================

The run ended with ``signoff: grade 1200, 13 passed, 1 failed, commit
b96eeb65757b3c23c56fd252c40cdc0aa4ac7cdc`` after 3 h 12 min (05:57 to 09:09),
beside a sign-off of the top's ``slack`` at 1400 on three threads and, for its
last 17 minutes of checks, a CI run of the same commit at low priority.

The top's ``record`` check compares 19 figures with ``runs/signoff.csv``,
which held those of release 1.0.1, and failed one::

    fail exceptions: 15, recorded as 17 (within 0.02)

The two exceptions fewer are the two case analyses on ``scan_en`` that the
change took out. The other 18 figures lay within their 2% bands (setup
+18.3 against +14.0 ps and hold +4.7 against +5.7 ps, both within 16.7 ps;
power 272.46 against 272.43 mW).

The record was then renewed on the same layouts by a sign-off of the top's
``exceptions`` check alone with ``--record`` (3,755 s on one thread, since its
nine timing sessions ran one after another). It wrote three figures, of which
only the exception count changed::

    PASS  exceptions   3 of 3 items passed, 3755 s
    N/A   record       3 figures were written to runs/signoff.csv, not compared
    figures: exceptions=15 excepted_endpoints=876 max_delays_ns=0.8333

The top's whole sign-off with ``--release`` then ran again on the same
layouts, from a clone of ``abab5dc`` (the renewed record, and changes outside
sign-off), at 14 threads with nothing beside it. It was stopped unfinished
after 56 minutes at the session's landing time. The checks that had ended had
all passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 491 s
    PASS  crossings    11 of 11 items passed, 620 s
    PASS  lvs          7 of 7 items passed, 1172 s
    PASS  grid         7 of 7 items passed, 1442 s
    PASS  drc          3 of 3 items passed, 2995 s

``size``, ``structure``, ``design``, ``equiv``, ``rtl``, ``coverage``,
``bench``, ``gatesim`` and ``placement`` had passed as well. The timing
sessions had started after ``drc`` and ran one at a time, as in the record's
run, so ``slack``, ``exceptions``, ``power``, ``ir``, ``record`` and the
checks after them did not run.

Against release 1.0.1
---------------------

Timing in ps (setup at SS / hold at FF):

==============================  ==============  ==============
figure                          1.0.1           ``b96eeb6``
==============================  ==============  ==============
top sign-off, func              +14.0 / +5.7    +18.3 / +4.7
top sign-off, shift, capture    +138.9 / +8.9   +147.0 / +5.9
flat, func                      +16 / +2        +19 / +3
flat, shift, capture            +148 / +7       +156 / +6
slice sign-off, func            +30.2 / +7.3    +30.2 / +7.3
==============================  ==============  ==============

The slice's layout is that of 1.0.1. The top's is the same up to its clock
trees and changes from global routing on, where the flow first reads the scan
modes' constraints. Its placed cells rose from 27,120 to 27,183 and its hold
buffers from 4,288 to 4,347. ``make clock-latency`` gives ``clk_core`` a mean
arrival of 695.1 ps at SS and 428.1 ps at FF (694.5 and 427.9 ps in 1.0.1),
and ``scan_ph3`` in the scan modes 1,098.3 and 682.9 ps (1,105.2 and
688.0 ps).
