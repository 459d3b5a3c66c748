source [file dirname [info script]]/../flow/common/platform.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set step $::env(STEP)
set scale $::env(POWER_SCALE)
set power_file $::env(OUT_DIR)/$level.$mode.power.tsv
set result [open $::env(RESULT) [expr {$step eq "power" ? "w" : "a"}]]
set failures 0

proc note {args} {
  puts "note: [join $args]"
}

proc fail {args} {
  puts "FAIL: [join $args]"
  incr ::failures
}

# views
# Power is taken at the typical corner and the drop judged against its supply, as sign-off does.
set supply 0.7
read_lef $tech_lef
foreach lef [list {*}$cell_lefs {*}$sram_lefs {*}$::env(EXTRA_LEFS)] {
  read_lef $lef
}
# The solver adds the timer's power of every cell to the power set here, so the grid is solved
# in a session without cell libraries, from the power that the first step wrote.
set activity_file [expr {$mode eq "func" ? $::env(ACTIVITY) : ""}]
set power_tsv [expr {$mode eq "func" && $activity_file eq "" ? $::env(POWER_TSV) : ""}]
set timing [expr {$step eq "power" && $power_tsv eq ""}]
if {$timing} {
  foreach lib [list {*}[corner_libs typical] {*}$sram_libs {*}$::env(EXTRA_LIBS)] {
    read_liberty $lib
  }
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set sram_masters {fakeram_256x128 fakeram7_64x256}

# cell activity
# The extraction is written out and read back, because the timer takes no parasitics from the
# extractor directly and would leave the wires' capacitance out of the switching power.
if {$timing} {
  source $::env(SDC)
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -lef_res
  write_spef $::env(OUT_DIR)/$level.$mode.spef
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {[file exists $::env(OUT_DIR)/$level.$mode.spef]} {
    read_spef $::env(OUT_DIR)/$level.$mode.spef
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      fail "$level $mode: no parasitic annotation report"
      exit 1
    }
    note "$level $mode: parasitics extracted, $unannotated drivers without them"
  } elseif {$routed == 0} {
    note "$level $mode: no routed signal net, the cells' power is taken without wires"
  } else {
    fail "$level $mode: no parasitics extracted from $routed routed nets"
    exit 1
  }
}
set estimate 0
set power_source ""
if {$timing && $activity_file ne ""} {
  # The workload's toggle counts, one line a pin or port, in transitions a second with the
  # duty, under the netlist's names with dots for the hierarchy.
  set rates [dict create]
  set lines 0
  if {[catch {open $activity_file} file]} {
    fail "$level $mode: no workload activity: $file"
    exit 1
  }
  while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
      if {![string is double -strict $rate] || ![string is double -strict $duty]} {
        fail "$level $mode: $activity_file line [expr {$lines + 1}]: no numbers in $line"
      }
      dict set rates [string map {\\ {}} $name] [list $rate $duty]
    } elseif {[string match "set *" $line]} {
      fail "$level $mode: $activity_file line [expr {$lines + 1}]: can't read $line"
    }
    incr lines
  }
  close $file
  if {$failures > 0} {
    exit 1
  }
  set per_unit [sta::time_ui_sta 1.0]
  set annotated 0
  set left 0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $rates $name]} {
      lassign [dict get $rates $name] rate duty
      set_power_activity -pins $pin -density [expr {$rate * $per_unit}] -duty $duty
      incr annotated
    } elseif {[get_property $pin direction] ne "internal" && [get_nets -quiet -of_objects $pin] ne ""} {
      incr left
    }
  }
  foreach port [all_inputs] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $rates $name] && ![sta::is_clock_src [sta::get_port_pin $port]]} {
      lassign [dict get $rates $name] rate duty
      set_power_activity -input_ports $port -density [expr {$rate * $per_unit}] -duty $duty
    }
  }
  # A workload of another netlist names few of this one's pins, and the rest would be guessed.
  if {$annotated == 0} {
    fail "$level $mode: no pin of the layout is named in $activity_file"
    exit 1
  } elseif {$left > 0.05 * ($annotated + $left)} {
    fail "$level $mode: $left of [expr {$annotated + $left}] pins have no rate in $activity_file"
    exit 1
  }
  set power_source "workload activity on $annotated pins, $left propagated ($activity_file)"
} elseif {$timing} {
  # In shift every flop output toggles in half the cycles, and so does every input but the
  # clocks. A functional run without the workload's activity takes the same rate at the core
  # clock, which random data reach at full throughput and control registers stay below.
  # The rate is given as a density, because -activity divides by the shortest clock period of
  # the mode whatever the -clock, and the scan phases have no period before the first update.
  # the generated phases get their period at the first timing update
  worst_slack -max
  set flop_clock [get_clocks $::env(FLOP_CLOCK)]
  set period [get_property $flop_clock period]
  if {$flop_clock eq "" || $period <= 0.0} {
    fail "$level $mode: clock $::env(FLOP_CLOCK) has no period"
    exit 1
  }
  set flop_pins {}
  foreach flop [all_registers -edge_triggered -cells] {
    if {[get_property $flop ref_name] ni [list {*}$sram_masters xwb_slice]} {
      lappend flop_pins {*}[get_pins -of_objects $flop -filter "direction == output"]
    }
  }
  set_power_activity -pins $flop_pins -density [expr {0.5 / $period}] -duty 0.5
  set_power_activity -input -density [expr {0.5 / $period}] -duty 0.5

  # Inputs that the mode holds (scan_mode, scan_en, the stopped clocks in shift) don't toggle.
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      set_power_activity -input_ports $port -density 0.0 -duty $value
      lappend held [get_full_name $port]
    }
  }

  # The timer takes the scan phases from the phase generator's flops, and the clocks behind
  # the clock muxes, as data. Every pin of a clock network gets two edges a period of the
  # fastest clock on it instead.
  set clock_pins 0
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set fastest 0.0
    foreach clock [get_property $pin clocks] {
      set clock_period [get_property $clock period]
      if {$clock_period > 0.0 && ($fastest == 0.0 || $clock_period < $fastest)} {
        set fastest $clock_period
      }
    }
    if {$fastest > 0.0} {
      set_power_activity -pins $pin -density [expr {2.0 / $fastest}] -duty 0.5
      incr clock_pins
    }
  }
  note "$level $mode: [llength $held] held inputs ([join $held {, }]), $clock_pins clock network pins"
  set power_source "[llength $flop_pins] flop outputs and the inputs at 0.5 toggles a [format %.1f $period] ps cycle of $::env(FLOP_CLOCK)"
  if {$mode eq "func"} {
    set estimate 1
    append power_source ", no workload activity"
  }
}

