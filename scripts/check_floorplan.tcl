set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set ::env(NETLIST) ""
set ::env(SDC_FILE) ""
set ::env(SLICE_DIR) [expr {[info exists ::env(SLICE_DIR)] ? $::env(SLICE_DIR) : ""}]
source $root/flow/$level/setup.tcl

set faults 0
proc fault {message} {
  puts "FAIL $message"
  incr ::faults
}
proc pass {message} {
  puts "ok   $message"
}
proc um {value} {
  ord::dbu_to_microns $value
}

# design
read_kit_views
foreach lef [split [string trim [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]]] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] == 0} {
  fault "the layout has no rows, so it has no core"
  exit 1
}

# routing layers against the limits
set limits [read [open $::env(LIMITS)]]
foreach {key setting} {top_layer max_routing_layer top_supply_layer max_supply_layer} {
  if {![regexp -line "^$key\\s*=\\s*\"(\[^\"\]+)\"" $limits -> limit]} {
    fault "the limits give no $key"
  } elseif {[set $setting] ne $limit} {
    fault "the flow sets $setting to [set $setting], the limits ask for $key $limit"
  } else {
    pass "$setting [set $setting] as the limits ask"
  }
}
set tech [ord::get_db_tech]
set signal_top [[$tech findLayer $max_routing_layer] getRoutingLevel]
set supply_top [[$tech findLayer $max_supply_layer] getRoutingLevel]
set high 0
# signal wires, read from the DEF's NETS section since the database hands out no wire shapes
set def_file [open $::env(DEF)]
set in_nets 0
set high_nets {}
set net_name ""
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    regexp {^\s*-\s+(\S+)} $line -> net_name
    foreach {match layer_name} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
      set layer [$tech findLayer $layer_name]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_top} {
        dict set high_nets $net_name 1
      }
    }
  }
}
close $def_file
set high [dict size $high_nets]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_top} {
        incr high
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set top [expr {[[$bterm getNet] isSpecial] ? $supply_top : $signal_top}]
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        fault "pin [$bterm getName] is on [[$box getTechLayer] getName], above the top layer"
      }
    }
  }
}
if {$high > 0} {
  fault "$high nets have wires above their top layer"
} else {
  pass "no wire above $max_routing_layer (signals) or $max_supply_layer (supplies)"
}

# macros
set before $faults
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni $macro_orientations} {
    fault "macro $name stands in [$inst getOrient], outside $macro_orientations"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      break
    }
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$box xMax] > [$o xMin] && [$box yMin] < [$o yMax] && [$box yMax] > [$o yMin]} {
      fault "macros $name and [$other getName] overlap"
    }
  }
}
if {$faults == $before} {
  pass "[llength $macros] macros fixed in [join $macro_orientations " or "], inside the core, apart"
}

# keep-outs: no cell stands within the halo of a macro
# A global placement spreads cells over the gaps in the rows too, so the halos are judged only
# once the cells are legalized.
set legalized [expr {![info exists ::env(LEGALIZED)] || $::env(LEGALIZED)}]
set inside 0
set cell_area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$inst isPlaced]} {
    incr placed_cells
  }
  if {!$legalized} {
    continue
  }
  foreach macro $macros {
    set m [$macro getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    if {[$box xMin] < [$m xMax] + $halo && [$box xMax] > [$m xMin] - $halo &&
        [$box yMin] < [$m yMax] + $halo && [$box yMax] > [$m yMin] - $halo} {
      incr inside
      if {$inside <= 5} {
        fault "cell [$inst getName] stands within $macro_halo um of macro [$macro getName]"
      }
    }
  }
}
if {!$legalized} {
  puts "note: cells are not legalized yet, so the halos are not judged"
} elseif {$inside > 5} {
  fault "[expr {$inside - 5}] more cells within a macro halo"
} elseif {$inside == 0} {
  pass "no cell within $macro_halo um of a macro"
}

# pin sides
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  return inside
}
proc port_side {name} {
  foreach {patterns side} $::pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}
set wrong 0
set ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  incr ports
  set name [$bterm getName]
  set want [port_side $name]
  set edge [edge_of $bterm]
  if {$want eq ""} {
    fault "port $name has no side in the flow's settings"
    incr wrong
  } elseif {$edge ne $want} {
    fault "port $name is on the $edge edge, the flow puts it on the $want edge"
    incr wrong
  }
}
if {$wrong == 0} {
  pass "$ports ports on their edges"
}

