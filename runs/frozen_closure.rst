Closure at the frozen outline
=============================

These runs took both levels to the frozen outline and answered the open
items of the previous sign-off: the synthesized clock muxes, the scan modes'
budgets at the functional ports, the ECO that named one buffer, and the clock
arrival of the slices against the top's registers. Every layout run used eight
threads.

Slice on 586 rows
-----------------

The floorplan now takes the frozen core of 148.176 x 158.220 um and checks
that the netlist fits it (51.3% before the tree and repair). ``place_macro``
rounds a macro's origin up onto the 0.048 um grid, which put the banks'
top edges 36 nm above the core, so the floorplan first rounds each macro's
bottom edge down onto that grid.

The first sign-off of the new slice (``slice_frozen_01``) passed every layout
and timing check: setup +22.2 ps at SS, hold +6.7 ps at FF, 53.0% utilization,
die 24,787 um2 against the goal of 24,787 um2. Its bench, coverage, gate
simulation, power and IR checks could not build the bench, because the clock
mux wrapper changed under the running sign-off. The second
(``slice_frozen_02``) built it, and then failed the design check::

    FAIL  design       fail bench/inside: 5 places where the bench reaches inside the
                       design: tb/xwb_tb.sv:2940 dut.scan_phase, ... tb/xwb_tb.sv:2991 dut.u_slice3

Two new bench runs read the phase generator and slice 3's slot states. The
phase check became a bench of the phase generator at its own ports
(``make bench-phase``), and the live-slot count left ``rewrite_full``.

Top with single-cell clock muxes and the tester's budgets
---------------------------------------------------------

Each clock mux is now one AO22 cell, so case analysis on ``scan_mode``
blocks the phases in the functional mode and the constraints no longer stop
them with ``set_sense``. In both scan modes the functional ports take the
tester's timing (2 ns after their phase reaches the registers) in place of
the functional budgets. The routed stage ``7_fix`` replaces the ECO that
named a buffer: it swaps the cells of the worst path of each end below the
setup aim to LVT and keeps a change only if hold stays at its aim.

The first such layout (``top_route_14``) needed far fewer hold buffers, since
the scan modes no longer pad the ingress inputs. Sign-off, run for slack,
clocks and constraints only, passed the clocks and ``check_setup`` in every
mode and missed hold at FF::

    FAIL  slack        fail hold/func/FF: -0.007266 ns, u_bus_pipeline.u_trunk_west.out_data[223]
                       to u_bus_pipeline.g_branch[2].u_branch.in_data[223]; 34 of 14570 endpoints miss
    PASS  clocks       27 of 27 items passed
    PASS  constrained  26 of 26 items passed

The router's view gave this path +5.0 ps. Sign-off's extraction clocks the
launching register 13 ps later and the capturing one 17.5 ps later, and its
data is 7 ps faster, so the trunk-to-branch paths between the top's gated
trees read 12 ps worse. The routed repair and the fix stage of the top now
keep 15 ps of hold.

Clock arrival across the levels
-------------------------------

Flat timing had missed the functional setup at SS by 51 ps, and the
slices' registers were not clocked with the top's. The next layout
(``top_route_15``) delayed each slice's clock pin until the pin's arrival and
the slice's own tree, midway between the clock tree paths of its view,
reached the top's registers' mean at the clock tree stage. Each pin took two
buffers, and flat timing then found the slices' registers 65 to 85 ps after
the top's, because the estimate at the clock tree stage read the top's
registers 34 ps later than the routed layout did. The ingress setup missed by
57 ps in flat timing.

The tree builder already takes each slice's own tree from its view. The
layout ``top_route_16`` gives the slices' pins no delay of their own, and the
slice's pad on the channel ports falls from 50 to 15 ps (with 50, every
``ch_ready`` kept 35 to 55 ps of hold at FF at the top). Flat timing of it at
SS, as the mean of early and late arrival over each group of registers:

=========  =========  ==========================
registers  mean (ns)  range (ns)
=========  =========  ==========================
top        0.595      0.580 to 0.607
slice 0    0.612      0.607 to 0.618
slice 1    0.614      0.609 to 0.621
slice 2    0.594      0.589 to 0.600
slice 3    0.593      0.588 to 0.599
slice 4    0.595      0.590 to 0.602
slice 5    0.597      0.592 to 0.603
slice 6    0.611      0.606 to 0.617
slice 7    0.618      0.612 to 0.624
=========  =========  ==========================

Every register of both levels lies within 0.580 to 0.624 ns, or 22 ps of
their middle. Sign-off of this layout, for slack only, and flat timing gave:

=========================  ==============  ==============
figure                     sign-off        flat timing
=========================  ==============  ==============
functional setup at SS     +8.3 ps         -1 ps
functional hold at FF      +9.0 ps         +8 ps
shift setup at SS          +47.1 ps
shift hold at FF           +8.2 ps
=========================  ==============  ==============

The flat miss is on ``s_axis_tlast`` into the ingress queue, whose budget
flat timing counts from the mean of both levels' registers, 8 ps after the
top's own. The fix stage of the top now aims at 25 ps of setup, which on a
trial of the same database changed ten cells to LVT and left every end above
it, with hold at +14.8 ps. The release run rebuilds both levels with it.
