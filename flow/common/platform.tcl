set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_lefs [list $lef_dir/fakeram_256x128.lef $lef_dir/fakeram7_64x256.lef]
set sram_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib]

# slow corner, every threshold voltage
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# the platform's own bars, the flop that has no scan twin, and SLVT, which is held to a quarter of the cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc read_kit_views {} {
  foreach lef [list $::tech_lef {*}$::cell_lefs {*}$::sram_lefs] {
    read_lef $lef
  }
}

proc read_timing_views {} {
  foreach lib [list {*}$::slow_libs {*}$::sram_libs] {
    read_liberty $lib
  }
}

# one corner's cell libraries; where the kit holds two releases of a library, the first is taken
proc corner_libs {corner} {
  set code [dict get {slow SS typical TT fast FF} $corner]
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]] 0]
    }
  }
  return $libs
}

# The SRAMs have a single view, which serves every corner. Hardened blocks have one a corner,
# named in block_views.
proc read_corner_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set blocks [expr {[info exists ::block_views] ? [dict get $::block_views $corner] : {}}]
    foreach lib [list {*}[corner_libs $corner] {*}$::sram_libs {*}$blocks] {
      read_liberty -corner $corner $lib
    }
  }
}

# the platform's wire values, with clock wires taken as M5 rather than the platform's 51 ohm/um
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  read_extraction_rules $::platform_dir/rcx_patterns.rules
}

# fill of each threshold voltage, since a gap takes the implant of its neighbours, and the cells
# that have no function and stay out of the final netlist
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_cells [list $tap_master {*}$fill_cells]
