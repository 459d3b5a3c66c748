# Constraints are read with their messages kept, so that a line that names nothing stops the run.
proc read_constraints {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  set faults [regexp -all -line -inline {^.*(?:WARNING|ERROR).*$} $messages]
  # Constraints that take the mean clock arrival time the design as they are read, and the first
  # timing of a session warns about a fast library's missing arcs (STA-1122) and about tied pins
  # of a block's model (STA-3793), which are no faults of the constraints. With several modes,
  # each read names the scene that it times first (STA-1556).
  foreach timing_message {STA-1122 STA-3793 STA-1556} {
    set faults [lsearch -all -inline -not $faults "*$timing_message*"]
  }
  if {[llength $faults] > 0} {
    fail_stage "the constraints name something that is not in the design:\n[join $faults \n]"
  }
}

proc check_endpoints {} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
  puts -nonewline $report
  if {[regexp -line {^Warning: There (is|are) [0-9]+ } $report]} {
    fail_stage "the constraints leave registers or ports untimed"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail_stage "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail_stage "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni $::macro_orientations} {
      fail_stage "macro $name stands in [$inst getOrient], outside $::macro_orientations"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        fail_stage "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "checks: [llength $boxes] macros fixed inside the core, none overlapping"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "error: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr open
      }
    }
  }
  if {$open > 0} {
    fail_stage "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
  }
  puts "checks: every supply pin is on its net"
}
