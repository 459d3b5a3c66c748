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
``hresetn`` is low (not taken, OKAY after 3 cycles, no effect).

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
