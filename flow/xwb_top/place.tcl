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

# scan enable registers
# Each group's enable register, the gate with scan_mode behind it and the buffers that the placer
# put on its net are placed amid the group's own loads, each buffer at the middle of its own
# loads. The placer leaves the register beside the phase generator, since its only load is the
# gate, and the groups at the strip's ends then lost their shift margin on the wire.
proc place_amid_loads {inst} {
  set x 0
  set y 0
  set count 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        place_amid_loads $load
        lassign [$load getLocation] load_x load_y
      } else {
        lassign [$iterm getAvgXY] -> load_x load_y
      }
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr count
    }
  }
  if {$count == 0} {
    fail_stage "[$inst getName] has no load"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
foreach register [$block getInsts] {
  if {![string match $scan_group_registers [$register getName]]} {
    continue
  }
  set gates {}
  foreach iterm [[[$register findITerm QN] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend gates [$iterm getInst]
    }
  }
  if {[llength $gates] != 1} {
    fail_stage "[$register getName] drives [llength $gates] gates, not one"
  }
  set gate [lindex $gates 0]
  place_amid_loads $gate
  $register setLocation {*}[$gate getLocation]
  $register setPlacementStatus PLACED
  puts [format "place: %s and %s at (%.1f, %.1f)" [$register getName] [$gate getName] \
    {*}[lmap value [$gate getLocation] {expr {$value / 1000.0}}]]
}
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
