Admission lockout of the outer slices
=====================================

Runs of 2026-12-27 of the design-level bench in Verilator on the RTL of
``3453fb2``, with the slice port checker's new ``header_admitted`` assertion.

Finding
-------

The top ignores a slice's ``admit_ok`` for ``ADMIT_LOCKOUT`` cycles after it
sends that slice a header, and counted the round trip with one register in
the slice. The slice has two: the header sets the slot's state in the cycle
after it arrives, and ``admit_ok`` shows the new state one cycle later. For
the outer slices (0 to 2 and 5 to 7), whose headers and ``admit_ok`` pass the
trunk as well as the branch, the round trip is:

=====  ======================================================================
cycle  outer slice
=====  ======================================================================
0      header taken by the dispatch logic
1      dispatch register, bus valid
2      trunk
3      slice port
4      slot state
5      slice's ``admit_ok`` register
6, 7   branch capture, trunk
8      return register, seen by the dispatch logic
=====  ======================================================================

The lockout of 6 let the top trust ``admit_ok`` from cycle 7, when it still
showed the slice before the header. The inner slices 3 and 4 see a fresh
value in cycle 6 and were not affected.

Failing case
------------

A directed run held channel 7's ready low and sent pairs of a five-beat LBA
and a good LBA for the same channel. The short LBA is dropped early, so the
next header is probed and taken in cycle 7. Once the short LBA took the last
FREE slot of the slice's admissible pair, the good header followed it seven
cycles later at the slice port, and the checker fired::

    %Error: xwb_slice_check.sv:90: Assertion failed in xwb_tb.dut.g_check[7].u_slice_check.header_admitted:
    slice port: header without admit_ok since the previous header

With the error limit raised, the first such header still found a FREE slot in
the pair that held the active frame. Once all four slots were taken, the next
three good headers found none, and the slice dropped them with their beats,
without a mark or a count::

    BENCH ERROR ... channel 7 lba 661c00000e (history '') not delivered
    BENCH ERROR ... channel 7 lba 8401000010 (history '') not delivered
    BENCH ERROR ... channel 7 lba d91e000012 (history '') not delivered

Slice 0 with six-beat LBAs lost LBAs the same way. Slice 3, an inner slice,
waited until the short LBA's slot was free, and none of the twelve bench runs
sends this sequence.

Fix
---

``SLICE_ADMIT_STAGES`` is 2 in ``rtl/xwb_top.sv``, which makes
``ADMIT_LOCKOUT`` 7. The lockout applies only between headers to the same
slice, and the LBA behind such a header waits at most one cycle more. The
slice's own window counts with a lockout of 12 and still covers the top's.
With the fix the directed run passed, with the good headers 14 and 15 cycles
behind the short ones at slices 7 and 0, and the workload's figures stayed at
7,793 cycles and 4.8002 GB/s a slice. The synthesized top changed and the
slice's netlist did not.

The directed sequence now ends the ``backpressure`` run, at the ports only:
with the channel held, three LBAs fill the slice, the third round's short LBA
takes the last FREE slot, and a fourth round must still wait at the ingress
400 cycles later. On the RTL with the fix all twelve runs pass (workload 7,793
cycles, 4.8002 GB/s a slice); ``backpressure`` takes 6.5 s in place of 4.3 s.
``make bench-admission-bad`` builds the bench with the old value and fails on
it::

    bench-admission-bad: pass, short lba into the last slot: channel 0 lba f114000028 (history '') not delivered
    bench-admission-bad: also xwb_tb.dut.g_check[7].u_slice_check.header_admitted: slice port: header without admit_ok since the previous header
