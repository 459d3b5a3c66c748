source [file dirname [info script]]/setup.tcl
source $flow_dir/common/stage.tcl

read_db $::env(SOURCE_DB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_FILE)

# the netlist for LVS keeps taps and fill, and the supplies
write_verilog -include_pwr_gnd $::env(LVS_NETLIST)
