Release run of 1.0.1
====================

Run of 2026-12-27: ``make signoff THREADS=14`` from a clean clone of commit
``f7a1e50``, placed beside the locked limits so that the sign-off command
compares them, on the 15-core machine. The flow of ``f7a1e50`` equals that of
``77910bb``, and the run built final databases equal to those of trial L9
(the same DEF at both levels).

Steps
-----

=============  ========  ========================================================
step           seconds   result
=============  ========  ========================================================
synth          25        passed
route          508       passed: both levels to GDS, the slice's views
floorplan      87        passed
reset-x        1         passed
cells-slice    13        passed: 29,539 cells, SLVT 0.9%, hold buffers 3.5%
cells-top      49        passed: 27,120 cells, SLVT 0.1%, hold buffers 8.2%
signoff-slice  1,294     SIGNOFF PASS, 29 checks, lock and record compared
flat-timing    1,493     passed in every mode and corner
clock-skew     3         passed, shift group 3 at 38 ps (SS) and 28 ps (FF)
scan           1,247     passed: 4 slice chains, 16 top chains of 3,676 to
                         5,219 flops
signoff-top    6,926     SIGNOFF PASS, 30 checks, lock and record compared
ir-drop        2,447     passed
handoff        755       passed: 72 files, manifest naming ``f7a1e50``
=============  ========  ========================================================

The run ended with ``signoff: 13 passed, 0 failed, commit
f7a1e50ed778b943a876d48d13a03574d0efa7a8`` after 3 h 19 min (09:39 to 12:58),
beside a CI run of the same commit at low priority in its first 10 minutes.
The sign-off excerpts are ``runs/signoff_xwb_slice.txt`` and
``runs/signoff_xwb_top.txt``.

Against release 1.0
-------------------

Release 1.0 is the closing run of ``11868f6``. Timing in ps (setup at SS /
hold at FF):

==============================  ==============  ==============
figure                          1.0             1.0.1
==============================  ==============  ==============
top sign-off, func              +21.0 / +9.6    +14.0 / +5.7
top sign-off, shift, capture    +25.4 / +9.6    +138.9 / +8.9
flat, func                      +9 / +7         +16 / +2
flat, shift, capture            +25 / +7        +148 / +7
slice sign-off, func            +30.2 / +7.3    +30.2 / +7.3
==============================  ==============  ==============

Flat timing's
functional hold at FF, +2 ps, is on ``s_axis_tvalid`` into the ingress
queue's count: the port's budget is counted from the mean arrival of both
levels' registers (``runs/top_port_hold.rst``). Its functional setup at SS,
+16 ps, meets the +10 ps aim.

IR drop at 1.25 times power, VDD, share of the supply: functional top 2.03%
in 1.0 and 1.84% now, sum 2.32% and 2.14%; shift top 0.95% and 0.87%, sum
1.06% and 0.97%. The difference is the four M9 straps under each bump column
in place of two (``runs/top_grid_m9.rst``). The sign-off's own ir check read
1.46% (VDD) at the top at the workload's power, against its bar of 2%.

Power at the workload (sign-off, TT): 272.4 mW, against 271.8 mW in 1.0; the
slice 31.9 mW as before.

Clock latency
-------------

``make clock-latency`` on the run's flat timing gives ``clk_core`` a mean
arrival of 694.5 ps at SS and 427.9 ps at FF, 49 and 26 ps later than in 1.0
(645.5 and 402.3 ps); ``hclk`` 450.1 and 277.9 ps, 24 and 16 ps later;
``scan_clk``, which clocks only the phase generator's two flops, 73.9 and
39.2 ps, 80 and 41 ps earlier. The slice's layout is the same as in 1.0. At
the top, the clock stage's log shows each tree one level deeper than in 1.0
(``clk_core`` 20 against 19, ``hclk`` 13 against 12, ``scan_clk`` 18 against
17), and the placed estimate puts the slices' clock pins at 450 to 456 ps,
against 405 to 418 ps in 1.0 (top of ``11868f6`` rebuilt to its clock stage
for this comparison). The tree builder started from another placement: the
top's netlist changed with the admission lockout (design review row S9) and
its placement with the scan enable registers amid their loads. The
integration notes give the new latencies, and the slice's and top's Liberty
views carry them. No limit of the specification bounds the latency.

Shift group 0, which holds slices 0 and 1 and the top's 6,173 registers on
``scan_ph0``, spreads over 73 ps at SS and 59 ps at FF (38 and 37 ps in 1.0;
limit 100 ps). The top's registers alone spread over 56 ps at SS (1,083.8 to
1,139.5 ps), the latest being registers of the bus pipeline's east trunk. The
skew check passes with 27 ps to spare at SS.

Hand-off
--------

``make handoff`` wrote 72 files into ``build/handoff`` with the manifest's
first line ``commit f7a1e50ed778b943a876d48d13a03574d0efa7a8``, the bare
commit: the tree was clean from the start of the run to its end, since the
release bars compare the record without writing it. The top's timing models
agreed with flat timing at each corner (``model-check slow``, ``typical`` and
``fast``: 1,053 ports within 5 ps).

The layout picture ``doc/images/xwb_top.png`` was drawn from the run's top
after the hand-off (``make pictures``).

Record
------

The release run compares its figures with ``runs/signoff.csv`` and leaves it
as the commit holds it. The commit's record held, for the top, release 1.0's
power (271.8 mW) and the setup, hold, cell area and wire figures of trial
layout L7; each lay within its 2% band (setup +14.0 against +16.3 ps, hold
+5.7 against +4.7 ps, both within 16.7 ps; power 272.4 mW). After the run,
``signoff run signoff/xwb_top.toml --only slack,placement,routing,power
--record -j 12`` in the release run's folder, with its slice sign-off beside
it (each slice counted with its own 31.91 mW), wrote the run's figures into
the record: cell area 4,033.59 um2, hold +5.689 ps, power 272.432 mW, setup
+14.038 ps and wire 560,471 um. The slice's record already held its figures.
