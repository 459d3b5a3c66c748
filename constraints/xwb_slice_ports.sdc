set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# outputs are held to 150 ps, half the kit's limit, since each one crosses to a register or
# a pin of the top and its slew goes into the timing view
set_max_transition 150 [all_outputs]

# stat_abort leaves at the south edge, beneath which the top has no rows, and runs about
# 170 um up a channel to its branch register (17 fF at placement)
set_load 20 [get_ports stat_abort]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# branch registers of the top
set branch_inputs [get_ports {rst_n in_*}]
set_input_delay {*}$outside -max 300 $branch_inputs
set_input_delay {*}$outside -min 0 $branch_inputs
set branch_outputs [get_ports {admit_ok stat_abort}]
set_output_delay {*}$outside -max 300 $branch_outputs
set_output_delay {*}$outside -min 0 $branch_outputs

# channel port, which the top passes straight to its pins beneath the slice. The budgets are
# the top's own (375 ps in, 335 ps out) with about 45 ps for its port buffer and wire. At 1200
# the outputs leave the top 120 ps more; the shorter period of 1400 takes 60 ps of that.
set channel_output_budget [dict get {1200 500 1400 440} $grade]
set_input_delay {*}$outside -max 420 [get_ports ch_ready]
set_input_delay {*}$outside -min 0 [get_ports ch_ready]
set channel_outputs [get_ports {ch_valid ch_data* ch_first ch_last ch_abort ch_lba*}]
set_output_delay {*}$outside -max $channel_output_budget $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# scan chains
if {$mode eq "func"} {
  set scan_budget 300
} else {
  set scan_budget 1600
}
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
