for {set channel 0} {$channel < 8} {incr channel} {
  set outside [at_mean_arrival [lindex $group_clock [expr {$channel / 2}]]]
  set channel_outputs [get_ports "ch${channel}_valid ch${channel}_data* ch${channel}_first ch${channel}_last ch${channel}_abort ch${channel}_lba*"]
  if {$mode eq "func"} {
    set_output_delay {*}$outside -max 335 $channel_outputs
    set_output_delay {*}$outside -min 0 $channel_outputs
    set_input_delay {*}$outside -max 375 [get_ports ch${channel}_ready]
    set_input_delay {*}$outside -min 0 [get_ports ch${channel}_ready]
  } else {
    set_output_delay {*}$outside -max $tester_offset $channel_outputs
    set_output_delay {*}$outside -min $tester_offset $channel_outputs
    set_input_delay {*}$outside -max $tester_offset [get_ports ch${channel}_ready]
    set_input_delay {*}$outside -min $tester_offset [get_ports ch${channel}_ready]
  }
}
