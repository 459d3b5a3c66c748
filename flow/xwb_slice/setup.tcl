set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl

set design xwb_slice
set hardened 1
set netlist $::env(NETLIST)
set sdc_file $::env(SDC_FILE)

# outline
# The outline is frozen (specification, Outline at RTL freeze): 586 rows of the 148.176 um
# core width, at 53% of the routed area of the frozen RTL. The floorplan takes these figures
# and fails if the synthesized netlist with its scan flops, SRAMs and taps does not fit.
set frozen_core_width 148.176
set frozen_core_height 158.220
set target_utilization 0.53
set utilization_tolerance 0.04
set die_margin 2.16
set pin_channel 16.0
set macro_halo 2.0
set macro_orientations {R0 MY}

# growth of the scan netlist through the clock tree and timing repair to routing
set area_growth 1.16

# pins
set north_pins {in_* admit_ok stat_* clk rst_n scan_*}
set south_pins {ch_*}
set pin_sides [list $north_pins top $south_pins bottom]
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing and supply
set min_routing_layer M2
set max_routing_layer M6
set max_supply_layer M6

# scan
set scan_chains 4
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_sources [list $scan_enable_port]

# placement
set place_density 0.45

proc place_block_pins {} {
  foreach {patterns edge} [list $::north_pins top $::south_pins bottom] {
    set names {}
    foreach port [get_ports $patterns] {
      lappend names [get_full_name $port]
    }
    set_io_pin_constraint -pin_names $names -region $edge:*
  }
  place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}

# clock tree, in ps
set clock_skew 30
set clock_slew 55
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# repair
set hold_margin 5
# last misses on the routed database, in ps
set eco_setup_aim 12.0
set eco_hold_aim 5.0
set eco_rounds 12
set eco_path_count 200
set eco_setup_margin 5
set hold_buffer_percent 10
set hold_missed_ends_only 0

# The channel port lies beneath the slice and its budgets count from the slice's own mean
# arrival, while at the top the early and late derates on the tree up to the slice's clock pin
# open a gap that the top's port buffer only partly covers. The layout pads the channel paths
# for an input that comes this much earlier and outputs that must hold this much longer than the
# budgets say. A pad of 50 ps left 35 to 55 ps of hold at FF on every ch_ready at the top, and
# one of 15 ps left -0.8 ps at ch7_ready in flat timing at FF.
set channel_hold_margin 25
proc adjust_constraints {} {
  set outside [at_mean_arrival clk]
  set margin [expr {-$::channel_hold_margin}]
  set_input_delay {*}$outside -min $margin [get_ports ch_ready]
  set_output_delay {*}$outside -min $margin [get_ports {ch_valid ch_data* ch_first ch_last ch_abort ch_lba*}]
}

# global routing
set scan_held_ports {scan_en}
set route_adjustment 0.25
