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
set density $::env(CELL_DENSITY)
set timing [expr {$step eq "power" && $density eq "" && ($mode eq "shift" || $::env(POWER_TSV) eq "")}]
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
if {$timing} {
  source $::env(SDC)
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -lef_res
}
set estimate 0
if {$timing && $mode eq "func" && $::env(ACTIVITY) ne ""} {
  source $::env(ACTIVITY)
} elseif {$timing} {
  # In shift every flop output toggles in half the cycles, and so does every input but the
  # clocks. A functional run without the workload's activity takes the same rate at the core
  # clock, which random data reach at full throughput and control registers stay below.
  set flop_clock [get_clocks $::env(FLOP_CLOCK)]
  set flop_pins {}
  foreach flop [all_registers -edge_triggered -cells] {
    if {[get_property $flop ref_name] ni [list {*}$sram_masters xwb_slice]} {
      lappend flop_pins {*}[get_pins -of_objects $flop -filter "direction == output"]
    }
  }
  set_power_activity -pins $flop_pins -activity 0.5 -duty 0.5 -clock $flop_clock
  set_power_activity -input -activity 0.5 -duty 0.5 -clock $flop_clock
  note "$level $mode: [llength $flop_pins] flop outputs at 0.5 toggles a [get_property $flop_clock period] ps cycle"
  if {$mode eq "func"} {
    set estimate 1
    note "$level $mode: no workload activity, the cells' power is an upper estimate"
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
} elseif {$density ne ""} {
  # The timer's activity propagation through the top's wide muxes and feedback paths gave from
  # 1 W to infinite power. Without a sign-off run, the top's cells take the slice's power per
  # square micron of cell area in the same mode instead.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      dict set watts [string map {\\ {}} [$inst getName]] [expr {$density * 1e-3 * $area}]
    }
  }
  set estimate 1
  note "$level $mode: cells at the slice's [format %.2e $density] mW/um2"
} elseif {$timing} {
  foreach inst [sta::network_leaf_instances] {
    dict set watts [string map {\\ {}} [get_full_name $inst]] [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  }
} else {
  set table [open $::env(POWER_TSV)]
  gets $table
  set by_master [dict create]
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name master internal switching leakage total
    dict set watts $name $total
    dict lappend by_master $master $total
  }
  close $table
  note "$level $mode: cell power read from $::env(POWER_TSV)"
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
  set voltages [open $::env(OUT_DIR)/$level.$mode.$net.voltage.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    incr count
  }
  close $voltages
  if {$count == 0} {
    fail "$level $mode $net: no node voltages written"
    continue
  }
  puts [format "drop %s %s %s: %.3f mV over %d nodes" $level $mode $net [expr {$worst * 1e3}] $count]
  puts $result [format "drop %s %s %s %.4f %.1f" $level $mode $net [expr {$worst * 1e3}] [expr {$supply * 1e3}]]
}

close $result
if {$failures > 0} {
  exit 1
}
puts "ir_drop $level $mode: done"
