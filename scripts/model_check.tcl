set kit $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]] 0]
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeram7_64x256.lib

# either the model in a wrapper of the same ports, or the routed top flat
if {[info exists ::env(CHECK_MODEL)]} {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design xwb_top_model
  source constraints/xwb_grade.sdc
  create_clock -name clk_core -period $core_period [get_ports clk_core]
  create_clock -name hclk -period 1250 [get_ports hclk]
  create_clock -name scan_clk -period 1000 [get_ports scan_clk]
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  set_load 5 [all_outputs]

  # the model's clock tree paths count only where the clock propagates
  set_propagated_clock [all_clocks]
} else {
  set inputs $::env(CHECK_INPUTS)
  read_verilog $inputs/xwb_slice.v
  read_verilog $inputs/xwb_top.v
  link_design xwb_top
  read_spef $inputs/xwb_top.spef
  foreach slice [get_cells u_slice*] {
    read_spef -path [get_full_name $slice] $inputs/xwb_slice.spef
  }
  source constraints/xwb_top_views.sdc
  set_propagated_clock [all_clocks]
}

# Every port is timed from or to the ideal edge at the clock port of its interface. The
# model's arcs hold the tree, which the flat top propagates.
set clock_ports {clk_core hclk scan_clk}
set held_ports {scan_mode scan_en}
set port_clocks {
  {h* irq} hclk
  {hresetn} hclk
  {scan_ph_reset} scan_clk
  {*} clk_core
}
proc port_clock {name} {
  foreach {patterns clock} $::port_clocks {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $clock
      }
    }
  }
}

set probed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $held_ports} {
    continue
  }
  set clock [port_clock $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock [get_clocks $clock] $port
  } else {
    set_output_delay 0 -clock [get_clocks $clock] $port
  }
  lappend probed [list $port $name $clock]
}

# An input that nothing reads has no timing, which the timer gives as a slack of 0.
proc slack_ps {port side} {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
    return none
  }
  set value [get_property $port slack_$side]
  if {$value eq "INF" || abs($value) > 1e6} {
    return none
  }
  return [format %.2f $value]
}

set table [open $::env(CHECK_TABLE) w]
puts $table "# port direction clock setup_slack_ps hold_slack_ps ($corner)"
foreach entry $probed {
  lassign $entry port name clock
  puts $table [format "%s %s %s %s %s" $name [get_property $port direction] $clock \
    [slack_ps $port max] [slack_ps $port min]]
}
close $table
puts "model_check: [llength $probed] ports written to $::env(CHECK_TABLE)"
