source [file join [file dirname [info script]] xwb_grade.sdc]
if {$mode eq "func"} {
  create_clock -name clk -period $core_period [get_ports clk]
  set_clock_uncertainty -setup 25 [get_clocks clk]
} else {
  create_clock -name clk -period 4000 [get_ports clk]
  set_clock_uncertainty -setup 120 [get_clocks clk]
}
set_clock_uncertainty -hold 10 [get_clocks clk]

source $here/xwb_derates.sdc
