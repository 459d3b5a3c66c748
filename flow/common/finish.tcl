source $flow_dir/common/stage.tcl

set ::clock_tree_built 1
open_stage $::env(FINISH_FROM) {slow fast}
set_propagated_clock [all_clocks]

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# wiring
set markers [mend_route_markers]
set faults [count_wiring_faults]
if {$markers > 0 || $faults > 0} {
  fail_stage "$markers router violations and $faults wiring faults"
}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $block_dir/final.odb
write_def $block_dir/final.def
write_verilog -remove_cells $physical_cells $block_dir/final.v
if {$hardened} {
  write_abstract_lef -bloat_occupied_layers $block_dir/$design.lef
}

# routed timing
extract_timing_parasitics
report_corners
report_design_area
report_shares
report_check_types -max_slew -max_capacitance -max_fanout -violators
