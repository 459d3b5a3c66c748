Clock skew by the specification's groups
========================================

The specification asks for 100 ps of skew within each core-clock or shift
group, where group k holds slices 2k and 2k+1 and group 0 also holds the top's
own logic, and for the groups to be clocked 1.0 ns apart within 100 ps in the
scan modes. ``make clock-skew`` was run on the flat timing of the reference
layouts of the last sign-off (the 608-row slice and the top of
``top_route_12`` with its ECO stage) in all three modes at the slow and fast
corners. The layout folders are the make variables ``FLAT_SLICE_LAYOUT`` and
``FLAT_TOP_LAYOUT``. The sessions ran on one thread each, which took 23 minutes
for a functional one, so ``CHECK_TIMEOUT`` was raised to 7200 s.

Cause
-----

``scripts/clock_skew.py`` grouped the registers by the clock net that they
hang on. In functional mode the top's registers on ``clk_middle`` formed a
group of their own (``middle``), and the top's registers on ``clk_top[k]``
(the bus branches beside slices 2k and 2k+1) joined group k. Neither is the
specification's grouping, which puts every register of the top that runs on
``clk_core`` into group 0.

Fix
---

A register now takes its group from where it stands: a register of slice n
belongs to group n/2 and one of the top to group 0. In functional mode every
group is timed on ``clk_core``, and the top's ``hclk`` registers are left out
as the fabric clock is no core clock. In the scan modes group k must run on
``scan_ph<k>``, and a slice register on another phase fails. The top's four
stages of the retimed scan enable are clocked by the phase of the group that
they serve and are counted there. Each group must hold registers of both its
slices, and group 0 registers of the top. Arrivals are midway between early
and late, as before.

``make clock-skew-bad`` now fails copies of the layout's slow arrivals with
one top register of ``clk_core`` 150 ps late, one register of ``u_slice2`` on
``scan_ph2`` and ``scan_ph2`` 300 ps late, besides a 1 ps limit on every group,
a cut line and a missing file::

    FAIL func slow 0: skew 0.168 ns over 0.100 (u_bus_pipeline.g_branch[1].u_branch.in_data[70]$_DFF_P_/CLK to core_ready_pipe[0]$_DFF_P_/CLK)
    FAIL shift slow: u_slice2/u_bank_access.read_select[0]$_SDFF_PP0_/CLK is clocked by scan_ph2, its group 1 by scan_ph1
    FAIL shift slow: scan_ph2 arrives 1.307 ns after scan_ph1, not 1.000 within 0.100

Results
-------

Skew in ns, with the registers of each group as slice, slice and top.

=======  ======  ========  ===================  ==========  =======
mode     corner  group     registers            latency ns  skew ns
=======  ======  ========  ===================  ==========  =======
func     slow    0         7,353+7,353+5,691    0.667       0.066
func     slow    1         7,353+7,353          0.670       0.015
func     slow    2         7,353+7,353          0.676       0.016
func     slow    3         7,353+7,353          0.670       0.019
func     fast    0         7,353+7,353+5,691    0.423       0.066
func     fast    1         7,353+7,353          0.415       0.021
func     fast    2         7,353+7,353          0.416       0.022
func     fast    3         7,353+7,353          0.421       0.024
shift    slow    0         7,353+7,353+6,173    1.200       0.057
shift    slow    1         7,353+7,353+1        1.229       0.015
shift    slow    2         7,353+7,353+1        1.236       0.016
shift    slow    3         7,353+7,353+2        1.189       0.031
shift    fast    0         7,353+7,353+6,173    0.744       0.060
shift    fast    1         7,353+7,353+1        0.740       0.041
shift    fast    2         7,353+7,353+1        0.743       0.033
shift    fast    3         7,353+7,353+2        0.719       0.042
=======  ======  ========  ===================  ==========  =======

Capture mode gives the same figures as shift. The offsets between the groups
in the scan modes are 1.029, 1.007 and 0.952 ns at the slow corner and 0.996,
1.003 and 0.976 ns at the fast corner, all within 100 ps of 1.0 ns. Every
figure passes.

The old grouping gave 66 ps for group 0 at the slow corner (51 ps fast) and
10 ps for ``middle``, so the layout passes both ways. Group 0 of the
specification is the widest, because it spreads over the whole strip with the
top's bus branches.

Note that the current top constraints no longer stop the scan phases at the
clock muxes, and the reference layout still has the synthesized muxes with
their consensus term. In functional mode the phases therefore reach every
register there too (65,000 further arrivals on ``scan_ph0`` to ``scan_ph3``),
and the flat functional timing fails on them (setup -1.627 ns from
``scan_in[12]`` to a slice's scan input at SS). The ``clk_core`` arrivals
that the skew is measured on are the same as with the stop. Hold and setup
were not judged here.

Not checked
-----------

The typical corner is not timed by the flat runs, so skew is measured at the
slow and fast corners only. The skew of the ``hclk`` tree is not judged.
