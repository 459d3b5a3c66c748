source [file join [file dirname [info script]] xwb_grade.sdc]
create_clock -name clk -period $core_period [get_ports clk]

# the views carry no input drive, which the model writer would count into every arc, and no
# derate, which the top adds. scan_en stays free because the top drives it from a register
set_load 5 [all_outputs]
