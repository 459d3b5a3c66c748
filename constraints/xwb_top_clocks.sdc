source [file join [file dirname [info script]] xwb_grade.sdc]
if {$mode eq "func"} {
  create_clock -name clk_core -period $core_period [get_ports clk_core]
  set_clock_uncertainty -setup 25 [get_clocks clk_core]
  create_clock -name hclk -period 1250 [get_ports hclk]
  set_clock_uncertainty -setup 35 [get_clocks hclk]
}

# scan clock and its four phases
create_clock -name scan_clk -period 1000 [get_ports scan_clk]
set phase_edges {{1 5 9} {3 7 11} {5 9 13} {7 11 15}}
for {set group 0} {$group < 4} {incr group} {
  set phase_driver [get_pins -of_objects [get_nets "scan_phase\[$group\]"] -filter "direction == output"]
  create_generated_clock -name scan_ph$group -source [get_ports scan_clk] -edges [lindex $phase_edges $group] $phase_driver
}
set_clock_uncertainty -setup 120 [get_clocks {scan_clk scan_ph*}]

set_clock_uncertainty -hold 10 [all_clocks]

if {$mode eq "func"} {
  set core_clock clk_core
  set ahb_clock hclk
  set group_clock {clk_core clk_core clk_core clk_core}
} else {
  set core_clock scan_ph0
  set ahb_clock scan_ph0
  set group_clock {scan_ph0 scan_ph1 scan_ph2 scan_ph3}
}

# In the scan modes the tester changes each functional input, and strobes each functional
# output, once in its 4 ns cycle, 2 ns after the phase that captures or launches the port
# reaches the registers. The outputs then have 2 ns to settle and 2 ns to hold.
set tester_offset 2000

source $here/xwb_derates.sdc
