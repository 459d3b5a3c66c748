Release run of 1.0.2
====================

Run of 2026-12-29: ``make signoff THREADS=12`` from a clean clone of commit
``05b8e66``, placed beside the locked limits so that the sign-off command
compares them, on the 15-core machine with nothing else running. It rebuilt
both levels from synthesis to GDS. The final DEFs of both levels equal those
of the build of ``fc6508d`` and of the runs recorded in
``runs/ahb_reset_hold.rst``, so the layouts are the ones whose figures the
record was renewed on.

Steps
-----

=============  ========  ========================================================
step           seconds   result
=============  ========  ========================================================
synth          20        passed
route          306       passed: both levels to GDS, the slice's views
floorplan      67        passed
reset-x        1         passed at both levels
cells-slice    7         passed: 29,539 cells, SLVT 0.9%, hold buffers 3.5%
cells-top      32        passed: 25,571 cells, SLVT 0.1%, hold buffers 6.9%
equiv-release  20        passed: both levels EQUIVALENT to 1.0.1 with the
                         register block's reset fix
signoff-slice  1,051     SIGNOFF PASS, 29 checks, lock and record compared
flat-timing    1,139     passed in every mode and corner
clock-skew     3         passed
scan           917       passed: 4 slice chains of 1,838 to 1,839 flops, 16
                         top chains of 3,676 to 5,219
signoff-top    5,317     SIGNOFF PASS, 30 checks, lock and record compared
ir-drop        1,772     passed
handoff        520       passed: 73 files, manifest naming ``05b8e66``
=============  ========  ========================================================

The run ended with ``signoff: grade 1200, 14 passed, 0 failed, commit
05b8e6661de84f0406d444f61a704d791e6b448a`` after 2 h 30 min (00:44 to
03:14). The sign-off excerpts are ``runs/signoff_xwb_slice.txt`` and
``runs/signoff_xwb_top.txt``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS xwb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xwb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Against release 1.0.1
---------------------

The slice is that of 1.0.1. The top carries the register block's reset fix
(``runs/ahb_reset_hold.rst``), the timed ``scan_en`` of the scan modes and
the fix stage's padding of the ingress ends (``runs/scan_en_budget.rst``).
Timing in ps (setup at SS / hold at FF):

==============================  ==============  ==============
figure                          1.0.1           1.0.2
==============================  ==============  ==============
top sign-off, func              +14.0 / +5.7    +45.6 / +11.9
top sign-off, shift, capture    +138.9 / +8.9   +165.3 / +13.4
flat, func                      +16 / +2        +30 / +7
flat, shift, capture            +148 / +7       +172 / +7
slice sign-off, func            +30.2 / +7.3    +30.2 / +7.3
==============================  ==============  ==============

The top has 25,571 cells against 27,120, from 3,209 hold buffers (6.9% of
its cell area) against 8.2%, and 3,921.6 um2 of cell area against 4,033.6.
Power at the workload (sign-off, TT) is 271.16 mW against 272.4 mW. The
sign-off's IR check read 1.46% on VDD at the top, as in 1.0.1.
``make ir-drop`` at 1.25 times power read a summed functional VDD drop of
2.13% (top 1.84%, slice 0.29%) and a summed shift drop of 0.97%, against
3%.

Skew per group at SS (``make clock-skew``): the core clock groups 49, 13, 13
and 17 ps in functional mode, and the shift groups 44, 14, 45 and 33 ps, with
phase offsets of 0.986 to 1.003 ns (0.966 to 1.022 ns at FF).

Not run
-------

The run signs off grade 1200 alone. Grade 1400 did not run, and the top at
1400 has not been laid out with the register block's reset fix.
