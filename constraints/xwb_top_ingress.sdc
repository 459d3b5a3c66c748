set outside [at_mean_arrival $core_clock]
set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast s_axis_tdest* s_axis_tuser*}]
if {$mode eq "func"} {
  set_input_delay {*}$outside -max 375 $ingress_inputs
  set_input_delay {*}$outside -min 0 $ingress_inputs
  set_output_delay {*}$outside -max 375 [get_ports s_axis_tready]
  set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]
} else {
  set_input_delay {*}$outside -max $tester_offset $ingress_inputs
  set_input_delay {*}$outside -min $tester_offset $ingress_inputs
  set_output_delay {*}$outside -max $tester_offset [get_ports s_axis_tready]
  set_output_delay {*}$outside -min $tester_offset [get_ports s_axis_tready]
}
