set mode func
set here [file dirname [info script]]
source $here/xwb_top_clocks.sdc

# functional clocks pass the muxes. The retimed group scan enables are ANDed with scan_mode,
# so this also holds the SE pin of every scan flop and the test enable of every clock gate at 0
set_case_analysis 0 [get_ports scan_mode]

# scan_en is low in functional mode
set_case_analysis 0 [get_ports scan_en]

# With scan_mode at 0 each clock mux passes clk_core or hclk alone: the timer's search already
# disables the phase input's arc by case analysis (report_disabled_edges lists it as constant).
# The timer's clock network, which check_setup's test for register clock pins with several
# clocks and all_registers -clock read, still walks that arc, and counted the phases at 6,180 of
# the top's register clock pins, and at 65,036 with the slices linked as netlists. Naming the arc
# that case analysis disables tells the clock network so; no path's timing changes.
set_disable_timing -from A1 -to Y [get_cells {u_group_clock_mux*.u_cell u_top_clock_mux*.u_cell u_middle_clock_mux.u_cell u_hclk_mux.u_cell}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 150 [all_outputs]

source /opt/signoff/sdc.tcl
source $here/xwb_top_resets.sdc
source $here/xwb_top_ingress.sdc
source $here/xwb_top_channels.sdc
source $here/xwb_top_ahb.sdc
source $here/xwb_top_test.sdc
