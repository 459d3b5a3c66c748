source $flow_dir/common/stage.tcl

set ::clock_tree_built 1
open_stage 5_route {slow fast}
set_propagated_clock [all_clocks]
if {[info exists test_modes] && "eco" in $test_mode_stages} {
  add_test_modes
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
skip_crosstalk_repair

# repair on extracted wires, routed again round by round
set routed_margin [expr {[info exists routed_hold_margin] ? $routed_hold_margin : $hold_margin}]
repair_routed_layout $eco_setup_margin $routed_margin $hold_buffer_percent $hold_missed_ends_only
set markers [mend_route_markers]
if {$markers > 0} {
  fail_stage "$markers router violations are left"
}

extract_timing_parasitics
report_corners
report_shares
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 6_eco
