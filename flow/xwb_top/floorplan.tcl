source [file dirname [info script]]/setup.tcl
source $flow_dir/common/stage.tcl

read_kit_views
read_lef $slice_lef
read_timing_views
read_liberty $slice_lib
read_verilog $netlist
link_design $design
read_constraints $sdc_file
set_wire_values

# slices, each numbered by the channel port that its ch_valid drives
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xwb_slice"} {
    continue
  }
  set net [[$inst findITerm ch_valid] getNet]
  set channel ""
  foreach bterm [$net getBTerms] {
    regexp {^ch([0-9]+)_valid$} [$bterm getName] -> channel
  }
  if {$channel eq ""} {
    fail_stage "slice [$inst getName] drives no channel port from ch_valid"
  }
  dict set slices $channel $inst
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  fail_stage "expected slices on channels 0 to 7, found [lsort [dict keys $slices]]"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# outline
# The slices stand in a row above the port band from the west column on. The height follows
# from the strip's aspect ratio, and what the slices leave of it is the north band.
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
set slice_pitch [snap_up [expr {$slice_width + $slice_channel}] $slice_step_x]
set first_slice_x [snap_up [expr {$die_margin + $west_column}] $slice_step_x]
set slice_y [snap_up [expr {$die_margin + $port_rows * $row_height + $macro_halo}] $slice_step_y]
set core_right [snap_up [expr {$first_slice_x + 7 * $slice_pitch + $slice_width}] $site_width]
set die_width [expr {$core_right + $die_margin}]
set core_height [snap_up [expr {$die_width / $aspect_ratio - 2 * $die_margin}] [expr {8 * $row_height}]]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "outline: die %.3f x %.3f um, slices %.3f um apart (channels of %.3f um), north band %.3f um" \
  $die_width $die_height $slice_pitch [expr {$slice_pitch - $slice_width}] \
  [expr {$die_margin + $core_height - $slice_y - $slice_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin $core_right [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

dict for {channel slice} $slices {
  set x [expr {$first_slice_x + $channel * $slice_pitch}]
  place_macro -macro_name [$slice getName] -location [list $x $slice_y] -orientation R0
  $slice setPlacementStatus FIRM
}

# channel pins, each straight beneath the slice pin that drives it
set pin_depth 0.5
dict for {channel slice} $slices {
  set origin [$slice getLocation]
  foreach iterm [$slice getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match ch_* $name]} {
      continue
    }
    set net [$iterm getNet]
    set port ""
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    if {$port eq ""} {
      fail_stage "slice pin [$slice getName]/$name reaches no port"
    }
    set pin [lindex [[$iterm getMTerm] getMPins] 0]
    set shape [lindex [$pin getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set x [ord::dbu_to_microns [expr {[lindex $origin 0] + ([$shape xMin] + [$shape xMax]) / 2}]]
    set width [ord::dbu_to_microns [expr {[$shape xMax] - [$shape xMin]}]]
    place_pin -pin_name $port -layer $layer -location [list $x [expr {$pin_depth / 2}]] \
      -pin_size [list $width $pin_depth]
  }
}

# other pins: ingress at the middle of the north edge, bus and test ports on the west edge
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names $north_pins] \
  -region top:[expr {$middle - $north_pin_span / 2}]-[expr {$middle + $north_pin_span / 2}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# taps
# Rows in the channels between slices are cut away whole, since nothing there needs them.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [expr {$slice_pitch - $slice_width}] -halo_width_y $macro_halo

save_stage 1_floorplan
