set outside [at_mean_arrival $ahb_clock]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
if {$mode eq "func"} {
  set_input_delay {*}$outside -max 550 $ahb_inputs
  set_input_delay {*}$outside -min 0 $ahb_inputs
  set_output_delay {*}$outside -max 500 $ahb_outputs
  set_output_delay {*}$outside -min 0 $ahb_outputs
} else {
  set_input_delay {*}$outside -max $tester_offset $ahb_inputs
  set_input_delay {*}$outside -min $tester_offset $ahb_inputs
  set_output_delay {*}$outside -max $tester_offset $ahb_outputs
  set_output_delay {*}$outside -min $tester_offset $ahb_outputs
}

if {$mode eq "func"} {
  # hclk is asynchronous to clk_core. Every path between them enters a synchronizer or a
  # register that a synchronized request loads, so it is bounded to one core period
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]

  # no hold check between the asynchronous clocks
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
}
