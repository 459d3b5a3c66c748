set mode shift
set here [file dirname [info script]]
source $here/xwb_top_clocks.sdc

# the scan phases pass the muxes
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free, so that its budget in xwb_top_test.sdc times the path to its only load,
# the west-end register on scan_ph3. The scan enables of the groups come from registers behind it.

# the core and bus clocks are stopped in scan modes, and the muxes do not pass them
set_case_analysis 0 [get_ports {clk_core hclk}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 150 [all_outputs]

source /opt/signoff/sdc.tcl
source $here/xwb_top_resets.sdc
source $here/xwb_top_ingress.sdc
source $here/xwb_top_channels.sdc
source $here/xwb_top_ahb.sdc
source $here/xwb_top_test.sdc
