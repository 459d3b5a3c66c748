set block_dir $::env(BLOCK_DIR)
source [file dirname [info script]]/checks.tcl
file mkdir $block_dir

# the router's own commands, by the names that the stages call
set pnr_procs [expr {[info exists ::env(PNR_PROCS)] ? $::env(PNR_PROCS) : ""}]
if {![file isfile $pnr_procs]} {
  puts "error: PNR_PROCS names no file of router procedures ('$pnr_procs')"
  exit 1
}
source $pnr_procs

proc open_stage {name {corners {}}} {
  if {[llength $corners] > 0} {
    read_corner_views $corners
    set ::corners $corners
  } else {
    read_timing_views
    set ::corners slow
  }
  read_db $::block_dir/$name.odb
  if {[info exists ::test_modes]} {
    set_mode func
  }
  read_constraints $::sdc_file
  if {[llength [info procs adjust_constraints]] > 0} {
    adjust_constraints
  }
  set_wire_values
  set_dont_use $::dont_use_cells
}

# The scan modes join the functional one, each with a scene at every corner, so that repair
# sees the hold of the chains, which the functional mode does not time.
proc add_test_modes {} {
  foreach mode $::test_modes {
    set_mode $mode
    foreach corner $::corners {
      set blocks [expr {[info exists ::block_views] ? [dict get $::block_views $corner] : {}}]
      define_scene ${mode}_$corner -mode $mode -liberty [list {*}[corner_libs $corner] {*}$::sram_libs {*}$blocks]
    }
    read_constraints [file join [file dirname $::sdc_file] ${::design}_$mode.sdc]
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc save_stage {name} {
  write_db $::block_dir/$name.odb
  write_def $::block_dir/$name.def
}

# CI stops a run on any of these, so each one ends the script with an error
proc fail_stage {message} {
  puts "error: $message"
  exit 1
}

# tree and slack at each corner, then the worst paths over all
proc report_corners {} {
  foreach corner $::corners {
    puts "corner $corner"
    report_clock_corner $corner
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 3 -digits 1
  }
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 -group_path_count 3
  report_checks -path_delay min -fields {slew} -digits 1 -group_path_count 3
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# threshold shares and the area of hold buffers, over the cells without macros, taps and fill
proc report_shares {} {
  set counts {R 0 L 0 SL 0}
  set area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set area [expr {$area + $cell_area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      dict incr counts $vt
    }
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
      incr hold_count
    }
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  puts [format "shares: %d cells, %.1f um2; RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $total $area \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
  puts [format "shares: %d hold buffers, %.1f um2, %.1f%% of the cell area" $hold_count $hold_area \
    [expr {100.0 * $hold_area / $area}]]
}
