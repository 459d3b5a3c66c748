source $flow_dir/common/stage.tcl

set ::clock_tree_built 1
open_stage $fix_from {slow fast}
set_propagated_clock [all_clocks]
if {[info exists test_modes]} {
  add_test_modes
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
skip_crosstalk_repair
extract_timing_parasitics
# Where the level gives parasitics from sign-off's extractor, they take the place of the
# router's for every net that they hold, and the hold pass below works on them.
set fix_parasitics [expr {[info exists ::env(FIX_SPEF)] ? $::env(FIX_SPEF) : ""}]
if {$fix_parasitics ne ""} {
  read_spef $fix_parasitics
}

# port budgets on the routed tree
# The constraints pick each port budget's reference register, the one nearest the mean clock
# arrival, when they are read, which was on the estimated wires. Read again on the extracted
# ones, they pick sign-off's register, and the ingress ports' hold read as at sign-off (in_tail at
# FF -32.5 ps here against -32.1 there, where the first reading gave -46.5). The parasitics are read
# again after them, since set_load would otherwise stand unannotated.
if {$fix_parasitics ne "" && [info exists fix_port_reference] && $fix_port_reference} {
  foreach mode [list func {*}[expr {[info exists test_modes] ? $test_modes : {}}]] {
    if {[info exists test_modes]} {
      set_mode $mode
    }
    read_constraints [expr {$mode eq "func" ? $sdc_file : [file join [file dirname $sdc_file] ${design}_$mode.sdc]}]
    set_propagated_clock [all_clocks]
  }
  if {[info exists test_modes]} {
    set_mode func
  }
  read_spef $fix_parasitics
}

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

# Hold on sign-off's parasitics: each end below the hold aim in any mode and corner gets a
# buffer before its pin, up to three, as long as its setup in every mode and corner stays above
# the level's floor. The new cells are legalized and their nets routed; the rest of the routing
# stands.
# An end whose path starts at an input port has an aim of its own.
proc hold_ends {aim port_aim} {
  set ends {}
  foreach scene $::hold_scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max [expr {max($aim, $port_aim)}] \
                    -group_path_count 5000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      set from_port [expr {[string first / [get_full_name [get_property $path startpoint]]] < 0}]
      if {$slack >= ($from_port ? $port_aim : $aim)} {
        continue
      }
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
  }
  return $ends
}

proc end_slack {name min_max} {
  set worst 1e9
  foreach scene $::hold_scenes {
    foreach path [find_timing_paths -to [get_pins $name] -path_delay $min_max -scenes $scene] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# worst path to an end over every scene
proc worst_path {name min_max} {
  set worst {}
  foreach scene $::hold_scenes {
    foreach path [find_timing_paths -to [get_pins $name] -path_delay $min_max -scenes $scene] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
  }
  return $worst
}

proc through_slack {pin} {
  set worst 1e9
  foreach scene $::hold_scenes {
    foreach path [find_timing_paths -through $pin -path_delay max -scenes $scene] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# An end whose setup takes no buffer before its pin may take one on the branch of its worst hold
# path that its worst setup path does not pass: before the input of the cell at which the two
# paths meet. The buffer is kept when every path through it keeps its setup above the floor.
proc pad_branch {name} {
  set hold_path [worst_path $name min]
  set setup_path [worst_path $name max]
  if {$hold_path eq "" || $setup_path eq ""} {
    return 0
  }
  set setup_pins {}
  foreach point [get_property $setup_path points] {
    dict set setup_pins [get_full_name [get_property $point pin]] 1
  }
  set branch {}
  foreach point [get_property $hold_path points] {
    set pin [get_property $point pin]
    set pin_name [get_full_name $pin]
    if {[string first / $pin_name] >= 0 && [get_property $pin direction] eq "input" \
          && ![dict exists $setup_pins $pin_name]} {
      set branch $pin
    }
  }
  if {$branch eq ""} {
    return 0
  }
  set hold_before [end_slack $name min]
  set buffer [insert_buffer -buffer_cell $::fix_hold_buffer -load_pins $branch \
    -buffer_name hold_branch -net_name hold_branch_net]
  set buffer_name [get_full_name $buffer]
  set through [through_slack [get_pins $buffer_name/Y]]
  set hold_after [end_slack $name min]
  if {$through < $::fix_hold_setup_floor || $hold_after <= $hold_before} {
    if {[llength [get_cells -quiet $buffer_name]] != 1} {
      fail_stage "hold pass: buffer $buffer_name not found to take back"
    }
    remove_buffers [list $buffer_name]
    puts [format "hold pass: %s keeps no branch buffer at %s, setup through it would be %.1f ps" \
      $name [get_full_name $branch] $through]
    return 0
  }
  puts [format "hold pass: %s gets a branch buffer at %s, hold %.1f to %.1f ps, setup through it %.1f ps" \
    $name [get_full_name $branch] $hold_before $hold_after $through]
  return 1
}

if {$fix_parasitics ne "" && [info exists fix_hold_aim]} {
  if {![info exists fix_port_hold_aim]} {
    set fix_port_hold_aim $fix_hold_aim
  }
  set padded 0
  set refused_ends {}
  global_route -start_incremental

  for {set round 0} {$round < 3} {incr round} {
    set ends [hold_ends $fix_hold_aim $fix_port_hold_aim]
    puts [format "hold pass: round %d, %d ends below %.1f ps, %.1f ps from the input ports" $round [dict size $ends] \
      $fix_hold_aim $fix_port_hold_aim]
    set progress 0
    dict for {name slack} $ends {
      if {[llength [get_pins -quiet $name]] != 1} {
        continue
      }
      if {$name in $refused_ends} {
        if {[info exists fix_branch_buffers] && $fix_branch_buffers && [pad_branch $name]} {
          incr padded
          incr progress
        }
        continue
      }
      set setup_before [end_slack $name max]
      set buffer [insert_buffer -buffer_cell $fix_hold_buffer -load_pins [get_pins $name] \
        -buffer_name hold_fix -net_name hold_fix_net]
      set setup_after [end_slack $name max]
      if {$setup_after < $fix_hold_setup_floor && $setup_after < $setup_before} {
        # Taken back by name; remove_buffers with no name would strip every buffer.
        set buffer_name [get_full_name $buffer]
        if {[llength [get_cells -quiet $buffer_name]] != 1} {
          fail_stage "hold pass: buffer $buffer_name not found to take back"
        }
        remove_buffers [list $buffer_name]
        lappend refused_ends $name
        puts [format "hold pass: %s at %.1f ps hold keeps no buffer, setup would be %.1f ps" $name $slack $setup_after]
        if {[info exists fix_branch_buffers] && $fix_branch_buffers && [pad_branch $name]} {
          incr padded
          incr progress
        }
        continue
      }
      incr padded
      incr progress
    }
    if {$progress == 0} {
      break
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  set markers [mend_route_markers]
  if {$markers > 0} {
    fail_stage "$markers router violations are left after the hold pass"
  }
  set left [hold_ends $fix_hold_aim $fix_port_hold_aim]
  puts [format "hold pass: %d buffers, %d ends refused, %d ends stay below %.1f ps, worst hold %.1f ps" \
    $padded [llength $refused_ends] [dict size $left] $fix_hold_aim [worst_hold]]
}

report_corners
report_shares

save_stage $fix_stage
