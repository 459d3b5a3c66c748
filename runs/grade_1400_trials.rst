Speed grade 1400, first trials
==============================

Runs of 2026-12-27 at ``GRADE=1400`` (``clk_core`` at 0.7142 ns), built into
``build/1400`` by ``make route views gds GRADE=1400`` at 10 or 12 threads.
T1 ran on the grade's first constraints, with the slice's channel output
budget still at 500 ps; T2 to T5 ran on commit ``ccb413b`` (budget 440 ps) and
the flow changes named below. Every layout reached GDS in 5 to 7 minutes.

Synthesis
---------

=====================  ===================  ===================
figure                 1200 (``f7a1e50``)   1400 (T1)
=====================  ===================  ===================
slice cells            25,197               25,334
slice SLVT share       9.1%                 9.1%
slice estimate         met by 4 ps          missed by 56 ps at ``ch_data[17]``
top cells              15,101               15,935
top SLVT share         1.0%                 1.1%
top estimate           missed by 3 ps       missed by 3 ps
=====================  ===================  ===================

The slice's miss was its own output budget of 500 ps on the channel port,
which at 1400 left 189 ps for the serializer's head register and the port
buffer. The budget is the slice's share of the top's 335 ps, and at 1400 it
is 440 ps (``constraints/xwb_slice_ports.sdc``); the top keeps 60 ps more than
its port buffer and wire need.

Where the period goes
---------------------

``make path-classes GRADE=1400`` on T1, flat, functional mode at SS, in the
router's timer (ps). Launch is the launch clock's latency, with the input
budget for a port; capture is the capture clock's; the setup column holds the
output budget for a port.

=================  ======  ======  =====  =======  ======  ====
class              slack   launch  data   capture  setup   CRPR
=================  ======  ======  =====  =======  ======  ====
round loop         +0.3    713     626    616      33      67
key schedule       +3.2    714     643    619      23      75
tweak engine       +9.8    715     649    621      32      95
bank read          +119.8  710     521    624      30      67
key RAM read       +369.9  700     281    619      33      75
SRAM write         -4.7    723     571    610      50      39
ingress port       -22.1   1092    215    628      32      0
``s_axis_tready``  +31.6   716     199    621      375     11
trunk hop          +71.4   715     492    631      59      17
stat to branch     +50.2   727     534    638      46      30
channel out        +41.6   729     217    621      335     11
channel ready      -21.1   1092    203    605      21      0
=================  ======  ======  =====  =======  ======  ====

The cipher's round loop, the key schedule and the SRAM reads fit at 714 ps
with the thresholds that synthesis and repair chose (SLVT 9% of the slice).
Every path that starts at a port misses, because its budget counts from the
reference register's late clock and its capture register's early clock, with
no common path to credit: on a tree of about 610 ps at SS the 5% derates
take about 61 ps of every such path, and at FF about 39 ps of its hold.

With 375 ps for the outside and 25 ps of uncertainty, an ingress path keeps
at most 714 - 375 - 25 - 21 - 61 = 232 ps at SS, and needs at least
10 + 6 + 39 = 55 ps at FF, before any offset of its capture register from the
reference register. A hold buffer adds about 2.4 times its FF delay at SS.
At 1200 the same path kept 351 ps, which paid for the padding.

Sign-off and flat timing
------------------------

Sign-off ran with ``--only slack`` (and ``clocks`` on T1) in its own output
folder; flat timing is ``make flat-timing GRADE=1400``. Worst slack in ps,
setup at SS and hold at FF, functional mode; the scan modes passed wherever
they ran.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - run
     - change
     - slice sign-off
     - top sign-off
   * - T1
     - first layout
     - setup -11.5 (``in_first`` to ``u_issue``, the budget of 440 read on a
       layout built for 500); the other 53 items passed
     - -28.6 / -0.5 (``s_axis_tvalid`` to ``beat_index``, 34 ends;
       ``in_tail``, 1 end)
   * - T3
     - slice at 440; beat counter clocked behind the mean (attempt 2)
     - +9.5 / +7.2, ``slack`` passed
     - -7.7 / -32.1 (``s_axis_tdata`` to ``entries``; ``s_axis_tvalid`` to
       ``in_tail``); hold -19.3 at SS
   * - T4
     - fix stage reads the port budgets on extracted wires (attempt 3)
     - not run
     - not run; the fix stage, now reading hold as sign-off does, found 1,251
       ingress ends under its aim and kept a buffer at none of them
   * - T5
     - T4 without the beat counter's lag
     - not run
     - not run; the router's timer read setup -85.9 ps at
       ``entries[0][50]``

