source [file dirname [info script]]/setup.tcl
source $flow_dir/common/stage.tcl

# Each view is written in a session of its own with one corner loaded, since with several
# loaded every view takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set corner_code [dict get {slow SS typical TT fast FF} $corner]
# where the kit holds two releases of a library, the platform's lists take the first
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_*.lib*]] 0]
  }
}
foreach lib $sram_libs {
  read_liberty $lib
}

# a placed slice has ideal clocks and estimated wires, a routed one its tree and extracted wires
set stage $::env(VIEW_STAGE)
read_db $block_dir/$stage.odb
read_constraints $sdc_file
set_wire_values
if {[string match 2_* $stage]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  extract_timing_parasitics
}
if {[info exists ::env(VIEW_HOOK)] && $::env(VIEW_HOOK) ne ""} {
  source $::env(VIEW_HOOK)
}
write_timing_model -library_name ${design}_$corner $::env(VIEW_FILE)
