# worst setup path of each class of the flat design, with where its period goes
set load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc registers {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

proc macros {pattern} {
  set found {}
  foreach cell [get_cells -hierarchical *] {
    if {[string match fakeram* [get_property $cell ref_name]] && [regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

set stage {u_cipher\.g_stage\[\d+\]\.u_stage}
set slice_regs [registers {^u_slice\d+/}]
set branch_regs [registers {^u_bus_pipeline\.g_branch}]
set trunk_regs [registers {^u_bus_pipeline\.(u_trunk|admit_middle|abort_middle)}]
set banks [macros {g_bank}]
set key_rams [macros {u_key_ram}]

# class, then the selection of report_checks
set classes [list \
  round_loop [list -to [registers "$stage\\.state\\\["]] \
  key_schedule [list -to [registers "$stage\\.round_key|u_cipher\\.chain_key|u_tweak_engine\\.round_key"]] \
  tweak [list -to [registers {u_tweak_engine\.state|\.u_stage\.tweak|u_cipher\.chain_tweak}]] \
  bank_read [list -from $banks] \
  key_ram_read [list -from $key_rams] \
  sram_write [list -to [concat $banks $key_rams]] \
  ingress_port [list -from [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast s_axis_tdest* s_axis_tuser*}]] \
  ingress_tready [list -to [get_ports s_axis_tready]] \
  queue_dispatch [list -to [registers {^(u_ingress_queue|u_dispatch)\.}]] \
  trunk_hop [list -to $trunk_regs] \
  branch_hop [list -from [get_clocks clk_core] -to $branch_regs] \
  branch_to_slice [list -from $branch_regs -through [get_pins u_slice*/in_*]] \
  slice_to_top [list -through [get_pins u_slice*/stat_abort]] \
  channel_out [list -to [get_ports {ch*_valid ch*_data* ch*_first ch*_last ch*_abort ch*_lba*}]] \
  channel_ready [list -from [get_ports ch*_ready]] \
  ahb [list -from [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]] \
  crossing_core_bus [list -from [get_clocks clk_core] -to [get_clocks hclk]] \
  crossing_bus_core [list -from [get_clocks hclk] -to [get_clocks clk_core]] \
  counters [list -from [get_clocks clk_core] -to [registers {u_counter_cdc\.g_count}]] \
  slice_other [list -from $slice_regs -to $slice_regs] \
  any [list] \
]

proc field {text pattern {which 0}} {
  set found [regexp -all -inline -line $pattern $text]
  set values {}
  foreach {all value} $found {
    lappend values $value
  }
  if {[llength $values] <= $which} {
    return 0.0
  }
  return [lindex $values $which]
}

puts [format "%-17s %8s %8s %8s %8s %8s %8s %8s %8s  %s" class slack edge launch data capture uncert setup crpr "start -> end"]
foreach {name selection} $classes {
  with_output_to_variable report { report_checks -path_delay max {*}$selection -sort_by_slack -group_path_count 1 -format full -digits 1 }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $report -> slack]} {
    puts [format "%-17s no path" $name]
    continue
  }
  regexp -line {^Startpoint: (\S+)} $report -> start
  regexp -line {^Endpoint: (\S+)} $report -> end
  set edges [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $report]
  if {[llength $edges] == 6} {
    set launch_edge [lindex $edges 2]
    set capture_edge [lindex $edges 5]
  } else {
    set launch_edge 0.0
    set capture_edge [field $report {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+max_delay}]
  }
  set launch [field $report {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} 0]
  set capture [field $report {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} 1]
  set input [field $report {^\s*(-?[0-9.]+)\s+-?[0-9.]+ . input external delay}]
  set output [field $report {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay}]
  set uncertainty [field $report {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty}]
  set crpr [field $report {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism}]
  set setup [field $report {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time}]
  set arrival [field $report {^\s*(-?[0-9.]+)\s+data arrival time}]
  set data [expr {$arrival - $launch_edge - $launch - $input}]
  if {$output != 0.0} {
    set setup $output
  }
  puts [format "%-17s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s -> %s" $name $slack \
    [expr {$capture_edge - $launch_edge}] [expr {$launch + $input}] $data $capture $uncertainty $setup $crpr $start $end]
}