# cell power, in watts
set watts [dict create]
if {$step eq "grid"} {
  set table [open $power_file]
  while {[gets $table line] >= 0} {
    dict set watts {*}[split $line \t]
  }
  close $table
} elseif {$timing} {
  foreach inst [sta::network_leaf_instances] {
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {![string is double -strict $power] || $power < 0.0 || $power > 1.0} {
      fail "$level $mode: [get_full_name $inst] takes $power W"
      continue
    }
    dict set watts [string map {\\ {}} [get_full_name $inst]] $power
  }
  if {$failures > 0} {
    exit 1
  }
} else {
  if {[catch {open $power_tsv} table]} {
    fail "$level $mode: no cell power: $table"
    exit 1
  }
  gets $table
  set by_master [dict create]
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name master internal switching leakage total
    if {![string is double -strict $total]} {
      fail "$level $mode: $power_tsv: can't read $line"
      exit 1
    }
    dict set watts $name $total
    dict lappend by_master $master $total
  }
  close $table
  set power_source "per-instance power of a sign-off run with the workload ($power_tsv)"
}
if {$step eq "power"} {
  note "$level $mode: cell power from $power_source"
}

set sram_watts [expr {$::env(SRAM_MW) * 1e-3}]
set block_watts [expr {$::env(BLOCK_MW) * 1e-3}]
if {$step eq "power"} {
  set table [open $power_file w]
}
set cells_watts 0.0
set cells_area 0.0
set srams 0
set blocks 0
set unmatched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$step eq "grid"} {
    set power [expr {[dict exists $watts $name] ? [dict get $watts $name] : 0.0}]
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$power * $scale}]
    continue
  }
  if {$master in $sram_masters} {
    set power $sram_watts
    incr srams
  } elseif {[[$inst getMaster] isBlock]} {
    set power $block_watts
    incr blocks
  } else {
    if {[dict exists $watts $name]} {
      set power [dict get $watts $name]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      set power 0.0
    } else {
      # A cell added since the sign-off run takes the mean of its master there, or nothing.
      incr unmatched
      set power 0.0
      if {[info exists by_master] && [dict exists $by_master $master]} {
        set same [dict get $by_master $master]
        set power [expr {[tcl::mathop::+ {*}$same] / [llength $same]}]
      }
    }
    set cells_watts [expr {$cells_watts + $power}]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      set cells_area [expr {$cells_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    }
  }
  if {$power > 0.0} {
    puts $table "$name\t$power"
  }
}

if {$step eq "power"} {
  close $table
  if {$unmatched > 0} {
    note "$level $mode: $unmatched cells are newer than the sign-off run and take their master's mean power"
  }
  set cells_mw [expr {$cells_watts * 1e3}]
  set srams_mw [expr {$srams * $::env(SRAM_MW)}]
  set blocks_mw [expr {$blocks * $::env(BLOCK_MW)}]
  set total_mw [expr {$cells_mw + $srams_mw + $blocks_mw}]
  puts [format "power %s %s: cells %.2f mW, %d SRAMs %.2f mW, %d blocks %.2f mW, total %.2f mW" \
    $level $mode $cells_mw $srams $srams_mw $blocks $blocks_mw $total_mw]
  puts $result [format "power %s %s %.4f %.4f %.4f %d %.2f" $level $mode $total_mw $cells_mw [expr {$srams_mw + $blocks_mw}] $estimate $cells_area]
  puts $result "source $level $mode $power_source"
  close $result
  if {$cells_mw <= 0.0} {
    fail "$level $mode: no cell power"
    exit 1
  }
  puts "ir_drop $level $mode: power written"
  exit 0
}

