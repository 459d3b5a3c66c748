# scan chains
if {$mode eq "func"} {
  set scan_budget 300
} else {
  set scan_budget 1600
}
for {set group 0} {$group < 4} {incr group} {
  set outside [at_mean_arrival [lindex $group_clock $group]]
  set chain_inputs {}
  set chain_outputs {}
  for {set chain 0} {$chain < 4} {incr chain} {
    lappend chain_inputs "scan_in\[[expr {4 * $group + $chain}]\]"
    lappend chain_outputs "scan_out\[[expr {4 * $group + $chain}]\]"
  }
  set_input_delay {*}$outside -max $scan_budget [get_ports $chain_inputs]
  set_input_delay {*}$outside -min 0 [get_ports $chain_inputs]
  set_output_delay {*}$outside -max $scan_budget [get_ports $chain_outputs]
  set_output_delay {*}$outside -min 0 [get_ports $chain_outputs]
}

if {$mode eq "func"} {
  # scan_mode holds every scan flop's SE at 0, so the slices' chain inputs capture nothing. The
  # timer still times them, since the slice's view and the kit's scan flops check SI whatever SE is.
  # The assertion functional_scan_off in xwb_scan_enable holds every group's enable low in each bench run.
  # The cut names the pins with -through, because they end the paths only where the slices are
  # hard macros and are hierarchical pins when the slices are linked as netlists. It ends at the
  # capture clock so that the scan flops behind the pins are not left as unconstrained endpoints.
  set_false_path -through [get_pins u_slice*/scan_in*] -to [get_clocks clk_core]

  # the tester reads the chain outputs only in the scan modes
  set_false_path -to [get_ports scan_out*]
}

# scan enable
if {$mode ne "func"} {
  set outside [at_mean_arrival scan_ph3]
  set_input_delay {*}$outside -max 1600 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# phase reset, which the tester changes on the falling edge of scan_clk
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 500 [get_ports scan_ph_reset]
set_input_delay {*}$outside -min 0 [get_ports scan_ph_reset]
