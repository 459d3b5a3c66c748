source [file dirname [info script]]/setup.tcl
source $flow_dir/common/stage.tcl

# Each view is written in a session of its own with one corner loaded, since with several
# loaded every view takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib [list {*}[corner_libs $corner] {*}$sram_libs] {
  read_liberty $lib
}

# The routed top is read flat, each slice by its netlist and parasitics, so that the model
# holds no error of the slice's own views.
read_kit_views
read_verilog $::env(SLICE_NETLIST)
read_verilog $netlist
link_design -hier $design
read_spef $::env(TOP_SPEF)
# the linker gives each slice a module of its own (xwb_slice_u_slice1 and on)
foreach slice [get_cells -filter "is_hierarchical == 1" u_slice*] {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

read_constraints $sdc_file
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEW_HOOK)] && $::env(VIEW_HOOK) ne ""} {
  source $::env(VIEW_HOOK)
}
write_timing_model -library_name ${design}_$corner $::env(VIEW_FILE)
