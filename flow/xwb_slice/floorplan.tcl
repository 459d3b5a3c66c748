source [file dirname [info script]]/setup.tcl
source $flow_dir/common/stage.tcl

read_kit_views
read_timing_views
read_verilog $netlist
link_design $design
read_constraints $sdc_file
set_wire_values

# synthesized area, with what the scan flops will add
set block [ord::get_db_block]
set cell_area 0.0
set scan_area 0.0
set sram_area 0.0
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QN?(x[0-9]+)_(.*)$} [$master getName] -> edge size suffix]} {
    set twin [[ord::get_db] findMaster SDF${edge}${size}_$suffix]
    set scan_area [expr {$scan_area + [master_area $twin] - $area}]
  }
}

# memories by master
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}
set banks [instances_of fakeram_256x128]
set key_rams [instances_of fakeram7_64x256]
if {[llength $banks] != 4 || [llength $key_rams] != 1} {
  fail_stage "expected four bank RAMs and one key RAM, found [llength $banks] and [llength $key_rams]"
}
set key_ram [lindex $key_rams 0]
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set key_width [ord::dbu_to_microns [[$key_ram getMaster] getWidth]]
set key_height [ord::dbu_to_microns [[$key_ram getMaster] getHeight]]

# outline
# The outline is the frozen one. The width is the row of memories along the north edge with
# three pin channels, which the memories' masters must still fill; the height is frozen. The
# design fits when its synthesized cells with their scan flops, the memories and taps every
# 25 um in each row take no more than the target utilization of the core before the clock tree
# and timing repair add to it; the routed area of the frozen RTL took 53.0%.
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
set tap_distance 25.0
set tap_width [ord::dbu_to_microns [[[ord::get_db] findMaster $tap_master] getWidth]]
set core_width $frozen_core_width
set core_height $frozen_core_height
set row_width [snap_up [expr {4 * $bank_width + $key_width + 3 * $pin_channel}] [expr {8 * $site_width}]]
if {abs($row_width - $core_width) > 1e-6} {
  fail_stage [format "the row of memories and pin channels is %.3f um wide, the frozen core %.3f um" \
    $row_width $core_width]
}
set rows [expr {round($core_height / $row_height)}]
if {abs($rows * $row_height - $core_height) > 1e-6} {
  fail_stage [format "the frozen core height %.3f um is not a whole number of rows" $core_height]
}
set core_area [expr {$core_width * $core_height}]
set tap_share [expr {$tap_width / $tap_distance + 2 * $tap_width / $core_width}]
set fit [expr {($cell_area + $scan_area + $sram_area) / $core_area + $tap_share}]
set routed_estimate [expr {(($cell_area + $scan_area) * $area_growth + $sram_area) / $core_area + $tap_share}]
puts [format "outline: cells %.1f um2, scan %.1f um2, memories %.1f um2, taps %.1f%% of the core" \
  $cell_area $scan_area $sram_area [expr {100 * $tap_share}]]
puts [format "outline: frozen core %.3f x %.3f um (%d rows), %.1f%% before the tree and repair, %.1f%% estimated routed" \
  $core_width $core_height $rows [expr {100 * $fit}] [expr {100 * $routed_estimate}]]
if {$fit > $target_utilization} {
  fail_stage [format "the design takes %.1f%% of the frozen core before the tree and repair, above %.0f%%" \
    [expr {100 * $fit}] [expr {100 * $target_utilization}]]
}
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# memories
# Every pin of these memories is on their west edge. The two banks of a pair face each other
# across a pin channel, the pairs stand back to back, and the key RAM faces west from the
# north-east corner toward the slot table and tweak engine.
set core_left $die_margin
set core_right [expr {$die_margin + $core_width}]
set core_top [expr {$die_margin + $core_height}]
# place_macro moves a macro up onto the 0.048 um grid of M4 and M5, so each top edge is first
# brought down onto that grid to keep the macro inside the core
set macro_grid 0.048
proc macro_bottom {height} {
  expr {floor(($::core_top - $height) / $::macro_grid + 1e-9) * $::macro_grid}
}
set bank_bottom [macro_bottom $bank_height]
set bank_left [list \
  $core_left \
  [expr {$core_left + $bank_width + $pin_channel}] \
  [expr {$core_left + 2 * $bank_width + $pin_channel}] \
  [expr {$core_left + 3 * $bank_width + 2 * $pin_channel}]]
set bank_orientation {MY R0 MY R0}
foreach bank $banks left $bank_left orientation $bank_orientation {
  place_macro -macro_name [$bank getName] -location [list $left $bank_bottom] -orientation $orientation
}
set key_left [expr {floor(($core_right - $key_width) / $site_width) * $site_width}]
place_macro -macro_name [$key_ram getName] -location [list $key_left [macro_bottom $key_height]] -orientation R0
foreach inst [list {*}$banks $key_ram] {
  $inst setPlacementStatus FIRM
}

# pins
place_block_pins

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 1_floorplan
