# Both resets are asynchronous and enter through two-flop synchronizers. Their paths are bounded
# to one core period with no hold check. The bound ignores the clock's latency, so the input
# delay of 0 counts from the ideal edge of a clock that starts at a port, rather than from the
# tree's mean arrival. In the scan modes that is scan_clk, since a phase starts behind the phase
# generator and would carry its latency into the launch.
if {$mode eq "func"} {
  set core_reset_clock $core_clock
  set ahb_reset_clock $ahb_clock
} else {
  set core_reset_clock scan_clk
  set ahb_reset_clock scan_clk
}
set_input_delay 0 -clock [get_clocks $core_reset_clock] [get_ports rst_core_n]
set_input_delay 0 -clock [get_clocks $ahb_reset_clock] [get_ports hresetn]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n hresetn}]
set_false_path -hold -from [get_ports {rst_core_n hresetn}]
