Hand-off set from the signed-off layouts
========================================

``make handoff`` was run on copies of the layouts of the last top sign-off
(the 608-row slice and the top finished from its ECO stage), with the hand-off
and its work folder under ``build/`` and the IR results of ``make ir-drop`` on
the same two DEF files::

    make handoff PNR_BUILD=<folder> HANDOFF_DIR=build/h_handoff/out \
      HANDOFF_WORK=build/h_handoff/work FLAT_BUILD=build/h_handoff/timing \
      IR_BUILD=<ir-drop folder> THREADS=4

A run from nothing took about 16 minutes on four threads, most of it in the
three flat sessions of the model check (about 3 minutes each in sta) and the
six SDC sessions. The set holds 67 files (621 MB). The last run ended::

    model-check slow: pass, 1053 ports within 5 ps
    model-check typical: pass, 1053 ports within 5 ps
    model-check fast: pass, 1053 ports within 5 ps
    handoff: 67 files in build/h_handoff/out, each from this run, listed in MANIFEST.txt
    handoff: pass, build/h_handoff/out holds the views of .../xwb_slice and .../xwb_top

Timing models against flat timing
---------------------------------

The model's arcs hold the clock tree's latency, and its clock pins the clock
tree paths, which OpenSTA takes off the arcs where the clock is ideal (about
600 ps at SS). The check therefore times the model with propagated clocks.

The first models of the top were pessimistic by up to 32 ps, and by more than
5 ps at 1,044 of the 1,053 ports, in setup and in hold. The router's timer takes the inputs of a gate that
carry one signal as switching together, and the top's clock muxes of that
layout carried ``clk_core`` on two inputs. OpenSTA takes such inputs one by
one, so the clock latency in the model's arcs was not the one that flat timing
finds. The sessions that write views now set the router's timer to OpenSTA's
way (``tools/views.tcl``).

A view constraint file without the stop of the scan phases at the mux outputs
gave models that took 150 ps more hold than flat timing at ``ch2_ready`` to
``ch7_ready`` and at the chain inputs of groups 1 to 3, at every corner. These
muxes keep a consensus term that passes the phases whatever ``scan_mode``
holds, so the stop stays in ``constraints/xwb_top_views.sdc``.

OpenROAD's own ``write_timing_model`` on the same flat top wrote a cell with
pins and no timing arcs. The comparison failed it at every port as not timed
in the model.

Largest difference in slack, model less flat, in ps at SS (``slow``):

=====================  =====  ===================  ===================
ports                  count  first models         final models
=====================  =====  ===================  ===================
inputs, ``clk_core``   332    setup -14.1, hold    setup +0.8, hold +1.8
                              -32.2
inputs, ``hclk``       60     setup -13.3, hold    setup -1.0, hold +0.9
                              -20.9
``scan_ph_reset``      1      setup 0.0, hold      setup 0.0, hold -0.1
                              -0.1
outputs, ``clk_core``  625    setup -13.5, hold    setup -2.8, hold +1.6
                              -20.5
outputs, ``hclk``      35     setup -7.9, hold     setup +0.5, hold +0.4
                              -9.5
ports over 5 ps               1044                 0
=====================  =====  ===================  ===================

Final models at each corner, largest difference in ps and its port:

=======  =====================  ===============================  ===============================
corner   ports                  setup                            hold
=======  =====================  ===============================  ===============================
SS       inputs, ``clk_core``   +0.76 (``ch6_ready``)            +1.77 (``scan_in[13]``)
SS       inputs, ``hclk``       -0.96 (``hsize[2]``)             +0.85 (``hwdata[24]``)
SS       outputs, ``clk_core``  -2.79 (``scan_out[12]``)         +1.58 (``ch6_lba[10]``)
SS       outputs, ``hclk``      +0.50 (``hrdata[9]``)            +0.43 (``hrdata[31]``)
TT       inputs, ``clk_core``   +0.48 (``ch6_ready``)            +1.34 (``scan_in[12]``)
TT       inputs, ``hclk``       -0.49 (``hsize[2]``)             +0.52 (``hresetn``)
TT       outputs, ``clk_core``  -1.50 (``scan_out[11]``)         +1.03 (``ch6_lba[10]``)
TT       outputs, ``hclk``      -0.98 (``hrdata[1]``)            +0.46 (``hrdata[4]``)
FF       inputs, ``clk_core``   +0.39 (``scan_in[2]``)           +0.57 (``scan_in[12]``)
FF       inputs, ``hclk``       -0.43 (``hsize[2]``)             +0.28 (``hresetn``)
FF       outputs, ``clk_core``  -1.22 (``scan_out[10]``)         -1.01 (``scan_out[2]``)
FF       outputs, ``hclk``      -0.51 (``hrdata[1]``)            +0.34 (``hrdata[22]``)
=======  =====================  ===============================  ===============================

