set kit $::env(FLOW_HOME)/platforms/asap7
set inputs $::env(FLAT_INPUTS)

# parasitics of one level, in openroad
if {[info exists ::env(EXTRACT_LEVEL)]} {
  set level $::env(EXTRACT_LEVEL)
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $kit/lef/fakeram_256x128.lef
  read_lef $kit/lef/fakeram7_64x256.lef
  if {$level eq "xwb_top"} {
    read_lef $inputs/xwb_slice.lef
  }
  read_def $inputs/$level.def

  # any cell library sets the units of the kit's layer values
  read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*] 0]
  source $kit/setRC.tcl
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $inputs/$level.spef
  exit
}

# both levels' netlists, the slice linked as its netlist
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set code [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]] 0]
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeram7_64x256.lib
read_verilog $inputs/xwb_slice.v
read_verilog $inputs/xwb_top.v
link_design xwb_top

# One extraction serves both corners, because the kit has a single set of RC rules.
read_spef $inputs/xwb_top.spef
foreach slice [get_cells u_slice*] {
  read_spef -path [get_full_name $slice] $inputs/xwb_slice.spef
}

# Every port that the constraints give a budget in the mode, and every port and pin that a false
# path names, is noted as they are read, for the check of untimed budgets below. Each wrapper
# passes its command as one list, since the timer reads the calling frames' commands as lists.
set budget_ports [dict create]
set cut_ports [dict create]
set cut_pins {}
proc note_objects {objects budget} {
  foreach object $objects {
    if {[string match *_p_Port $object]} {
      dict set ::[expr {$budget ? "budget_ports" : "cut_ports"}] [get_full_name $object] $object
    } elseif {!$budget && [string match *_p_Pin $object]} {
      lappend ::cut_pins $object
    }
  }
}
rename set_input_delay ::noted_set_input_delay
proc set_input_delay {args} {
  note_objects [lindex $args end] 1
  set command [linsert $args 0 ::noted_set_input_delay]
  uplevel 1 $command
}
rename set_output_delay ::noted_set_output_delay
proc set_output_delay {args} {
  note_objects [lindex $args end] 1
  set command [linsert $args 0 ::noted_set_output_delay]
  uplevel 1 $command
}
rename set_false_path ::noted_set_false_path
proc set_false_path {args} {
  foreach argument $args {
    note_objects $argument 0
  }
  set command [linsert $args 0 ::noted_set_false_path]
  uplevel 1 $command
}

# the top's own constraints, the slice's inner paths timed by the top's clocks; another file
# of constraints may stand in for them, for the check's own failing case
set clock_tree_built 1
source [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/xwb_top_$mode.sdc"}]
set_propagated_clock [all_clocks]

if {[info exists load_only]} {
  return
}

# clock arrival at every rising-edge register, for the skew check
proc clock_group {pin} {
  if {[regexp {^u_slice(\d+)/} [get_full_name $pin] -> slice]} {
    return [expr {$slice / 2}]
  }
  set net [get_nets -of_objects $pin]
  for {set step 0} {$step < 64} {incr step} {
    set name [get_full_name $net]
    if {[dict exists $::group_roots $name]} {
      return [dict get $::group_roots $name]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return none
    }
    set input {}
    foreach pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend input $pin
      }
    }
    if {[llength $input] != 1} {
      return none
    }
    set net [get_nets -of_objects $input]
  }
  return none
}

proc rising_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        dict lappend found $clock [$path arrival]
      }
    }
    $paths finish
  }
  return $found
}

