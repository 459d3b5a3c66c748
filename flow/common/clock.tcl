proc memory_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  get_property $pin arrival_max_rise
}

proc mean_pin_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_arrival $iterm]}]
  }
  expr {$total / [llength $iterms]}
}

proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set total [expr {$total + [pin_arrival $iterm]}]
    incr count
  }
  expr {$total / $count}
}

# The tree builder balances the SRAMs with the registers, each behind a leaf buffer of its own.
# That buffer is moved up one level of the tree, which clocks the pin one buffer's delay
# earlier and adds only the buffer's input to the earlier net. A buffer left without a load
# is removed.
proc advance_leaf_buffer {iterm} {
  set name [[$iterm getInst] getName]
  set net [$iterm getNet]
  set leaf [net_driver $net]
  if {$leaf eq "NULL" || [llength [$net getITerms]] != 2} {
    fail_stage "$name has no leaf buffer of its own"
  }
  set leaf_input [[$leaf getInst] findITerm A]
  set parent [$leaf_input getNet]
  set parent_driver [net_driver $parent]
  if {$parent_driver eq "NULL" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
    fail_stage "the leaf buffer of $name is not behind a buffer of the tree"
  }
  $leaf_input disconnect
  $leaf_input connect [[[$parent_driver getInst] findITerm A] getNet]
  if {[llength [$parent getITerms]] == 1} {
    odb::dbInst_destroy [$parent_driver getInst]
    odb::dbNet_destroy $parent
  }
}

# Each clock mux is moved to the middle of the pins that it drives.
proc place_at_loads {insts pin} {
  foreach inst $insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] -> load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr count
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
}

# The tree builder stops at a clock mux, so the tree beyond it is neither built nor balanced
# against the other muxes. For the build, a buffer stands in for each mux at its place, between
# the clock pins and the output; once the tree stands, the mux takes the stand-in's input net
# and place back. The muxes share one cell, so the balance holds up to their common delay.
proc stand_in_for_muxes {muxes clock_pins output buffer} {
  set block [ord::get_db_block]
  set stand_ins {}
  foreach mux $muxes {
    set clock [[$mux findITerm [lindex $clock_pins 0]] getNet]
    set load [[$mux findITerm $output] getNet]
    foreach pin [list {*}$clock_pins $output] {
      [$mux findITerm $pin] disconnect
    }
    set stand_in [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "[$mux getName]_stand_in"]
    [$stand_in findITerm A] connect $clock
    [$stand_in findITerm Y] connect $load
    $stand_in setLocation {*}[$mux getLocation]
    $stand_in setPlacementStatus PLACED
    lappend stand_ins [list $mux $stand_in]
  }
  global_connect
  foreach pair $stand_ins {
    set_dont_touch [get_cells [[lindex $pair 1] getName]]
  }
  return $stand_ins
}

proc restore_muxes {stand_ins clock_pins output} {
  foreach pair $stand_ins {
    lassign $pair mux stand_in
    unset_dont_touch [get_cells [$stand_in getName]]
    set clock [[$stand_in findITerm A] getNet]
    set load [[$stand_in findITerm Y] getNet]
    set place [$stand_in getLocation]
    odb::dbInst_destroy $stand_in
    $mux setLocation {*}$place
    foreach pin $clock_pins {
      [$mux findITerm $pin] connect $clock
    }
    [$mux findITerm $output] connect $load
  }
}

# register clock pins that a net reaches through buffers alone
proc register_clock_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend found {*}[register_clock_pins [[$inst findITerm Y] getNet]]
    } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $iterm
    }
  }
  return $found
}

# A chain of buffers ahead of the given clock pins, long enough that they arrive at the aim.
# Each new buffer goes in at the source end of the chain.
proc delay_clock_pins {iterms aim buffer name} {
  set block [ord::get_db_block]
  set source [[lindex $iterms 0] getNet]
  lassign [[lindex $iterms 0] getAvgXY] -> x y
  set tail [odb::dbNet_create $block $name]
  $tail setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tail
  }
  set count 0
  while {$count < 40} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "${name}_buffer_$count"]
    if {$count == 0} {
      [$cell findITerm Y] connect $tail
    } else {
      set link [odb::dbNet_create $block "${name}_net_$count"]
      $link setSigType CLOCK
      $head disconnect
      $head connect $link
      [$cell findITerm Y] connect $link
    }
    [$cell findITerm A] connect $source
    set head [$cell findITerm A]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr count
    estimate_parasitics -placement
    if {[pin_arrival [lindex $iterms 0]] >= $aim} {
      break
    }
  }
  return $count
}

# The given clock pins move to the net of the latest of them.
proc share_clock_net {iterms} {
  set latest [lindex $iterms 0]
  foreach iterm $iterms {
    if {[pin_arrival $iterm] > [pin_arrival $latest]} {
      set latest $iterm
    }
  }
  set net [$latest getNet]
  foreach iterm $iterms {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
