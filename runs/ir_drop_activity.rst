Static IR drop with the workload's activity
===========================================

``make ir-drop`` was run on the reference layouts of the last sign-off (the
608-row slice and the top of ``top_route_12`` with its ECO stage), named by
``IR_SLICE_LAYOUT`` and ``IR_TOP_LAYOUT``, with ``IR_TOP_SIGNOFF`` at that
top's sign-off run. The functional power of the top's cells now comes from the
workload that the top's sign-off run simulated, and the shift power of both
levels from the timer with every flop toggling in half the cycles of the phase
clock. The drop is judged at 1.25 times each mode's power as before.

Cause of the top's unbounded power
----------------------------------

The timer gave the top's 13,000 cells from 1 W to an infinite figure, so the
top's cells had taken the slice's power per square micron. The activity was
set with ``set_power_activity -activity 0.5 -clock CLOCK``. That command
ignores ``-clock`` and divides the activity by the shortest clock period of
the mode. The top's constraints define the four scan phases as generated
clocks on the phase generator, and a generated clock has no period until the
timer's first update, so the shortest period was 0::

    min period after sdc 0.0
    activity 0.5 before update 4.38904e+10 0.500 user
    min period after update 8.332999845706013e-10
    activity 0.5 after update 6.00024e+08 0.500 user

Every flop output and input thus toggled 73 times as often as intended (1.81 W
in shift), and a global activity gave an infinite figure. The clock muxes are not
the cause, and replacing them does not cure it. The slice has a single clock,
so its figures were right.

Two smaller faults were found on the way. The timer took the scan phases, which
leave the phase generator's flops, and every clock behind the synthesized clock
muxes as data, so in shift ``clk_middle`` toggled at 2.1e8 a second, not the
5.0e8 of ``scan_ph0``. Inputs that the mode holds (``scan_mode``, ``scan_en``,
and ``clk_core`` and ``hclk`` in shift) took the input activity. Finally,
``extract_parasitics`` alone leaves the timer without parasitics, so every
switching power so far lacked the wires' capacitance. On the slice with one
toggle rate the switching power rose from 4.04 to 6.16 mW once the extraction
was read back.

Fix
---

``scripts/ir_drop.tcl`` now:

* gives the rates as densities from the named clock's period, after a timing
  update, and fails when the clock has no period;
* sets the held inputs to no toggles and every pin of a clock network to two
  edges a period of the fastest clock on it;
* writes the extraction as SPEF and reads it back before the power is taken;
* reads the workload's toggle counts of a sign-off run
  (``IR_TOP_SIGNOFF``/activity, and the same for the slice) where they exist,
  else that run's per-instance power, else falls back to the toggle rate
  above, marked as an estimate;
* fails on an activity file with a line it can't read, one that names no pin
  of the layout or leaves more than 5% of its pins without a rate (the
  workload of another netlist), a missing one, a cell power that is no number,
  a clock without a period, and a routed layout without parasitics, and writes
  the source of each level's power and its three worst nodes a rail, 5 um
  apart, into the results.

The cell-density fallback is gone. ``scripts/ir_table.py`` lists the power
with its source and the worst node of each rail, fails a level whose results
don't name their source, and writes ``ir_drop.json`` for the hand-off. The
layout and sign-off folders are make variables (``IR_SLICE_LAYOUT``,
``IR_TOP_LAYOUT``, ``IR_SLICE_SIGNOFF``, ``IR_TOP_SIGNOFF``).

The reference slice has no sign-off folder of its own left, so its functional
power was taken from the per-instance table of its last sign-off run, kept
from the earlier IR run (same layout, byte for byte).

Power
-----

=========  =====  ============  ===========  ========================================
level      mode   cells before  cells after  source after
=========  =====  ============  ===========  ========================================
xwb_top    func   16.42 mW      16.33 mW     workload activity on 86,143 pins
xwb_top    shift  7.65 mW       9.77 mW      flops toggling at half the 4 ns cycle
xwb_slice  func   14.95 mW      14.95 mW     per-instance power of a sign-off run
xwb_slice  shift  9.90 mW       11.49 mW     flops toggling at half the 4 ns cycle
=========  =====  ============  ===========  ========================================

"Before" is the earlier run, whose top took its functional power from the
sign-off table and its shift power from the slice's density. The top's
sign-off run reported 16.42 mW for the same cells on the same workload
(270.48 mW with the slices, which it takes from their timing views at
31.76 mW each). Here each slice draws 29.95 mW, its own cells and five SRAMs
at 3 mW.

Results
-------

Drop at 1.25 times each mode's power. "Before" is the earlier run on the same
layouts, "after" this run.

===========  =====  ====  ========  =========  =========  =======  ======
level        mode   rail  power mW  before %   after mV   after %  limit %
===========  =====  ====  ========  =========  =========  =======  ======
xwb_slice    func   VDD   37.43     0.36       2.49       0.36     0.50
xwb_slice    func   VSS   37.43     0.33       2.32       0.33     0.50
xwb_slice    shift  VDD   17.49     0.09       0.82       0.12     0.50
xwb_slice    shift  VSS   17.49     0.08       0.74       0.11     0.50
xwb_top      func   VDD   319.88    1.93       13.53      1.93     2.50
xwb_top      func   VSS   319.88    1.92       13.45      1.92     2.50
xwb_top      shift  VDD   152.13    0.90       6.61       0.94     2.50
xwb_top      shift  VSS   152.13    0.80       6.29       0.90     2.50
===========  =====  ====  ========  =========  =========  =======  ======

Summed over both levels the drop is 2.29% (VDD) and 2.25% (VSS) in
functional mode and 1.06% and 1.00% in shift, against 3%. Every figure passes.
The worst nodes of the top are the supply terminals of ``u_slice2`` (VDD,
x = 423.6 um) and ``u_slice3`` (VSS, x = 584.1 um) in functional mode, as
before, and a clock buffer of the top above ``u_slice3`` in shift. The slice's
worst nodes lie beside its clock leaf buffers near the top edge::

    xwb_top    func   VDD     13.532 mV at u_slice2/VDD (M1, 423.58, 90.70 um)
    xwb_top    shift  VDD      6.611 mV at clkbuf_0__06224_/VDD (M1, 615.33, 211.95 um)
    xwb_slice  func   VDD      2.494 mV at FILLER_542_1881/VDD (M1, 103.79, 148.77 um)

``make ir-drop-bad`` fails, as it must, the small grid with a cut strap, the
grid's functional power from an activity file with a rate that is no number,
from one that names no pin, from one that names 4 of its 48 pins and from a
missing one, the results above with a slice limit of 0.05%, and the slice's
results without the top's::

    FAIL: ir_grid func: .../activity_rate.tcl line 2: no numbers in set "::so::activity(flop1.QN)" {fast 0.5}
    FAIL: ir_grid func: no pin of the layout is named in .../activity_names.tcl
    FAIL: ir_grid func: 44 of 48 pins have no rate in .../activity_part.tcl
    FAIL: ir_grid func: no workload activity: couldn't open ".../missing.tcl": no such file or directory
    FAIL: xwb_top func VDD: not computed

The first full run of this script stopped on the top in shift, as it must,
because ``scan_ph0`` had no period before the timer's update::

    FAIL: xwb_top shift: clock scan_ph0 has no period

Not checked
-----------

The SRAMs' power is assumed, so every figure is an estimate. The slice is seen
by the top only through its supply pins, and the summed figure adds two worst
points that need not coincide. Current density was not judged.
