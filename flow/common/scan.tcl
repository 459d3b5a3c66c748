proc master_named {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail_stage "no master $name"
  }
  return $master
}

proc net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail_stage "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Each plain flop becomes the scan flop of its drive strength. The scan flops have only QN, so a
# flop with Q gets an inverter behind it.
proc swap_scan_flops {{exclude {}}} {
  set block [ord::get_db_block]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set old_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])(QN?)(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $old_name -> edge output size suffix]} {
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $exclude]} {
      continue
    }
    set master [master_named SDF${edge}${size}_$suffix]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach pin {CLK D} {
      if {[dict exists $connections $pin]} {
        [$flop findITerm $pin] connect [dict get $connections $pin]
      }
    }
    if {$output eq "QN"} {
      if {[dict exists $connections QN]} {
        [$flop findITerm QN] connect [dict get $connections QN]
      }
    } elseif {[dict exists $connections Q]} {
      set inverter [odb::dbInst_create $block [master_named INVx2_$suffix] ${name}_q]
      [$inverter findITerm A] connect [output_net $flop QN]
      [$inverter findITerm Y] connect [dict get $connections Q]
      incr inverted
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped, $inverted of them with an inverter on Q"
}

proc instance_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# A chain runs one way through the first half of its band and back through the second, turning
# at each end of a strip four rows wide. The halves are cut across the given axis, and the chain
# first travels toward lower coordinates along the other axis (falling) or toward higher ones.
proc order_chain {flops across first} {
  set strip [expr {4 * [ord::microns_to_dbu $::row_height]}]
  set entries {}
  foreach flop $flops {
    lassign [instance_center $flop] x y
    if {$across eq "x"} {
      lappend entries [list $flop $x $y]
    } else {
      lappend entries [list $flop $y $x]
    }
  }
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set second [expr {$first eq "falling" ? "rising" : "falling"}]
  set order {}
  foreach part [list [lrange $entries 0 $half-1] [lrange $entries $half end]] travel [list $first $second] {
    set keyed {}
    foreach entry $part {
      lassign $entry flop side along
      set band [expr {$along / $strip}]
      if {$travel eq "falling"} {
        set band [expr {-$band}]
      }
      lappend keyed [list $flop $band [expr {($band % 2) ? -$side : $side}]]
    }
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Where clock domains are given, a chain takes the flops of one domain after another, from west
# to east by their mean place, so that it crosses between clock trees only a few times.
proc order_by_domain {flops domains across first} {
  set members {}
  foreach flop $flops {
    dict lappend members [dict get $domains [$flop getName]] $flop
  }
  set keyed {}
  dict for {domain group} $members {
    set total 0.0
    foreach flop $group {
      set total [expr {$total + [lindex [instance_center $flop] 0]}]
    }
    lappend keyed [list $domain [expr {$total / [llength $group]}]]
  }
  set order {}
  foreach entry [lsort -real -index 1 $keyed] {
    lappend order {*}[order_chain [dict get $members [lindex $entry 0]] $across $first]
  }
  return $order
}

# Flops are cut into equal bands along the given axis, one band a chain. Chain c starts on the
# net in heads, and its last flop drives the port in tails, which was tied or driven until now.
proc stitch_scan_chains {flops axis across first heads tails enable map_file {domains {}}} {
  set block [ord::get_db_block]
  set index [expr {$axis eq "x" ? 1 : 2}]
  set flops [lsort -integer -index $index [lmap flop $flops { list $flop {*}[instance_center $flop] }]]
  set count [llength $flops]
  set chains [llength $heads]
  set map [open $map_file w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first_flop [expr {$chain * $count / $chains}]
    set last_flop [expr {($chain + 1) * $count / $chains - 1}]
    set band [lmap entry [lrange $flops $first_flop $last_flop] { lindex $entry 0 }]
    if {[dict size $domains] == 0} {
      set order [order_chain $band $across $first]
    } else {
      set order [order_by_domain $band $domains $across $first]
    }
    set previous [lindex $heads $chain]
    foreach flop $order {
      [$flop findITerm SE] connect $enable
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
      puts $map "$chain [$flop getName]"
    }

    set port [$block findBTerm [lindex $tails $chain]]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set drivers [lmap iterm [$tied getITerms] { $iterm getInst }]
      if {[llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
        odb::dbInst_destroy [lindex $drivers 0]
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    puts "scan: chain $chain holds [llength $order] flops"
  }
  close $map
}
