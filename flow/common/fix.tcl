source $flow_dir/common/stage.tcl

set ::clock_tree_built 1
open_stage $fix_from {slow fast}
set_propagated_clock [all_clocks]
if {[info exists test_modes]} {
  add_test_modes
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_signoff_parts -noise_cures 0
extract_parasitics -for_timing

# last misses, found by query
# Each end whose functional setup at the slow corner is below the aim gets the cells of its
# worst path changed to the faster threshold of the same footprint, the slowest stage first,
# until it meets the aim. A change that takes hold in any mode and corner below its aim, or
# makes the worst setup of any scene worse, is taken back. Cells keep their place and pins, so
# the routing stands as it is.
set hold_scenes {}
foreach scene [sta::scenes] {
  lappend hold_scenes [sta::get_name $scene]
}

proc worst_hold {} {
  set worst 1e9
  foreach scene $::hold_scenes {
    set worst [expr {min($worst, [worst_slack -min -scene $scene])}]
  }
  return $worst
}

proc faster_master {name} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  return ""
}

proc path_stages {end} {
  set stages {}
  set previous 0.0
  set points [get_property $end points]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set inst [get_cells -of_objects $pin]
      lappend stages [list $inst [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $stages]
}

set hold_floor [expr {min($eco_hold_aim, [worst_hold])}]
set changed {}
set kept 0
set refused 0
for {set round 0} {$round < $eco_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes slow -slack_max $eco_setup_aim \
    -group_path_count $eco_path_count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  set progress 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack >= $eco_setup_aim} {
      continue
    }
    foreach stage [path_stages $end] {
      lassign $stage inst delay
      set cell_name [get_full_name $inst]
      if {[dict exists $changed $cell_name] || [get_property $inst is_hierarchical]} {
        continue
      }
      set master [get_property $inst ref_name]
      set faster [faster_master $master]
      if {$faster eq "" || [llength [get_lib_cells -quiet */$faster]] == 0} {
        continue
      }
      set setup_before [worst_slack -max -scene slow]
      replace_cell $inst $faster
      if {[worst_hold] < $hold_floor || [worst_slack -max -scene slow] < $setup_before - 0.05} {
        replace_cell $inst $master
        incr refused
        continue
      }
      dict set changed $cell_name [list $master $faster]
      incr kept
      incr progress
      break
    }
  }
  puts [format "eco: round %d, %d ends below %.1f ps, %d cells changed so far, worst setup %.1f ps, worst hold %.1f ps" \
    $round [llength $ends] $eco_setup_aim $kept [worst_slack -max -scene slow] [worst_hold]]
  if {$progress == 0} {
    break
  }
}
dict for {cell_name masters} $changed {
  puts "eco: $cell_name [lindex $masters 0] to [lindex $masters 1]"
}
puts [format "eco: %d cells changed, %d changes taken back" $kept $refused]
set left [llength [find_timing_paths -path_delay max -scenes slow -slack_max $eco_setup_aim -group_path_count 1000 -endpoint_path_count 1]]
puts [format "eco: %d ends stay below the setup aim of %.1f ps, worst hold %.1f ps against an aim of %.1f ps" \
  $left $eco_setup_aim [worst_hold] $eco_hold_aim]

report_corners
report_shares

save_stage $fix_stage