Flat timing of T1 gave -23 ps setup at SS (``s_axis_tvalid`` to
``beat_index[2]``, total -0.521 ns) and -8 ps hold at FF (``ch6_ready`` into
slice 6's serializer); shift and capture passed (+168 / +23 ps at SS, +291 /
+8 ps at FF).

The three attempts on the ingress port were: the first layout with the
thresholds, sizing and repair of the flow (attempt 1, T1); the beat counter's
registers clocked up to 20 ps behind the top's mean arrival, which took them
43 to 49 ps behind it with one delay buffer (attempt 2, T3); and the fix
stage's hold and setup passes on sign-off's reference registers (attempt 3,
T4). None closed the port: on each layout the ingress registers stood at
another offset from the reference register (about 30 ps early in T1, 8 to
18 ps late in T3, early again in T5), since the tree builder balances the
top's registers anew against each new slice view, and at every offset either
setup at SS or hold at FF was out of the window above. Attempt 2 was
taken out of the flow; attempt 3 stays, since it makes the fix stage read
what sign-off reads.

Port stage
----------

T6 is the first layout with the ingress port stage of 1400 (commit
``cf1aa3e``, with ``cfe9e7f``'s fix stage): every ``s_axis`` input enters a
register at the port, and the queue works on the staged beat. The top's
sign-off of ``slack`` and ``clocks`` then failed on one end only, by 0.28 ps
of setup at SS (``s_axis_tdata[174]`` to ``stage_data[174]``, whose path
carries the hold padding of the port's aim); every hold item passed (worst
+4.3 ps), and ``clocks`` passed its 27 items. The slice was laid out
anew from the netlist of T4.

=================  ======  =====  =======  ======
class (T6)         slack   data   capture  setup
=================  ======  =====  =======  ======
round loop         +16.6   620    595      32
key schedule       +15.2   626    610      31
tweak engine       +23.3   628    605      30
bank read          +129.9  518    609      34
SRAM write         +8.8    568    582      50
trunk hop          +64.2   493    597      61
stat to branch     +82.4   456    585      62
channel out        +25.5   229    607      335
ingress stage      -24.2   212    593      16
channel ready      -36.0   243    615      18
=================  ======  =====  =======  ======

Flat timing of T6 failed at SS only: -37 ps setup on ``ch5_ready`` into slice
5's serializer (``frame_done``), total -5.24 ns, with every hold item met
(+24 ps at SS, +7 ps at FF) and the scan modes passing (+147 / +23 ps at SS,
+293 / +5 ps at FF). Flat timing counts the port budgets from the mean of
both levels' registers, and in T6 the slices' registers stood 23 ps after the
top's at SS (657.9 against 634.8 ps), where in the release run of 1.0.1 the
top's stood 4 ps after the slices'. The tree stage had placed the top's
registers at 668.0 ps on estimated wires; routed, they came 33 ps earlier
(20 ps at 1.0.1), while the slices' arrived as their views give. Each port
path that flat timing times from that mean starts about 21 ps later than in
the top's sign-off. The
``ch_ready`` path held 108 ps of hold buffers at SS, 30 ps at the top and
78 ps in the slice, where the layout pads the channel port's hold 25 ps
beyond its budget (``channel_hold_margin``) so that flat timing holds at FF.
A slice constraint that counted 20 ps of the top's port buffer and wire as
the input's minimum delay (T7) left the layout unchanged, since the layout
sets that minimum itself, and was taken back. As with the ingress port
before its stage, the path that ``ch_ready`` takes into the serializer's
``frame_done`` is its own shortest path, so each picosecond of hold padding
at FF costs about 2.4 ps of setup at SS.

``make check-cells`` on T6: the slice 31,363 cells (SLVT 1.1%, LVT 27.0%,
hold buffers 3.6% of cell area), the top 25,868 (SLVT 0.1%, LVT 23.8%, hold
buffers 6.2%).

T9 gave the fix stage SLVT hold buffers at 1400, whose delay at SS is 1.69
times that at FF (LVT 1.80, RVT 1.96, from the kit's BUFx2 tables). The top's
sign-off of ``slack`` read the same -0.28 ps and +4.3 ps as T6, since the
padding on that path was placed by the earlier stages' repair, and the change
was taken back.

Whole slice sign-off and own checks
-----------------------------------

On the layouts of commit ``1bff07d`` at 1400 (T8, the same databases as T6),
a whole sign-off of the slice (``signoff run signoff/xwb_slice_1400.toml``)
passed 27 checks and failed ``ir``: VDD dropped 0.42% at
``clkbuf_leaf_2_clk`` (2.94 mV), against the slice's limit of 0.4%, at
37.6 mW of workload power (31.9 mW at 1200, whose drop was 0.23%). Its
figures: setup +9.5 ps at SS (``in_first`` into bank 1's chip enable) and
hold +7.2 ps at FF in the functional mode, +2,066 ps and +7.2 ps in the scan
modes; 26,739 cells from synthesis; bench rate 5.6007 GB/s a slice and
first word 40 cycles after the last beat.

A whole sign-off of the top on the same layouts
(``signoff run signoff/xwb_top_1400.toml``) passed 27 checks and failed three:
``slack`` (the one end of T6, -0.28 ps), ``levels`` (the slice's run failed
``ir``) and ``record`` (no 1400 row yet). ``clocks``, ``electrical``,
``drc``, ``lvs``, ``power`` and ``goals`` passed; power at the workload is
321.2 mW (272.4 mW at 1200), and the top's IR drop is 1.73% on VDD and 1.68%
on VSS against its 2%. Both runs' excerpts are
``runs/signoff_xwb_slice_1400.txt`` and ``runs/signoff_xwb_top_1400.txt``.

=====================  ======================================================
own check (T8)         result
=====================  ======================================================
``check-floorplan``    passed (32,080 placed cells at the top)
``check-reset-x``      passed at both levels
``check-cells``        passed: slice 31,363 cells, SLVT 1.1%, LVT 27.0%, hold
                       buffers 3.6%; top 25,868, SLVT 0.1%, LVT 23.8%, hold
                       buffers 6.2%
``check-scan``         passed: 4 slice chains of 1,838 to 1,839 flops, 16 top
                       chains of 3,676 to 5,295
``flat-timing``        failed at SS, -37 ps on ``ch5_ready`` (as T6)
``clock-skew``         passed: core-clock groups 56, 18, 19, 23 ps at SS and
                       43, 13, 14, 17 at FF; shift groups 40, 28, 27, 25 and
                       67, 27, 29, 34; phase offsets 0.932 to 1.061 ns
=====================  ======================================================

Rebuilt at ``b96eeb6``
-----------------------

With ``scan_en`` timed in the scan modes and the fix stage's branch buffers
(``runs/scan_en_budget.rst``), the grade was rebuilt from synthesis on
2026-12-28 (``make synth route views gds GRADE=1400``) and the top's sign-off
of ``slack`` ran on it. The slice is unchanged. Slack in ps, setup at SS /
hold at FF:

=========================  ==================  ===================
top sign-off               T8 (``cf1aa3e``)     ``b96eeb6``
=========================  ==================  ===================
func                       -0.28 / +4.3        -1.14 / +3.6
shift, capture             +147.1 / +5.1       +158.1 / +4.9
=========================  ==================  ===================

The one end short is ``s_axis_tdata[23]`` into the port stage, the same class
of path as T8's. The fix stage's hold pass refused buffers before many of the
port stage's ends for their setup, and their hold paths share every cell with
their setup paths, so the branch buffers found no place there. No other
check, and no flat timing, ran on this rebuild.

Rebuilt at ``7363b79``
-----------------------

With the register block's reset fix (``runs/ahb_reset_hold.rst``), both
levels were rebuilt from synthesis on 2026-12-29
(``make route views gds GRADE=1400 THREADS=12``, 611 s) and the top's
sign-off of ``slack`` ran on it (1,695 s). Slack in ps, setup at SS / hold
at FF:

=========================  ==================  ===================
top sign-off               ``b96eeb6``         ``7363b79``
=========================  ==================  ===================
func                       -1.14 / +3.6        +8.3 / -7.6
shift, capture             +158.1 / +4.9       +123.1 / +7.8
=========================  ==================  ===================

Setup now passes, on ``ch2_ready`` into slice 2. Hold at FF misses on 151
ends, 0.49 ns in all, each an ingress port into the port stage. The worst is
``s_axis_tuser[38]``::

    0.3541 ^ u_bus_pipeline.g_branch[5].u_branch.in_data[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.4272   data arrival time
    0.4170 ^ u_ingress_queue.g_port_stage.stage_user[38]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    -0.0076   slack (VIOLATED)

The port's budget counts from a branch register clocked at 354 ps at FF,
and the port stage's register on ``clk_middle`` is clocked at 417 ps, 63 ps
after it. The path carries the port buffer and four hold buffers (61 ps).
The fix stage's own timer ended at a worst setup of +2.3 ps and a worst
hold of -9.3 ps after 12 rounds, so the window left no room for another
buffer. This is the port window that the trials above describe, moved from
the setup side to the hold side by the new tree. No other check ran on this
rebuild.

Not run
-------

``make ir-drop`` and the hand-off have not run at 1400. The slice's sign-off
of T3 ran ``slack`` only; a whole sign-off of T6's slice was stopped when T7
changed the slice's constraints, and ran again on T8.
