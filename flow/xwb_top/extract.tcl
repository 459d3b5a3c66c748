# Parasitics of the routed top as sign-off extracts them, for the hold pass of the fix stage.
# The router's own extraction read hold at FF in the scan modes up to 25 ps better than
# sign-off's extraction did, on the leaves of the scan_phase[0] tree toward the bus-side clock
# mux, so the fix stage pads hold on this extraction. Runs in openroad, whose extractor with the
# kit's rules is the one that sign-off runs.
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeram7_64x256.lef
read_lef $::env(SLICE_LEF)
read_def $::env(EXTRACT_DEF)

# any cell library sets the units of the kit's layer values
read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*] 0]
source $kit/setRC.tcl
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
