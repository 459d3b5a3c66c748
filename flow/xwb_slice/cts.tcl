source [file dirname [info script]]/setup.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/clock.tcl

open_stage 2_place {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
skip_crosstalk_repair

# clock tree
build_clock_tree $clock_skew $clock_slew $clock_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# memories ahead of their registers
# The SRAMs need 50 ps of hold on every input. Clocked a buffer's delay ahead of the registers
# that launch into them they need fewer delay cells, and they stay within the spread that the
# port budgets allow around the registers' mean arrival.
foreach inst [memory_instances] {
  advance_leaf_buffer [$inst findITerm clk]
}
estimate_parasitics -placement
set mean [mean_register_arrival]
foreach inst [memory_instances] {
  puts [format "clock: %s at %.1f ps, %.1f ps ahead of the registers' mean" [$inst getName] \
    [pin_arrival [$inst findITerm clk]] [expr {$mean - [pin_arrival [$inst findITerm clk]]}]]
}

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
adjust_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
repair_design
repair_timing -setup -skip_last_gasp
repair_hold_timing $hold_margin $hold_buffer_percent $hold_missed_ends_only
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corners
report_design_area
report_cell_usage
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_cts
