source [file dirname [info script]]/setup.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/clock.tcl

open_stage 2_place {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
skip_crosstalk_repair
close_reachable_ends

# clock muxes
set block [ord::get_db_block]
set muxes {}
foreach name $clock_mux_nets {
  set driver [net_driver [$block findNet $name]]
  if {$driver eq "NULL" || ![string match $clock_mux_master [[[$driver getInst] getMaster] getName]]} {
    fail_stage "clock net $name is not driven by a clock mux"
  }
  lappend muxes [$driver getInst]
}
place_at_loads $muxes Y
detailed_placement

# clock trees
# The core clock's tree runs from its pin at the middle of the north edge through the group and
# top muxes to the slices and the top's registers, and the bus clock's from the west edge. The
# slices' models give the delay of their own trees, which the tree takes in, so the slices'
# registers and the top's meet.
set stand_ins [stand_in_for_muxes $muxes $mux_clock_pins Y $mux_stand_in]
detailed_placement
build_clock_tree $clock_skew $clock_slew $clock_buffers
restore_muxes $stand_ins $mux_clock_pins Y
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slices' clock
# The tree builder takes each slice's own tree from its view and clocks the slices' registers
# with the top's, around one mean arrival, so that one latency at the clk_core pin describes the
# block. Flat timing of a layout whose slice pins took two more delay buffers found the slices'
# registers 65 to 85 ps after the top's at SS.
set top_pins {}
foreach name {clk_top[0] clk_top[1] clk_top[2] clk_top[3] clk_middle} {
  lappend top_pins {*}[register_clock_pins [$block findNet $name]]
}
puts [format "clock: top registers at %.1f ps" [mean_pin_arrival $top_pins]]
foreach inst [memory_instances] {
  if {[[$inst getMaster] getName] eq "xwb_slice"} {
    puts [format "clock: %s pin at %.1f ps" [$inst getName] [pin_arrival [$inst findITerm clk]]]
  }
}

# phase generator
# The tree builder clocks the two phase registers apart, by the trees behind their phases. The
# phase reset input counts from their mean, so both take the later clock.
set phase_pins {}
foreach inst [$block getInsts] {
  if {[string match $phase_registers [$inst getName]]} {
    lappend phase_pins [$inst findITerm CLK]
  }
}
if {[llength $phase_pins] != 2} {
  fail_stage "expected two phase registers, found [llength $phase_pins]"
}
share_clock_net $phase_pins
estimate_parasitics -placement

# phase pins of the muxes
# In the scan modes a register is clocked at its mux's phase pin plus the tree behind the mux,
# which the core or bus clock measures from the mux's other pin. Each phase pin is delayed until
# that sum is the same at every mux, so that each phase reaches its registers as evenly as the
# core clock and the phases stay their period apart. Phase g rises g scan clock periods after
# phase 0.
set scan_period 1000.0

set core_pins {}
foreach name {clk_top[0] clk_top[1] clk_top[2] clk_top[3] clk_middle} {
  lappend core_pins {*}[register_clock_pins [$block findNet $name]]
}
set core_mean [mean_pin_arrival $core_pins]
set reach {}
foreach mux $muxes name $clock_mux_nets {
  set phase 0
  regexp {^clk_group\[([0-3])\]$} $name -> phase
  set registers [register_clock_pins [$block findNet $name]]
  set tree [expr {[llength $registers] > 0 ? [mean_pin_arrival $registers] : $core_mean}]
  set phase_arrival [expr {[pin_arrival [$mux findITerm $mux_phase_pin]] - $phase * $scan_period}]
  dict set reach $name [expr {$phase_arrival - [pin_arrival [$mux findITerm $mux_clock_pins]] + $tree}]
}
set latest [tcl::mathfunc::max {*}[dict values $reach]]
foreach mux $muxes name $clock_mux_nets {
  set lag [expr {$latest - [dict get $reach $name]}]
  set count 0
  if {$lag > 5.0} {
    set phase_pins [list [$mux findITerm $mux_phase_pin]]
    set aim [expr {[pin_arrival [$mux findITerm $mux_phase_pin]] + $lag}]
    set count [delay_clock_pins $phase_pins $aim $clock_delay_buffer \
      "phase_delay_[string map {[ _ ] {}} $name]"]
  }
  puts [format "clock: %s phase pin %.1f ps behind the latest mux, %d delay buffers" $name $lag $count]
}
detailed_placement
estimate_parasitics -placement

# scan enable registers
# In the scan modes each phase reaches the slices and the top's registers through a mux and the
# tree, while the registers that retime the scan enable sit on the phase nets themselves. Each
# stands amid the pins that it drives, and a chain of buffers clocks it as late as the
# registers that it feeds, so that the enables need no hold cells and the phases' port budgets
# count from the tree.
set core_mean [mean_pin_arrival $core_pins]
set enable_registers {}
foreach inst [$block getInsts] {
  if {[string match $scan_enable_registers [$inst getName]]} {
    lappend enable_registers $inst
  }
}
place_at_loads $enable_registers QN
detailed_placement
estimate_parasitics -placement
for {set group 0} {$group < 4} {incr group} {
  set mux [net_driver [$block findNet "clk_group\[$group\]"]]
  set mux [$mux getInst]
  set aim [expr {$core_mean - [pin_arrival [$mux findITerm $mux_clock_pins]] + [pin_arrival [$mux findITerm $mux_phase_pin]]}]
  # Each register gets a chain of its own at its place, since the registers of one phase may
  # stand hundreds of microns apart and a shared chain's tail then skews them (150 ps in group 3).
  set name scan_enable_clock_$group
  foreach pin [register_clock_pins [$block findNet "scan_phase\[$group\]"]] {
    set count [delay_clock_pins [list $pin] $aim $clock_delay_buffer $name]
    puts [format "clock: scan enable register %s of phase %d at %.1f ps behind %d buffers, aim %.1f ps" \
      [[$pin getInst] getName] $group [pin_arrival $pin] $count $aim]
    set name scan_enable_clock_${group}_[incr chains($group)]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
report_corners

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
if {"cts" in $test_mode_stages} {
  add_test_modes
}
estimate_parasitics -placement

# repair at both corners
repair_design
repair_timing -setup -skip_last_gasp
repair_hold_timing $hold_margin $hold_buffer_percent $hold_missed_ends_only
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corners
report_design_area
report_shares
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_cts