``scan_ph_reset`` stayed within 0.1 ps at every corner. The eight AHB inputs
that nothing reads (``hburst``, ``hprot``, ``htrans[0]``) are untimed in both.
The tables by port group are in ``model_check/`` of the set.

Checks seen to fail
-------------------

``make model-check-bad`` and ``make handoff-bad`` (with the top's ``7_eco``
database as the other database) ended::

    model-check fast-against-slow: FAIL, 2086 faults over a limit of 5 ps
    model-check: FAIL, .../bad/cut.txt line 301: cannot read 'ch0_data[3] output clk_co'
    model-check-bad: pass, the comparison failed a model of another corner and a cut table
    stale: handoff: FAIL, xwb_top.lef is stale: it was made from .../xwb_top/7_eco.odb (sha256 c478b1f8c5f9), and the run's .../xwb_top/final.odb is faaf6f2e41ba
    missing: handoff: FAIL, xwb_slice_typical.lib is missing or empty
    unmerged: handoff: FAIL, xwb_top.gds has no cell xwb_top
    stale_ir: handoff: FAIL, ir/xwb_top comes from build/h_handoff/out_bad/stale_ir/xwb_top.def, which is not .../xwb_top/final.def
    cut: stamp_view: FAIL, timeout 900 sta ... stopped with status 1, see .../sdc_xwb_slice_func.log
    chains: chain_map: error: chain 0: the flops of xwb_top are not in the order of .../xwb_slice/scan_chains.txt
    handoff-bad: pass, the hand-off failed a view of another database, a missing view, a top GDS without slices, IR drop of another layout, cut parasitics and chains out of stitch order

Other results
-------------

The chain map of the top holds 16 chains, 5,216 to 5,219 flops in group 0
and 3,676 to 3,678 in groups 1 to 3, and its parities agree with those of the
scan bench's trace. Each level's part of every chain is in the order that the
flow stitched. The top's abstract read back into OpenROAD as a 1,304.802 x
218.160 um block with 1,060 pins, VDD and VSS each on 26 M9 straps, 19 and 20
M8 straps and 52 bump points.

Not checked: the LVS netlists were not run through LVS, the abstract was not
placed in a chip, and IR drop has no results for the capture mode. The set
was not made from the current layouts, whose clock muxes are single cells.

Hand-off set of the closing run
===============================

The closing run (``make signoff`` from a clean checkout of ``11868f6``) ended
with ``make handoff`` on its own layouts, in 768 s on ten threads::

    model-check slow: pass, 1053 ports within 5 ps
    model-check typical: pass, 1053 ports within 5 ps
    model-check fast: pass, 1053 ports within 5 ps
    handoff: 71 files in build/handoff, each from this run, listed in MANIFEST.txt
    handoff: pass, build/handoff holds the views of build/pnr/xwb_slice and build/pnr/xwb_top

The set takes 915 MB. Its manifest names the commit as
``11868f67bc3449f77002d1a9dd699c253ee3e378-dirty``: the run's own sign-off
with ``--record`` had rewritten ``runs/signoff.csv`` in that checkout before
the hand-off step, and no other file differed. The chain maps give the slice
four chains of 1,838 to 1,839 flops and the top 16 chains, the longest
5,219 flops (chain 3, group 0).
