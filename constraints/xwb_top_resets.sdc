# Both resets are asynchronous and enter through two-flop synchronizers. Their paths are bounded
# to one core period with no hold check. The bound ignores the clock's latency, so the input
# delay of 0 counts from the ideal edge rather than from the tree's mean arrival, which in the
# scan modes lies over a nanosecond later.
set_input_delay 0 -clock [get_clocks $core_clock] [get_ports rst_core_n]
set_input_delay 0 -clock [get_clocks $ahb_clock] [get_ports hresetn]
set_max_delay 833.3 -ignore_clock_latency -from [get_ports {rst_core_n hresetn}]
set_false_path -hold -from [get_ports {rst_core_n hresetn}]
