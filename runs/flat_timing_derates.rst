Flat timing with the slice's SRAM derate
========================================

Runs of 2026-12-27: ``make flat-timing`` on copies of the layouts of the
closing run of release 1.0 (``11868f6``), with the constraints of ``2844afc``.

The flat sessions read the top's SDC alone, so the SRAMs inside the slices
took the top's 5% derate, where the slice's own constraints give an instance
with only a typical view 10%. The derates now stand in one file,
``constraints/xwb_derates.sdc``, which the clock constraints of both levels
source and the flat sessions therefore read too. The SRAM lines apply only
where the SRAMs' Liberty is loaded: the slice's own sessions and flat timing.
The top's own sessions see the slices as blocks and skip them, as before.
A session on the SRAM views wrote back::

    set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
    set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
    set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
    set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]

and a session without them only the 5% lines. The slice's layout rebuilt on
the new file equal to 1.0's.

=======  ======  =====================  =====================
mode     corner  before, setup / hold   after, setup / hold
=======  ======  =====================  =====================
func     slow    +9 / +29               +9 / +29
func     fast    +204 / +7              +204 / +7
shift    slow    +25 / +23              +25 / +23
shift    fast    +297 / +7              +297 / +7
capture  slow    +25 / +23              +25 / +23
capture  fast    +297 / +7              +297 / +7
=======  ======  =====================  =====================

(ps; worst slack; ``check_setup`` clean in every session.) No worst path of
any session runs through an SRAM, so the doubled derate moved none of them.
The worst functional setup at the slow corner stays ``s_axis_tvalid`` into
``u_ingress_queue.count[1]`` (+9 ps). Flat timing of the 1.0.1 layouts, with
this file, is in the README.
