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
it, with hold at +14.8 ps.

Closing run, first start
------------------------

The first ``make signoff`` from a clean checkout (commit ``cc1b2a1``) passed
the slice's whole sign-off and stopped in the top's::

    SIGNOFF PASS xwb_slice: 27 passed
    FAIL  design       fail bench/runs: 14 runs (at most 12)

Two checks of the design review had come in as runs of their own. They now
run inside ``core_reset_command`` and ``rewrite``. The layouts of that start
had the register block's fix of row S5, which the trials above lacked, and
flat timing of them read hold at FF -0.8 ps from ``ch7_ready`` into slice 7's
serializer. Slices 0, 1, 6 and 7 lie about 20 ps after the block's mean, so
the channel pad of 15 ps was too small for them. It is 25 ps in the closing
run.

Closing run
-----------

The second ``make signoff`` from a clean checkout (commit ``94e56c3``) rebuilt
both levels. The slice's whole sign-off ended in SIGNOFF PASS (setup
+30.2 ps at SS, hold +7.3 ps at FF), and so did a run of the same layout with the release bars.
The top's whole sign-off missed hold at FF in the scan modes::

    FAIL  slack        fail hold/shift/FF: -0.009683 ns, u_key_cdc.acknowledge to
                       u_key_cdc.u_acknowledge_sync.first_stage; 120 of 21069 endpoints miss
                       fail hold/capture/FF: the same

The 120 ends lie between the core-side clock muxes and ``u_hclk_mux``, which
all pass ``scan_ph0`` in the scan modes: 112 are ``u_counter_cdc.host_count``,
the others three synchronizer first stages, four ``host_changed`` and one
trunk register. The router read every one of them at +14.8 ps or more. Flat
timing, which extracts the top as sign-off does, reproduces the miss at
-10 ps. On the path read, the capture clock reaches ``u_hclk_mux`` through two
BUFx4 leaves of ``scan_phase[0]``'s tree that take 57.6 ps at 24.4 fF and
54.7 ps at 5.5 fF, later than the router's extraction gives. The miss stands
in ``signoff/pending``. The fix stage has to time the routed top with
sign-off's extraction before it pads these ends, and the phase tree toward
the bus clock's mux needs stronger leaves.

Figures of the closing run's layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack of the whole sign-off runs, in ps:

=======  ======  ===========  ==========  =========  ========
mode     corner  slice setup  slice hold  top setup  top hold
=======  ======  ===========  ==========  =========  ========
func     SS      +30.2        +24.9       +15.7      +29.2
func     TT      +126.8       +17.2       +144.2     +17.8
func     FF      +163.5       +7.3        +210.5     +12.1
shift    SS      +1986.3      +24.9       +87.3      +30.8
shift    TT      +2087.6      +17.2       +284.1     +13.8
shift    FF      +2143.8      +7.3        +303.3     -9.7
=======  ======  ===========  ==========  =========  ========

Capture mode gave the same figures as shift mode. Flat timing of the same
layouts (``make flat-timing``, run beside the closing run at its commit):

=======  ======  ==========  ==========
mode     corner  setup (ps)  hold (ps)
=======  ======  ==========  ==========
func     slow    +10         +29
func     fast    +208        +7
shift    slow    +87         +29
shift    fast    +303        -10
=======  ======  ==========  ==========

The router's view of the top before sign-off was setup +22.4 ps and hold
+14.8 ps in every mode, with hold buffers at 6.6% of the cell area.

A trial after the closing run built the top's tree without BUFx4 leaves,
since the paths of the scan-mode miss pass two of them. Flat timing of that
layout read hold at FF in shift mode at 0 ps (from -10 ps), but functional
hold at FF fell to -9 ps (``u_dispatch.bus_data[51]`` into branch 4), and
the router's hold after its repair stayed at +2.6 ps with hold buffers at
8.4% of the top's cell area. It was not taken.
