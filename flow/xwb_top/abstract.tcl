source [file dirname [info script]]/setup.tcl
source $flow_dir/common/stage.tcl

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# The supply pins are the M9 straps. The M8 straps join them as pins of their own, so that the
# chip's grid may meet the top on either layer.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set straps 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
  }
  if {$straps == 0} {
    fail_stage "$name has no M8 strap"
  }
  $pin setPlacementStatus FIRM
  puts "abstract: $name pin takes $straps M8 straps"
}

# bump points, where the pads of the chip's bumps land on the M9 straps
set pitch [ord::microns_to_dbu $bump_pitch]
set pad [ord::microns_to_dbu $::env(BUMP_PAD)]
set bump_ports {}
foreach name {VDD VSS} {
  set bumps {}
  foreach bpin [[lindex [[$block findNet $name] getBTerms] 0] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      for {set y [expr {[$die yMin] + $pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
        set low [expr {max($y - $pad / 2, [$box yMin])}]
        set high [expr {min($y + $pad / 2, [$box yMax])}]
        if {$high > $low} {
          set column [expr {([$box xMin] + [$box xMax]) / 2 / $pitch}]
          dict lappend bumps [list $column $y] [list [$box xMin] $low [$box xMax] $high]
        }
      }
    }
  }
  if {[dict size $bumps] == 0} {
    fail_stage "$name has no bump on its M9 straps"
  }
  dict set bump_ports $name [dict values $bumps]
  puts "abstract: $name has [dict size $bumps] bump points"
}

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_FILE)

# The LEF writer knows no bump class, so the bump ports are added to the written pins.
proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}
set file [open $::env(ABSTRACT_FILE)]
set text [read $file]
close $file
dict for {name bumps} $bump_ports {
  set ports ""
  foreach bump $bumps {
    append ports "    PORT\n      CLASS BUMP ;\n      LAYER M9 ;\n"
    foreach rect $bump {
      append ports "        RECT  [join [lmap value $rect { microns $value }] { }] ;\n"
    }
    append ports "    END\n"
  }
  set end [string first "  END $name\n" $text]
  if {$end < 0} {
    fail_stage "the abstract has no pin $name"
  }
  set text [string cat [string range $text 0 [expr {$end - 1}]] $ports [string range $text $end end]]
}
set file [open $::env(ABSTRACT_FILE) w]
puts -nonewline $file $text
close $file

write_verilog -include_pwr_gnd $::env(LVS_NETLIST)
