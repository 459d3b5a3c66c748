source $flow_dir/common/stage.tcl

# port budgets follow the built tree
set ::clock_tree_built 1

if {$::env(ROUTE_STEP) eq "global"} {
  open_stage 3_cts {slow fast}
  set_propagated_clock [all_clocks]
  if {[info exists test_modes] && "groute" in $test_mode_stages} {
    add_test_modes
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
  skip_crosstalk_repair

  global_route -congestion_report_file $block_dir/4_congestion.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # repair on global routes
  global_route -start_incremental

  # Nets that case analysis holds still in the functional mode switch in the scan modes, where
  # their slew counts too.
  set held [get_ports $scan_held_ports]
  unset_case_analysis $held
  repair_design
  set_case_analysis 0 $held
  repair_timing -setup -skip_last_gasp
  repair_hold_timing $hold_margin $hold_buffer_percent $hold_missed_ends_only
  detailed_placement
  global_route -end_incremental -congestion_report_file $block_dir/4_congestion.rpt
  check_placement -verbose

  estimate_parasitics -global_routing
  report_corners
  report_design_area
  report_shares
  report_cell_usage
  report_check_types -max_slew -max_capacitance -max_fanout -violators

  save_stage 4_groute
  exit 0
}

open_stage 4_groute {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

detailed_route -output_drc $block_dir/5_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set markers [mend_route_markers]
if {$markers > 0} {
  fail_stage "$markers router violations are left"
}

save_stage 5_route