if {[info exists ::env(FLAT_ARRIVALS)]} {
  set group_roots [dict create clk_middle middle clk_host host]
  for {set group 0} {$group < 4} {incr group} {
    dict set group_roots "clk_top\[$group\]" $group
    dict set group_roots "clk_group\[$group\]" $group
  }
  sta::worst_slack_cmd max
  set arrivals [open $::env(FLAT_ARRIVALS) w]
  puts $arrivals "mode\tcorner\tclock\tedge_ns\tgroup\tearly_ns\tlate_ns\tpin"
  foreach clock [all_clocks] {
    set edge [lindex [$clock waveform] 0]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set times [rising_arrivals $pin]
      if {![dict exists $times [get_name $clock]]} {
        continue
      }
      set values [dict get $times [get_name $clock]]
      puts $arrivals [format "%s\t%s\t%s\t%.4f\t%s\t%.4f\t%.4f\t%s" $mode $corner [get_name $clock] \
        [expr {$edge * 1e9}] [clock_group $pin] [expr {[tcl::mathfunc::min {*}$values] * 1e9}] \
        [expr {[tcl::mathfunc::max {*}$values] * 1e9}] [get_full_name $pin]]
    }
  }
  close $arrivals
}

# annotation and constraints, judged with the slack by the make target. A driver that reaches
# no load (an unread input, a carry output left open) has no parasitics and is not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "no parasitic annotation report"
}
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set own "[string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [get_full_name [get_cells -of_objects $driver]]]/*"
  } else {
    set driver [get_ports -quiet $name]
    set own [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
  }
  set loads 0
  if {$driver ne ""} {
    foreach load [get_fanout -from $driver -flat -pin_levels 1] {
      if {![string match $own [get_full_name $load]]} {
        incr loads
      }
    }
  }
  if {$driver eq "" || $loads} {
    puts "unannotated $name"
    incr unannotated
  } else {
    puts "unloaded $name"
  }
}
with_output_to_variable setup_check { check_setup -verbose }
set setup_check [string trim $setup_check]
puts $setup_check
set setup_faults [regexp -all -line {^Warning} $setup_check]

# slack and worst paths
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
foreach {check side} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    puts [format "worst %s %.3f ns from %s to %s" $check [expr {[get_property $path slack] / 1000.0}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    break
  }
}
# A port with a budget in the mode must start or end a timed path in it. Case analysis that holds
# the port, or every path behind it, at a constant leaves the budget timing nothing, and
# check_setup does not list such a port, since it is no unconstrained endpoint. One search from
# all budgeted inputs and one to all budgeted outputs find most ports, and each port left is asked
# alone. A port that a false path names, directly or by a pin that the port reaches, and an input
# whose net reaches no pin, is listed and not counted.
set inputs {}
set outputs {}
dict for {name port} $budget_ports {
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set timed [dict create]
foreach side {max min} {
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
      dict set timed [get_full_name [get_property $path startpoint]] 1
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
      dict set timed [get_full_name [get_property $path endpoint]] 1
    }
  }
}
if {[llength $cut_pins]} {
  foreach start [get_fanin -to $cut_pins -flat -startpoints_only] {
    set start_name [get_full_name $start]
    if {[string first / $start_name] < 0} {
      dict set cut_ports $start_name $start
    }
  }
}
set untimed 0
dict for {name port} $budget_ports {
  if {[dict exists $timed $name]} {
    continue
  }
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  if {[llength [find_timing_paths $side $port -path_delay min_max -group_path_count 1]]} {
    continue
  }
  set net [get_nets -quiet [string map {[ \[ ] \] * \* ? \?} $name]]
  if {[dict exists $cut_ports $name]} {
    puts "cut budget $name ($direction), no timed path, a false path names it or a pin behind it"
  } elseif {$direction eq "input" && $net ne "" && [llength [get_pins -quiet -of_objects $net]] == 0} {
    puts "unread budget $name ($direction), the port reaches no pin"
  } else {
    puts "untimed budget $name ($direction), no timed path in mode $mode"
    incr untimed
  }
}
puts [format "budget ports %d, untimed %d" [dict size $budget_ports] $untimed]

set setup_wns [expr {[worst_slack -max] / 1000.0}]
set setup_tns [expr {[total_negative_slack -max] / 1000.0}]
set hold_wns [expr {[worst_slack -min] / 1000.0}]
set hold_tns [expr {[total_negative_slack -min] / 1000.0}]
puts [format "result %s %s %.3f %.3f %.3f %.3f %d %d %d" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns \
  $unannotated $setup_faults $untimed]
