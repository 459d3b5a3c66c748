source [file dirname [info script]]/setup.tcl
source $flow_dir/common/stage.tcl

# Timing repair here also buffers nets against crosstalk, which no limit asks for and which
# multiplies buffers. It is turned off.
proc prepare_placement {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer
  skip_crosstalk_repair
}

if {$::env(PLACE_STEP) eq "global"} {
  open_stage 1_scan
  prepare_placement

  # what CI holds the floorplan to
  check_endpoints
  check_macros
  check_supplies

  global_placement -timing_driven -density $place_density -skip_initial_place
  save_stage 2_global
  write_verilog $block_dir/2_global.v
  exit 0
}

open_stage 2_global
prepare_placement

# port buffers
# Sign-off wants a buffer between every switching port and the logic, so that the top sees
# one pin of known drive and load.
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
improve_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -group_path_count 5
report_checks -path_delay min -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_cell_usage
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 2_place
write_verilog $block_dir/2_place.v
