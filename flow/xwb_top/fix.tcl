source [file dirname [info script]]/setup.tcl
source $flow_dir/common/stage.tcl

set ::clock_tree_built 1
open_stage 6_eco {slow fast}
set_propagated_clock [all_clocks]
add_test_modes
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_signoff_parts -noise_cures 0

# last misses, each by a named cell
# Sign-off missed functional setup at SS by 0.4 ps at two ingress entries of s_axis_tdata[152],
# whose input passes four hold buffers that the scan modes' hold asks for. The third of them
# takes a stronger size, 6 ps faster at SS and 2 ps at FF, which the router's view shows to
# keep hold in every mode.
set eco_cells {hold21629 BUFx5_ASAP7_75t_R}

global_route -start_incremental
foreach {name master} $eco_cells {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    fail_stage "the ECO names $name, which the routed design does not hold"
  }
  puts "eco: $name [get_property $cell ref_name] to $master"
  replace_cell $cell $master
}
detailed_placement
check_placement -verbose
global_route -end_incremental

# the changed nets routed again
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set markers [finish_route]
if {$markers > 0} {
  fail_stage "$markers router violations are left"
}

extract_parasitics -for_timing
report_corners
report_shares

save_stage 7_eco