# level rules
if {$level eq "xwb_slice"} {
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set low [expr {$target_utilization - $utilization_tolerance}]
  set high [expr {$target_utilization + $utilization_tolerance}]
  set figure [format "utilization %.1f%% (cells and taps %.0f um2, memories %.0f um2, core %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area]
  if {$utilization < $low || $utilization > $high} {
    fault [format "%s, outside %.1f%% to %.1f%%" $figure [expr {100 * $low}] [expr {100 * $high}]]
  } else {
    pass $figure
  }
}

if {$level eq "xwb_top"} {
  set before $faults
  set slices [lsort -integer -index 1 [lmap inst $macros { list $inst [[$inst getBBox] xMin] }]]
  set port_band [expr {$port_rows * $row_height + $macro_halo}]
  set previous ""
  foreach entry $slices {
    set slice [lindex $entry 0]
    set box [$slice getBBox]
    set height [um [expr {[$box yMin] - [$core yMin]}]]
    if {$height < $port_band || $height > $port_band + 0.5} {
      fault "slice [$slice getName] stands $height um above the south core edge, over a port band of $port_band um"
    }
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$channel > $max_slice_channel || $channel < 0} {
        fault "channel of $channel um between [$previous getName] and [$slice getName]"
      }
    }
    set previous $slice
  }
  if {$faults == $before} {
    pass "[llength $slices] slices in a row over the port band, channels of at most $max_slice_channel um"
  }

  # channel pins straight beneath the slice pins
  # A port is followed through every buffer between it and the slice pin, because hold repair
  # can put a second buffer behind the port's own (u_slice0/ch_ready on the top's ECO stage).
  proc is_buffer {master} {
    regexp {^(BUF|HB)} [$master getName]
  }
  proc channel_ports {iterm} {
    set outward [expr {[$iterm isInputSignal] ? "input" : "output"}]
    set ports {}
    set frontier [list [$iterm getNet]]
    set seen {}
    while {[llength $frontier] > 0} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      lappend ports {*}[$net getBTerms]
      foreach other [$net getITerms] {
        set buffer [$other getInst]
        if {$buffer eq [$iterm getInst] || ![is_buffer [$buffer getMaster]]} {
          continue
        }
        set near [expr {$outward eq "input" ? [$other isOutputSignal] : [$other isInputSignal]}]
        foreach far [$buffer getITerms] {
          set step [expr {$outward eq "input" ? [$far isInputSignal] : [$far isOutputSignal]}]
          if {$near && $step && [$far getNet] ne "NULL"} {
            lappend frontier [$far getNet]
          }
        }
      }
    }
    return $ports
  }

  set misplaced 0
  set aligned 0
  set pins 0
  set untraced 0
  set traced {}
  foreach entry $slices {
    set slice [lindex $entry 0]
    lassign [$slice getLocation] slice_x slice_y
    foreach iterm [$slice getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match ch_* $name] || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr pins
      set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      set pin_x [expr {$slice_x + ([$shape xMin] + [$shape xMax]) / 2}]
      set bterms [channel_ports $iterm]
      if {[llength $bterms] != 1} {
        incr untraced
        if {$untraced <= 5} {
          fault "[$slice getName]/$name reaches [llength $bterms] ports through its buffers, not one"
        }
        continue
      }
      set bterm [lindex $bterms 0]
      dict set traced [$bterm getName] 1
      set port_box [$bterm getBBox]
      set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
      if {$port_x != $pin_x || [edge_of $bterm] ne "bottom"} {
        incr misplaced
        if {$misplaced <= 5} {
          fault "port [$bterm getName] stands [um [expr {$port_x - $pin_x}]] um beside [$slice getName]/$name"
        }
      } else {
        incr aligned
      }
    }
  }
  set ports 0
  set unreached 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^ch\d+_} [$bterm getName]]} {
      incr ports
      if {![dict exists $traced [$bterm getName]] && [incr unreached] <= 5} {
        fault "port [$bterm getName] is reached from no slice pin"
      }
    }
  }
  if {$misplaced > 5} {
    fault "[expr {$misplaced - 5}] more channel ports beside their slice pins"
  }
  if {$pins == 0} {
    fault "no channel pin found on a slice"
  } elseif {$aligned == $pins && $aligned == $ports} {
    pass "$aligned of $ports channel ports straight beneath their slice pins"
  } else {
    fault "$aligned of $ports channel ports traced to a slice pin straight above ($untraced pins untraced)"
  }

  # ingress in the middle of the north edge
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set reach [ord::microns_to_dbu [expr {$north_pin_span / 2}]]
  set far 0
  foreach bterm [$block getBTerms] {
    if {[port_side [$bterm getName]] eq "top" && abs([[$bterm getBBox] xCenter] - $middle) > $reach} {
      incr far
    }
  }
  if {$far > 0} {
    fault "$far north ports lie outside the middle $north_pin_span um"
  } else {
    pass "north ports within the middle $north_pin_span um"
  }
}

