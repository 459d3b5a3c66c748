AHB-Lite hold state in reset
============================

Cause
-----

The register block holds a transfer that comes while the ``hclk`` reset
pipeline is not clear (``waiting`` with the address, direction and size),
keeps ``hreadyout`` low while it waits, and evaluates it once the internal
reset ends. ``waiting`` had no reset of its own. It was cleared only by
``hready`` high or by the end of the internal reset, and ``hreadyout`` is
driven from it. On a bus that returns this slave's ``hreadyout`` as ``hready``,
as a bus with this slave alone does, a start state with ``waiting`` 1 kept
``hreadyout`` 0 through the whole of ``hresetn``, and the stale held transfer
was evaluated after it: an ERROR that no transfer asked for, or a write or key
command that was never made. In four-state simulation ``hreadyout`` stayed
unknown through the reset.

Fix
---

Commit ``b691a1b``. Only a transfer whose address phase comes after
``hresetn`` rises is held. A new register marks a transfer taken while the
block is in reset, and one cycle later the synchronized ``hresetn`` (the
synchronizer's output, one cycle ahead of the internal reset) shows the level
that ``hresetn`` had at that address phase. A hold taken while ``hresetn`` was
low is dropped, so the hold state is cleared while ``hresetn`` is low whatever
``hready`` does. The interface gives the rule for a transfer presented while
``hresetn`` is low (not taken, OKAY, no effect).

Tests
-----

The four-state reset check now drives ``hready`` from ``hreadyout`` and fails
unless the idle bus shows ``hreadyout`` 1 and ``hresp`` 0 from the rise of
``hresetn`` on. ``make check-reset-x-bad`` runs it on a copy of the block
without the new clear, which is the previous RTL.

==============================  ==========================  ====================
run                             previous RTL                fixed RTL
==============================  ==========================  ====================
``check-reset-x-top``, 1200     FAIL, ``hreadyout`` x at    pass
                                19.688 ns
``check-reset-x-top``, 1400     FAIL, ``hreadyout`` x at    pass
                                19.688 ns and unknown
                                after reset
``bench-units`` ``ahb_regs``,   FAIL, completes after the   pass
write while ``hresetn`` is low  rise, one command pulse,
                                ``KEY_CMD`` reads 5
``bench-units`` ``ahb_regs``,   FAIL, seeds 576, 611 and    pass
1,000 random power-ups          655
twelve bench runs, 1200         not run                     all pass
==============================  ==========================  ====================

Seeds 1 to 200 of the random power-up hit no failing start state of the
previous RTL, so the unit runs 1,000 seeds.

``make equiv-release`` compares the top with release 1.0.1 whose register
block and top file are taken from ``b691a1b``: both levels EQUIVALENT.
Without those two files the top is NOT-EQUIVALENT, as it must be.

Layout and sign-off
-------------------

The fix changes the top's netlist (15,240 cells in synthesis against 15,093),
so the top was laid out again from synthesis. The slice's netlist and layout
are unchanged. A build of ``fc6508d`` at 8 threads and the ``make signoff``
run of a clean clone at 12 threads gave the same final DEF at both levels.

=====================  ==================  ==================
top figure             ``b96eeb6``         ``fc6508d``
=====================  ==================  ==================
setup slack, func SS   +18.3 ps            +45.6 ps
hold slack, func FF    +4.7 ps             +11.9 ps
setup slack, shift SS  +147.0 ps           +165.3 ps
hold slack, shift FF   +5.9 ps             +13.4 ps
placed cells           27,183              25,571
hold buffers           4,347 (8.3%)        3,209 (6.9%)
cell area              4,045.2 um2         3,921.6 um2
wire length            560,706 um          559,169 um
flat func setup SS     +19 ps              +30 ps
flat func hold FF      +3 ps               +7 ps
=====================  ==================  ==================

The ``make signoff`` run of ``fc6508d`` passed synthesis (23 s), routing
(346 s), the slice's whole sign-off (SIGNOFF PASS, 29 checks, 1,382 s), the
floorplan, four-state reset, cells, ``equiv-release``, flat timing
(1,442 s), clock skew and scan (1,043 s) steps. It was stopped early in the
top's sign-off, since setup slack, hold slack and cell area had left the
record's 2% bands. Sign-offs of the top's ``slack`` check (1,476 s) and
``placement`` check (153 s) alone with ``--record`` renewed those three
figures (commit ``f182266``).

The top's whole sign-off with the release bars then ran from a clone of
``f182266`` at 14 threads. The clone rebuilt the layouts before it (the same
final DEFs), which wrote a new slice GDS. The run passed 28 checks and failed
two::

    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s

``levels`` found that no sign-off of the slice had judged the rebuilt slice
GDS, and with the slice unjudged the top's power left the slices out
(15.85 mW against the recorded 272.43 mW). The slice's sign-off was run
again on the rebuilt layout, and the top's after it.

On the rebuilt layout the slice's whole sign-off gave SIGNOFF PASS (29
checks, 886 s at 14 threads), and the top's whole sign-off after it::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xwb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It took 5,089 s. The top's power was 271.16 mW against the recorded 272.43
mW, and its IR drop 1.46% against 2%. ``make ir-drop`` then passed on the
same layouts with the workload activity of the first run (functional VDD
2.13% summed, top 1.84%), and ``make handoff`` passed from the same clone
(73 files, manifest naming ``f182266``). These steps passed at two commits,
``fc6508d`` and ``f182266``, which differ in the record and the documents,
not in one ``make signoff``.

Count of the transfer not taken
-------------------------------

The interface first gave the data phase of a transfer not taken while
``hresetn`` is low as ending 3 ``hclk`` cycles after its address phase. The
block drops the hold at the second edge after the address phase and
``hreadyout`` follows a cycle later, so the data phase has three wait states
and ends at the fourth edge. A run of the unit bench with two added prints
around its ``KEY_CMD`` write four edges into the reset (not committed)
showed::

    PROBE address edge 36
    PROBE done edge 40 waits 3
    BENCH PASS

The interface now gives 4 cycles, and states that a transfer in the first
cycle after the rise completes 4 cycles after its address phase, not after
the rise (commit ``05b8e66``, documents only).

The unit bench had checked only that this transfer ends with OKAY before
``hresetn`` rises. It now checks that it ends 4 cycles after its address
phase. ``make bench-unit-mutants`` runs it on a copy of the block that keeps
the hold a cycle longer (``late_hold_drop``):

=====================  ==========================  ==========================
RTL                    bench before                bench now
=====================  ==========================  ==========================
register block         BENCH PASS                  BENCH PASS
hold a cycle longer    BENCH PASS                  BENCH FAIL, completes at
                                                   edge 41, expected 40
=====================  ==========================  ==========================
