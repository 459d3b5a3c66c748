Top: the scan_en budget in the scan modes
=========================================

Runs of 2026-12-28 at grade 1200: flat timing (``make flat-timing``) and the
top's sign-off of ``slack`` on the layouts of ``133e7d4`` rebuilt on this
machine, whose flow at 1200 is that of release 1.0.1, and on the layouts built
after the change, then the release run of ``b96eeb6``.

The fault
---------

The integration notes give ``scan_en`` a budget of 0 / 1.6 ns against
``scan_ph3`` in both scan modes, and ``xwb_top_test.sdc`` sets it. The top's
shift constraints also held the port at 1 by case analysis, and the capture
constraints at 0. The port has one load, ``u_scan_enable.west_scan_en``, and
every scan enable and clock-gate test enable behind it comes from the retiming
registers, which case analysis does not pass. The constant therefore changed
nothing but the path from the port to that register, and removed it from
timing at every corner. ``report_checks -from scan_en`` found no path, and
``check_setup`` listed nothing, since the port is no unconstrained endpoint.
Sign-off, flat timing and the hand-off's SDC, which the timer writes from the
same files, all left the budget untimed.

The check
---------

Flat timing now fails a run in which a port with a budget in the mode starts
or ends no timed path. A port that a false path names, directly or by a pin
that it reaches, is listed as cut, and an input whose net reaches no pin as
unread; neither is counted. On the layouts of ``133e7d4`` with their own
constraints the check failed on ``scan_en`` alone::

    untimed budget scan_en (input), no timed path in mode shift
    budget ports 1054, untimed 1
    result shift fast 0.300 0.000 0.007 0.000 0 0 1

and the same in capture at SS. Eight AHB-Lite inputs that the design does not
read (``htrans[0]``, ``hburst``, ``hprot``) are listed as unread in every mode,
and in the functional mode the chain ports are listed as cut, by the false
paths into the slices' ``scan_in`` pins and to ``scan_out``.
``make flat-timing-bad`` runs the shift constraints with the case analysis put
back (``tests/cases/flat_scan_en_constant.sdc``), which must fail on
``scan_en``.

No other port with a budget was held constant in any mode: after the mend the
check counts no untimed port in any of the six sessions. Every budget in the
constraint files is set on ports. The other ports under case analysis have no
budget in the mode that holds them: ``scan_mode`` in every mode, ``scan_en``
in the functional mode, ``clk_core`` and ``hclk`` in the scan modes, and the
slice's own ``scan_en`` in the slice's scan modes.

The mend and the new layout
---------------------------

The case analysis was taken off the port in the top's shift and capture
constraints. The slices keep theirs: their ``scan_en`` pin has no budget and is
driven by the group registers, so it is timed at the top and flat.

The top's layout reads the scan modes from global routing on, so it changed
from that stage, and the slices did not. On the new layout flat timing missed
functional hold at FF by 5.8 ps on ``s_axis_tlast`` into
``u_ingress_queue.in_tail`` (+3.3 ps in the top's own sign-off). The fix stage
had refused a buffer before ``in_tail``'s pin, since the same end takes the
setup path from ``s_axis_tvalid``, which the buffer would have left at
+2.6 ps. Such an end now gets its buffer where its worst hold path meets its
worst setup path, on the hold side, if every path through the buffer keeps
+10 ps of setup. ``in_tail`` took two (13.2 to 25.2 ps in the stage's view)
and ``count[2]`` two (14.1 to 23.6 ps).

The path now timed runs from the west-edge pin through six repair buffers to
``west_scan_en`` at x = 536 um. At SS its own delay chain of 13 buffers
clocks it about 180 ps after the register that the budget counts from
(``group_stage[3]``, the ``scan_ph3`` register nearest the mean arrival), and
the data takes about 470 ps from the pin, so hold has a wide margin.
Flat timing of the new layouts in shift, from ``report_checks -from scan_en``
in a session of ``scripts/flat_timing.tcl``:

======  ===========  ==========
corner  setup (ps)   hold (ps)
======  ===========  ==========
SS      +1,668.7     +330.4
FF      +1,905.5     +225.5
======  ===========  ==========

The capture mode gives the port the same budget and clocks, so its figures are
the same; it was not reported separately.

Results
-------

Setup at SS and hold at FF, in ps:

=========================================  ======================  ==================
figure                                     before (``133e7d4``)    after (``b96eeb6``)
=========================================  ======================  ==================
budgeted ports untimed, shift and capture  1 (``scan_en``)         0
flat, func                                 not run                 +19 / +3
flat, shift and capture                    +148 / +7               +156 / +6
top sign-off, func                         +14.0 / +5.7            +18.3 / +4.7
top sign-off, shift and capture            +138.9 / +8.9           +147.0 / +5.9
=========================================  ======================  ==================

The sign-off figures before the change are those of release 1.0.1; the
rebuild of ``133e7d4`` was not signed off here. Its flat timing ran in capture
at SS (setup) and shift at FF (hold) only. The figures after it come from the
layouts that the release run of ``b96eeb6`` rebuilt, whose final DEFs equal
those of the runs above.
