source [file join [file dirname [info script]] xwb_grade.sdc]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period 1250 [get_ports hclk]

# scan clock and its phases, which clock only the scan logic in functional mode
create_clock -name scan_clk -period 1000 [get_ports scan_clk]
set phase_edges {{1 5 9} {3 7 11} {5 9 13} {7 11 15}}
for {set group 0} {$group < 4} {incr group} {
  set phase_driver [get_pins -of_objects [get_nets "scan_phase\[$group\]"] -filter "direction == output"]
  create_generated_clock -name scan_ph$group -source [get_ports scan_clk] -edges [lindex $phase_edges $group] $phase_driver
}

# The views are of functional mode. They carry no input drive, which the model writer would
# count into every arc, and no derate, uncertainty or port budget, which the chip adds.
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set_load 5 [all_outputs]
