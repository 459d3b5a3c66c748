# gatesyn tools/synth.tcl TOP OUT FILES..
set top [lindex $argv 0]
set out [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out

# slow corner, three thresholds, macros last for the units
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# the platform's list, with the clock gate of the RTL freed, and rising-edge flops that
# the scan swap knows (DFFHQx4 has no scan twin)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFL*_ASAP7* DFFASR*_ASAP7*}
unset_dont_use ICGx1_ASAP7_75t_R

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$top eq "xwb_top"} {
  read_rtl -top $top -blackbox xwb_slice -ignore_assertions $sources
} else {
  read_rtl -top $top -ignore_assertions $sources
}

# keep the clock nets of the top under their names, so that the constraints can find their drivers
# and the clock muxes as the single cells of the RTL
if {$top eq "xwb_top"} {
  set_dont_touch [get_nets {scan_phase[*] clk_group[*] clk_top[*] clk_middle clk_host}]
  set_dont_touch [get_cells -hierarchical *clock_mux*u_cell]
}

set mode func
read_sdc -read_dir /opt/signoff constraints/${top}_func.sdc

# the scan clocks of the top reach the functional registers through the clock muxes here, whatever
# scan_mode holds, and that relaxes every clock; the functional mode has no use for them
if {$top eq "xwb_top"} {
  delete_generated_clock [get_clocks scan_ph*]
  delete_clock [get_clocks scan_clk]
}

# five percent late derate beyond sign-off's, as room for what layout loses. Sign-off counts port
# budgets from the registers' mean clock arrival, so no tree latency is credited at the ports
set_layout_estimate -figures {derate 0.05 latency 0 latency_growth 0}
synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v

# threshold shares
array set count {RVT 0 LVT 0 SLVT 0 other 0}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  switch -glob $name {
    *_ASAP7_75t_R { incr count(RVT) }
    *_ASAP7_75t_L { incr count(LVT) }
    *_ASAP7_75t_SL { incr count(SLVT) }
    default { incr count(other) }
  }
}
set total [expr {$count(RVT) + $count(LVT) + $count(SLVT)}]
set share [open $out/thresholds.txt w]
foreach vt {RVT LVT SLVT} {
  puts $share [format "%-5s %7d %5.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max($total, 1)}]]
}
puts $share [format "%-5s %7d" macros $count(other)]
close $share
