source [file dirname [info script]]/setup.tcl
source $flow_dir/common/stage.tcl

read_liberty $slice_lib
open_stage 1_scan
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# no crosstalk buffering, as in the slice
skip_crosstalk_repair

# Repair goes on past the ends that it cannot close (the chain ports in functional mode), so
# that the bus to the far slices is still closed.
close_reachable_ends

check_endpoints
check_macros
check_supplies

# global placement
global_placement -timing_driven -density $place_density -skip_initial_place
save_stage 2_global

# port buffers, those of the channel ports in the band beneath the slices
buffer_ports -inputs -outputs

# repair and legalize
estimate_parasitics -placement
repair_tie_fanout -separation 2 [join $tie_low /]
repair_tie_fanout -separation 2 [join $tie_high /]
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -group_path_count 3
report_checks -path_delay min -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_cell_usage
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 2_place