# wire and via resistance
# The solver reads each layer's resistance a square from the database, where the kit has none,
# and a session without cell libraries can't run set_layer_rc. The platform's set_layer_rc
# values a micron are turned into values a square at minimum width. The platform leaves out M8
# and M9, which stops the solver; both take 1.0e-2 kohm/um, 0.4 ohm a square as in sign-off's
# kit values (the extraction rules give 8.4e-3 and 8.9e-3).
set rc_file [open $platform_dir/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
lappend rc_lines "set_layer_rc -layer M8 -resistance 1.0e-2" "set_layer_rc -layer M9 -resistance 1.0e-2"
foreach line $rc_lines {
  if {[regexp {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $line -> kind name kohms]} {
    set layer [$tech findLayer $name]
    set ohms [expr {$kohms * 1e3}]
    if {$kind eq "layer"} {
      set ohms [expr {$ohms * [ord::dbu_to_microns [$layer getWidth]]}]
    }
    $layer setResistance $ohms
  }
}

# sources
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The top is fed from bumps only. Its M9 pins become plain wires, and the new pins are the
# strap under each bump's pad, so the solver takes its nodes there as sources.
if {$::env(BUMP_PITCH) ne ""} {
  set pitch [ord::microns_to_dbu $::env(BUMP_PITCH)]
  set pad [ord::microns_to_dbu $::env(BUMP_PAD)]
  set die [$block getDieArea]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          set layer [$box getTechLayer]
          odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
          if {[$layer getName] eq "M9"} {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        odb::dbBPin_destroy $pin
      }
    }
    set port [lindex [$net getBTerms] 0]
    set source [odb::dbBPin_create $port]
    set bumps {}
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      for {set y [expr {[$die yMin] + $pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
        set low [expr {max($y - $pad / 2, $y0)}]
        set high [expr {min($y + $pad / 2, $y1)}]
        if {$high > $low} {
          odb::dbBox_create $source [$tech findLayer M9] $x0 $low $x1 $high
          dict set bumps [list [expr {($x0 + $x1) / 2 / $pitch}] $y] 1
        }
      }
    }
    set bumps [dict size $bumps]
    $source setPlacementStatus FIRM
    note "$level $mode: $name fed at $bumps bumps on [llength $straps] M9 straps"
    if {$bumps == 0} {
      fail "$level $mode: $name has no bump on its M9 straps"
    }
  }
}

# drop per rail
foreach net {VDD VSS} {
  if {[catch {
    analyze_power_grid -net $net -voltage_file $::env(OUT_DIR)/$level.$mode.$net.voltage.csv \
      -error_file $::env(OUT_DIR)/$level.$mode.$net.errors.txt
  } message]} {
    fail "$level $mode $net: analysis stopped: $message"
    continue
  }
  set worst 0.0
  set count 0
  set nodes {}
  set voltages [open $::env(OUT_DIR)/$level.$mode.$net.voltage.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $voltage]} {
      fail "$level $mode $net: can't read node $line"
      break
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    # the three worst nodes at least 5 um apart
    if {[llength $nodes] < 3 || $drop > [lindex $nodes end 0]} {
      lassign [lrange $fields 3 4] x y
      set kept {}
      set covered 0
      foreach node $nodes {
        if {abs([lindex $node 4] - $x) >= 5.0 || abs([lindex $node 5] - $y) >= 5.0} {
          lappend kept $node
        } elseif {[lindex $node 0] >= $drop} {
          lappend kept $node
          set covered 1
        }
      }
      if {!$covered} {
        set nodes [lrange [lsort -real -decreasing -index 0 [linsert $kept 0 [list $drop {*}[lrange $fields 0 4]]]] 0 2]
      }
    }
    incr count
  }
  close $voltages
  if {$count == 0} {
    fail "$level $mode $net: no node voltages written"
    continue
  }
  puts [format "drop %s %s %s: %.3f mV over %d nodes" $level $mode $net [expr {$worst * 1e3}] $count]
  puts $result [format "drop %s %s %s %.4f %.1f" $level $mode $net [expr {$worst * 1e3}] [expr {$supply * 1e3}]]
  foreach node $nodes {
    lassign $node drop instance terminal layer x y
    puts $result [format "worst %s %s %s %.4f %s %s %s %s %s" $level $mode $net [expr {$drop * 1e3}] $instance $terminal $layer $x $y]
  }
}

close $result
if {$failures > 0} {
  exit 1
}
puts "ir_drop $level $mode: done"
