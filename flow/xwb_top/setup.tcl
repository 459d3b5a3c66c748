set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl

set design xwb_top
set grade [expr {[info exists ::env(XWB_GRADE)] ? $::env(XWB_GRADE) : 1200}]
set hardened 0
set netlist $::env(NETLIST)
set sdc_file $::env(SDC_FILE)
set slice_lef $::env(SLICE_DIR)/xwb_slice.lef
set slice_lib $::env(SLICE_DIR)/xwb_slice.lib
set block_views [dict create slow $slice_lib typical $::env(SLICE_DIR)/xwb_slice_typical.lib \
  fast $::env(SLICE_DIR)/xwb_slice_fast.lib]

# outline
set aspect_ratio 6.0
set die_margin 2.16
set west_column 24.0
set slice_channel 8.0
set max_slice_channel 10.0
set macro_halo 2.0

# The slices stand above a band of rows that holds the buffers of the channel ports beneath
# them, clear of the slices' halo.
set port_rows 6
set macro_orientations {R0}

# Slices stand on a common multiple of the pitches of the tracks that they use (M1 to M6), so
# that their pins and wires stay on the top's tracks.
set slice_step_x 0.144
set slice_step_y 0.192

# pins
set north_pins {s_axis_* clk_core rst_core_n}
set north_pin_span 120.0
set west_pins {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hrdata* hreadyout hresp irq scan_*}
set pin_sides [list $north_pins top $west_pins left {ch*} bottom]
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing and supply
set min_routing_layer M2
set max_routing_layer M7
set max_supply_layer M9
set bump_pitch 50.0

# scan
# The top's own flops join the four chains of group 0 behind slice 1. The phase generator and the
# scan-enable registers keep plain flops, since they run the shift themselves. So do the first
# stages of the synchronizers, which must feed their second stage and nothing else, and both
# stages of the reset synchronizers, whose inputs stay asynchronous in the scan modes.
set scan_chains 16
set scan_in_port scan_in
set scan_out_port scan_out
set top_chains 4
set scan_exclude {u_scan_phase.* u_scan_enable.* *.first_stage* *reset*_sync.*}
set scan_enable_sources {u_slice0/scan_en}

# placement
set place_density 0.50

# clock tree, in ps
# Each mux is one AO22 cell that passes clk_core (hclk for the bus) on B1 and its scan phase on A1.
set clock_mux_nets {clk_group[0] clk_group[1] clk_group[2] clk_group[3] clk_top[0] clk_top[1] clk_top[2] clk_top[3] clk_middle clk_host}
set clock_mux_master AO22x2_ASAP7_75t_R
set mux_clock_pins B1
set mux_phase_pin A1
set mux_stand_in BUFx2_ASAP7_75t_R
set clock_delay_buffer BUFx4_ASAP7_75t_R
set phase_registers u_scan_phase.*
set scan_enable_registers u_scan_enable.*
set scan_group_registers u_scan_enable.group_stage*
set clock_skew 30

set clock_slew 55
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# repair, in the functional mode and both scan modes
# The scan modes join from global routing on. At the clock tree stage their estimates of the
# long phase trees padded hold at the ingress inputs far beyond what routed wires need, and the
# padding cost the functional setup there (7.5% against 8.6% of the cell area in hold buffers,
# worst functional setup -6 ps against -23 ps, on otherwise equal runs).
set test_modes {shift capture}
set test_mode_stages {groute eco}
set hold_margin 5

# Sign-off's extraction read hold at FF 12 ps worse than the router's on the top's gated trunk to
# branch paths (launch clock 13 ps later, capture clock 17.5 ps later, data 7 ps faster), so the
# routed repair and the fix stage keep 15 ps.
set routed_hold_margin 15
# last misses on the routed database, in ps
# Flat timing counts the ingress budgets from the mean of both levels' registers, which lay 8 ps
# after the top's own at SS, so the top aims higher than the slice.
set eco_setup_aim 25.0
set eco_hold_aim 15.0
set eco_rounds 12
set eco_path_count 200
# The routed repair aims at the same 25 ps: on the layout built with 10 it ended at +11.8 ps in
# the router's view, sign-off read +3.0 ps and flat timing -8 ps on s_axis_tvalid into
# u_ingress_queue.count[1].
set eco_setup_margin 25

# The port budgets count from the mean arrival, and the early and late derates on the long tree
# open a gap at the ingress and bus inputs that hold repair fills; it needs more than the
# repair's own share of new cells.
set hold_buffer_percent 25

# Ends that meet hold get no padding here, which otherwise spends hundreds of cells on the
# ingress and bus inputs.
set hold_missed_ends_only 1

# global routing
set scan_held_ports {scan_mode scan_en}
set route_adjustment 0.25
