source [file dirname [info script]]/setup.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/scan.tcl

read_liberty $slice_lib
open_stage 1_pdn

swap_scan_flops $scan_exclude
global_connect

# chains of group 0, from a first placement
# Until now slice 1 drives scan_out[0] to scan_out[3]. Each of these chains now goes on from
# slice 1 through a band of the north strip, one clock domain after another, each east along
# its lower half and back west along its upper half, and on to its port. The flops shift with
# group 0's registered scan enable, which the slices of group 0 take too.
global_placement -density $place_density
set block [ord::get_db_block]
set heads {}
set tails {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set tail "$scan_out_port\[$chain\]"
  lappend heads [[$block findBTerm $tail] getNet]
  lappend tails $tail
}
set enable ""
foreach iterm [[lindex $heads 0] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] && [$iterm isOutputSignal]} {
    set enable [[$inst findITerm scan_en] getNet]
  }
}
if {$enable eq ""} {
  fail_stage "no slice drives $scan_out_port\[0\], so group 0 has no scan enable to take"
}
# clock domain of each flop, the clock mux whose tree reaches it directly or through a clock gate
set domains {}
foreach flop [scan_flops] {
  set net [[$flop findITerm CLK] getNet]
  while {[lsearch -exact $clock_mux_nets [string map {\\ {}} [$net getName]]] < 0} {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      fail_stage "[$flop getName] is clocked from [$net getName], which no clock mux reaches"
    }
    set net [[$gate findITerm CLK] getNet]
  }
  dict set domains [$flop getName] [$net getName]
}
stitch_scan_chains [scan_flops] y y rising $heads $tails $enable $block_dir/scan_chains.txt $domains

# the links out of slice 1 still carry the ports' names, which a netlist writer joins to the ports
set chain 0
foreach net $heads {
  $net rename "group0_scan_link_$chain"
  incr chain
}

save_stage 1_scan