# scan chains
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc is_repeater {master} {
  regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]
}
proc is_flop {master} {
  regexp {^(DFF|SDF)} [$master getName]
}

# The net ahead of the buffers and inverters that drive a net
proc root_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater [$driver getMaster]]} {
      return $net
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return $net
    }
    set net $input
  }
}

# The flops and output ports that a net reaches through buffers and inverters
proc reached {net pin_name} {
  set found {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq $pin_name && [is_flop $master]} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [regexp "^$::scan_in_port\\\[(\[0-9\]+)\\\]\$" $pin -> bit]} {
        lappend found [list block $inst]
        set out [$inst findITerm "$::scan_out_port\[$bit\]"]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend frontier [$out getNet]
        }
      } elseif {[is_repeater $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend frontier [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

if {[info exists scan_chains]} {
  set flops {}
  set exclude [expr {[info exists scan_exclude] ? $scan_exclude : {}}]
  foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]] && ![matches_any [$inst getName] $exclude]} {
      dict set flops $inst 0
    }
  }
  set on_chains 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set start [$block findBTerm "$scan_in_port\[$chain\]"]
    set end "$scan_out_port\[$chain\]"
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
      fault "chain $chain has no driven input port $scan_in_port\[$chain\]"
      continue
    }
    set net [$start getNet]
    set length 0
    set blocks 0
    while {1} {
      set next [reached $net SI]
      incr blocks [llength [lsearch -all -index 0 $next block]]
      set next_flops [lsearch -all -inline -index 0 $next flop]
      set next_ports {}
      foreach entry [lsearch -all -inline -index 0 $next port] {
        if {[string match "$scan_out_port*" [lindex $entry 1]]} {
          lappend next_ports $entry
        }
      }
      if {[llength $next_flops] == 1 && [llength $next_ports] == 0} {
        set flop [lindex $next_flops 0 1]
        if {[dict get $flops $flop]} {
          fault "chain $chain meets flop [$flop getName] a second time"
          break
        }
        dict set flops $flop 1
        incr length
        set out NULL
        foreach pin {QN Q} {
          set iterm [$flop findITerm $pin]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set out [$iterm getNet]
            break
          }
        }
        if {$out eq "NULL"} {
          fault "chain $chain ends at [$flop getName], whose output is open"
          break
        }
        set net $out
      } elseif {[llength $next_flops] == 0 && [llength $next_ports] == 1} {
        set port [lindex $next_ports 0 1]
        if {$port ne $end} {
          fault "chain $chain ends at port $port, not $end"
        } elseif {$length + $blocks == 0} {
          fault "chain $chain holds no flop"
        } else {
          set through [expr {$blocks > 0 ? "$blocks blocks and $length flops" : "$length flops"}]
          pass "chain $chain runs from $scan_in_port\[$chain\] through $through to $end"
          incr on_chains $length
        }
        break
      } else {
        fault "chain $chain splits or breaks after $length flops (net [$net getName] reaches [llength $next_flops] scan inputs and [llength $next_ports] ports)"
        break
      }
    }
  }
  set off 0
  dict for {flop used} $flops {
    if {!$used} {
      incr off
      if {$off <= 5} {
        fault "flop [$flop getName] ([[$flop getMaster] getName]) is on no chain"
      }
    }
  }
  if {$off > 5} {
    fault "[expr {$off - 5}] more flops on no chain"
  } elseif {$off == 0} {
    pass "all [dict size $flops] flops on the $scan_chains chains"
  }

  # scan enable, from the port or from the pin of a block that takes the same net
  set enabled {}
  foreach source $scan_enable_sources {
    if {[string first / $source] >= 0} {
      set iterm [$block findITerm $source]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    } else {
      set bterm [$block findBTerm $source]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    if {$net ne "NULL"} {
      set net [root_net $net]
      lappend enabled {*}[lmap entry [lsearch -all -inline -index 0 [reached $net SE] flop] { lindex $entry 1 }]
    }
  }
  set enabled [lsort -unique $enabled]
  if {[llength $enabled] != [dict size $flops]} {
    fault "[llength $enabled] of [dict size $flops] scan enables are reached from [join $scan_enable_sources {, }]"
  } else {
    pass "every scan enable is reached from [join $scan_enable_sources {, }]"
  }
} else {
  puts "note: the flow stitches no chain at this level, so chains are not judged"
}

puts "placed cells $placed_cells, cell area [format %.1f $cell_area] um2"
if {$faults > 0} {
  puts "check_floorplan: $faults faults"
  exit 1
}
puts "check_floorplan: pass"
exit 0
