Channel ports traced through two buffers
========================================

The floorplan check holds each of the top's 616 channel ports (77 a slice)
straight beneath the slice pin that it serves. On the final top layout of the
reference sign-off (``top_route_12`` with its ECO stage) the check passed while
it traced only 615 of them::

    ok   615 channel ports straight beneath their slice pins

Cause
-----

The check followed a slice pin through one buffer and looked for the port on
the far net. Hold repair in the ECO stage put a second buffer on one input::

    ch0_ready -> input8277 (BUFx3, port buffer) -> hold26011 (BUFx2) -> u_slice0/ch_ready

``hold26011`` stands in the port band at x = 148.77 um, next to the port
buffer, and ``ch0_ready`` is at x = 148.908 um beneath the slice pin. The layout
is legal, so the check was at fault. A port it could not trace was only left
out of the count, so a count of 615 still passed.

Fix
---

``scripts/check_floorplan.tcl`` now follows a slice pin through any chain of
buffers (``BUF`` and ``HB`` cells) away from the slice, in the signal's
direction for outputs and against it for inputs. Each slice pin must reach
exactly one port, each ``ch<N>_*`` port of the top must be reached from a slice
pin, and the count must equal both, or the check fails.

============================  ================  ===============
layout                        before            after
============================  ================  ===============
final top                     pass, 615 ports   pass, 616 of 616
placed top (``2_place``)      pass, 616 ports   pass, 616 of 616
final top, ``input8277`` INV  pass, 615 ports   FAIL, 615 of 616
============================  ================  ===============

``make check-floorplan-top-bad`` makes the first buffer behind ``ch0_ready``
an inverter of the same size in a copy of the layout, which the check must
fail for that pin and that port::

    FAIL u_slice0/ch_ready reaches 0 ports through its buffers, not one
    FAIL port ch0_ready is reached from no slice pin
    FAIL 615 of 616 channel ports traced to a slice pin straight above (1 pins untraced)

The slice's bad floorplan in ``tests/cases`` still fails on every planted
fault. The check does not judge where the buffers between port and slice stand.
