proc read_extraction_rules {file} {
  set_extraction_rules_file $file
}

# no buffers against crosstalk in timing repair
proc skip_crosstalk_repair {} {
  set_signoff_parts -noise_cures 0
}

# setup repair goes on past a missed clock and closes the ends within reach
proc close_reachable_ends {} {
  set_opt_config -close_reachable 1
}

proc build_clock_tree {skew sink_slew buffers} {
  clock_tree_synthesis -max_skew $skew -max_sink_slew $sink_slew -buf_list $buffers
}

# latency and skew of the clocks at one corner
proc report_clock_corner {corner} {
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1
  report_clock_skew -hold -corner $corner -digits 1
}

# with missed_only, ends that meet the hold margin get no padding
proc repair_hold_timing {margin buffer_percent missed_only} {
  set options [list -hold -hold_margin $margin -max_buffer_percent $buffer_percent]
  if {$missed_only} {
    lappend options -hold_missed_only
  }
  repair_timing {*}$options
}

# repair on extracted wires, routed again round by round
proc repair_routed_layout {setup_margin hold_margin buffer_percent missed_only} {
  set hold_options [list -max_buffer_percent $buffer_percent]
  if {$missed_only} {
    lappend hold_options -hold_missed_only
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args $hold_options
}

proc extract_timing_parasitics {} {
  extract_parasitics -for_timing
}

# router markers left after mending
proc mend_route_markers {} {
  return [finish_route]
}

# opens, dead ends and rings of the wiring
proc count_wiring_faults {} {
  return [check_wiring]
}
