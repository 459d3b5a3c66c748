Top: shift margin of the group-3 scan enable
============================================

Runs of 2026-12-27: flat timing (``make flat-timing``) of the closing run of
release 1.0 (``11868f6``) and of the top rebuilt with the scan enable
registers placed amid their loads.

The path
--------

The top's shift and capture setup at SS was +87.3 ps on the layouts of
``94e56c3`` and +25.4 ps on those of ``11868f6``. Flat timing of ``11868f6``
gives the same worst path in both scan modes, +25 ps: the group-3 scan enable
``u_scan_enable.group_stage[3]``, launched by ``scan_ph3``, into the test enable
of ``u_bus_pipeline.g_branch[7].u_branch.u_data_gate.u_icg``, a clock gate of
top group 3 that ``scan_ph0`` clocks in the scan modes, one nanosecond later::

    4234.138   u_scan_enable.group_stage[3]$_DFF_P_/CLK   (scan_ph3 edge at 3000 ps, 14 delay buffers)
    4308.564   .../QN
    4330.772   _16021_/Y (NOR2x1, with scan_mode)
    4714.813   u_bus_pipeline.g_branch[7].u_branch.u_data_gate.u_icg/SE  (8 repair buffers)
    4896.955   u_icg/CLK                                  (scan_ph0 edge at 4000 ps)
    4740.237   data required (uncertainty 120, CRPR +18.3, setup 55.0)
      25.424   slack (MET)

The window is the 1,000 ps between the two phase edges. The register is
clocked 337 ps after the gate, since its delay chain aims at the mean arrival
of the registers that the enables feed, and the gate sits early on the
``clk_top[3]`` tree. That leaves 663 ps, of which the uncertainty and setup
take 157 ps and the path 481 ps: 97 ps in the register and its gate, and
384 ps in eight repair buffers over 508 um, from the register at x = 623 um
beside the phase generator to the gate at x = 1,131 um near the strip's east
end.

Cause of the fall
-----------------

The register stood beside the phase generator in both layouts (x = 611 um at
``94e56c3``). Its clock chain aims at the group's mux phase pin plus the core
registers' mean. On the layouts of ``11868f6``, built with the functional SDC
of ``e9d259a``, the group-3 mux's phase pin lagged the latest mux by 61.6 ps
(3.4 ps at ``94e56c3``) and took two delay buffers, so the enable register's
aim moved from 4,047.8 to 4,122.4 ps, 74.6 ps later, close to the 62 ps
that the path lost. The long wire was there in both.

The register's only load is the gate with ``scan_mode``, so the placer left
both beside the register's clock source. Placing them at the centre of the
group's loads, as the clock stage's ``place_at_loads`` meant to, did nothing,
since it took the gate's own position as the load.

Fix
---

After global placement the top places each group's enable register, its gate
and the buffers that the placer put on the enable net at the middle of the
loads that they feed, each buffer amid its own loads. The group-3 register
now stands at x = 922 um, within the span of its loads (822 to 1,150 um).
Flat timing of the rebuilt top, shift mode at SS: worst setup +153 ps, on an
abort flag from slice 7 into its branch, and the group-3 enable no longer
among the worst paths.

Skew of the phase-3 registers
-----------------------------

The release run of ``307f762`` passed every sign-off check that had ended
when its own skew check failed shift group 3 in both scan modes::

    FAIL shift slow 3: skew 0.166 ns over 0.100 (u_scan_enable.west_scan_en$_DFF_P_/CLK to u_scan_enable.group_stage[3]$_DFF_P_/CLK)
    FAIL shift fast 3: skew 0.150 ns over 0.100 (u_scan_enable.west_scan_en$_DFF_P_/CLK to u_scan_enable.group_stage[3]$_DFF_P_/CLK)

Both registers sit on ``scan_ph3``, and the clock stage gave them one delay
chain, placed at the first of them. With the group-3 register moved to
x = 922 um and ``west_scan_en`` at x = 536 um, the chain's tail ran between
them, and the two clocks parted by 150 to 166 ps. The clock stage now builds a chain for each scan
enable register at its own place, each aimed at the same arrival.

The top rebuilt with a chain for each register (trial L9, flow of ``77910bb``)
passed the skew check in every mode and corner (``make flat-timing`` and
``make clock-skew`` on its layouts). Shift group 3 now reads 38 ps at SS and
28 ps at FF, the phase offsets 0.947 to 1.046 ns, and flat timing gives:

=======  ======  ==============  ==============
mode     corner  L7 (ps)         L9 (ps)
=======  ======  ==============  ==============
func     slow    +17 / +29       +16 / +29
func     fast    +218 / +4       +219 / +2
shift    slow    +153 / +27      +148 / +25
shift    fast    +299 / +7       +300 / +7
=======  ======  ==============  ==============

(worst setup / hold; capture equals shift.) L7 is the layout of ``307f762``.

The same shared chain failed the top's sign-off in its electrical check, in
every mode and corner: the clock pin of ``u_scan_enable.group_stage[3]`` saw
a slew of 0.538 ns at SS (0.473 ns at FF) against 0.32 ns, at the far end of
the chain's tail. Every other check of the top that had ended by then passed,
slack among them (54 of 54). On L9 sign-off's slack check passed (setup
+14.0 ps, hold +5.7 ps), and its electrical reports of the functional mode at
every corner and of shift at TT and FF put the worst slew at 0.247 ns, on a
data pin.

Release run of ``f7a1e50``
--------------------------

The release run of 1.0.1 (``make signoff`` from a clean clone of
``f7a1e50``, whose flow equals that of ``77910bb``) built final databases
equal to those of L9 (the same DEF at both levels). Its own skew check passed
in every mode and corner, shift group 3 at 38 ps at SS and 28 ps at FF, and
the phase offsets lay between 0.947 and 1.046 ns. Flat timing of its layouts
read the L9 figures above. The top's sign-off with the release bars passed
every check (SIGNOFF PASS, ``runs/signoff_xwb_top.txt``):

=================  ===================  ===================
mode               setup at SS (ps)     hold at FF (ps)
=================  ===================  ===================
func               +14.0                +5.7
shift, capture     +138.9               +8.9
=================  ===================  ===================

The worst shift path at SS runs from ``u_slice6/stat_abort`` to the abort
flag of branch 6 (``u_bus_pipeline.g_branch[6].u_branch.abort_captured``), no
longer through a scan enable. The top's shift and capture setup at SS went
from +25.4 ps in release 1.0 to +138.9 ps. The electrical check put the worst
slew at 0.247 ns at SS in every mode (``load_slew14270/A``, a data pin),
against 0.32 ns.
