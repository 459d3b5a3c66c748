module xwb_top (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [2:0]   s_axis_tdest,
  input  logic [45:0]  s_axis_tuser,

  output logic         ch0_valid,
  output logic [31:0]  ch0_data,
  output logic         ch0_first,
  output logic         ch0_last,
  output logic         ch0_abort,
  output logic [39:0]  ch0_lba,
  input  logic         ch0_ready,
  output logic         ch1_valid,
  output logic [31:0]  ch1_data,
  output logic         ch1_first,
  output logic         ch1_last,
  output logic         ch1_abort,
  output logic [39:0]  ch1_lba,
  input  logic         ch1_ready,
  output logic         ch2_valid,
  output logic [31:0]  ch2_data,
  output logic         ch2_first,
  output logic         ch2_last,
  output logic         ch2_abort,
  output logic [39:0]  ch2_lba,
  input  logic         ch2_ready,
  output logic         ch3_valid,
  output logic [31:0]  ch3_data,
  output logic         ch3_first,
  output logic         ch3_last,
  output logic         ch3_abort,
  output logic [39:0]  ch3_lba,
  input  logic         ch3_ready,
  output logic         ch4_valid,
  output logic [31:0]  ch4_data,
  output logic         ch4_first,
  output logic         ch4_last,
  output logic         ch4_abort,
  output logic [39:0]  ch4_lba,
  input  logic         ch4_ready,
  output logic         ch5_valid,
  output logic [31:0]  ch5_data,
  output logic         ch5_first,
  output logic         ch5_last,
  output logic         ch5_abort,
  output logic [39:0]  ch5_lba,
  input  logic         ch5_ready,
  output logic         ch6_valid,
  output logic [31:0]  ch6_data,
  output logic         ch6_first,
  output logic         ch6_last,
  output logic         ch6_abort,
  output logic [39:0]  ch6_lba,
  input  logic         ch6_ready,
  output logic         ch7_valid,
  output logic [31:0]  ch7_data,
  output logic         ch7_first,
  output logic         ch7_last,
  output logic         ch7_abort,
  output logic [39:0]  ch7_lba,
  input  logic         ch7_ready,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic         hwrite,
  input  logic         hready,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         scan_ph_reset,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // admission round trip, counted for the outer slices (dispatch, trunk, branch out and back)
  // a header decided in cycle 0 reaches slice 0 in cycle 3, its slot state changes for cycle 4 and its
  // admit_ok register for cycle 5, and the change reaches the dispatch logic in cycle 8, so admit_ok
  // is ignored in cycles 1 to 7
  localparam int FORWARD_STAGES = 3;
  localparam int SLICE_ADMIT_STAGES = 2;
  localparam int RETURN_STAGES = 3;
  localparam int ADMIT_LOCKOUT = FORWARD_STAGES + SLICE_ADMIT_STAGES + RETURN_STAGES - 1;

  logic [3:0] scan_phase;
  logic [3:0] group_scan_en;
  logic [3:0] clk_group;
  logic [3:0] clk_top;
  logic       clk_middle;
  logic       clk_host;

  logic       core_reset_sync_n;
  logic       rst_middle_n;
  logic [2:0] core_ready_pipe;
  logic       core_ready;
  logic       core_ready_host;
  logic       core_reset_host;
  logic       host_reset_sync_n;
  logic       rst_host_n;
  logic       host_reset_core_n;

  logic         head_valid;
  logic         head_key;
  logic         head_clear;
  logic         head_first;
  logic         head_last;
  logic         head_short;
  logic         head_long;
  logic         head_tail;
  logic         head_tlast;
  logic [2:0]   head_dest;
  logic [5:0]   head_slot;
  logic [39:0]  head_lba;
  logic [255:0] head_data;
  logic         head_consume;
  logic         next_valid;
  logic         next_key;
  logic         next_first;
  logic         next_tail;
  logic [2:0]   next_dest;
  logic [5:0]   next_slot;
  logic [39:0]  next_lba;

  logic [7:0]   bus_valid;
  logic [7:0]   bus_probe;
  logic         bus_key_write;
  logic         bus_first;
  logic         bus_last;
  logic         bus_bad;
  logic [255:0] bus_data;
  logic [39:0]  bus_lba;
  logic [5:0]   bus_key_slot;
  logic         drop_short;
  logic         drop_long;
  logic         drop_key;

  logic [7:0]        slice_rst_n;
  logic [7:0]        in_valid;
  logic [7:0]        in_first;
  logic [7:0]        in_last;
  logic [7:0]        in_bad;
  logic [7:0][255:0] in_data;
  logic [7:0][39:0]  in_lba;
  logic [7:0][5:0]   in_key_slot;
  logic [7:0]        in_key_write;
  logic [7:0]        in_probe;
  logic [7:0]        admit_ok;
  logic [7:0]        stat_abort;
  logic [7:0]        admit_middle;
  logic [7:0]        abort_middle;
  logic [3:0][3:0]   chain_link;

  logic         command_write;
  logic         command_clear;
  logic [5:0]   command_slot;
  logic [255:0] staging_key;
  logic         command_busy;
  logic         command_lost;
  logic         core_pending;
  logic         core_clear;
  logic [5:0]   core_slot;
  logic [255:0] core_key;
  logic         command_inserted;
  logic [3:0][31:0] host_count;
  logic [3:0]   host_changed;

  // scan phases and retimed scan enable
  xwb_scan_phase u_scan_phase (
    .clk(scan_clk),
    .phase_reset(scan_ph_reset),
    .phase(scan_phase)
  );

  xwb_scan_enable u_scan_enable (
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .phase(scan_phase),
    .group_scan_en(group_scan_en)
  );

  // clock muxes
  xwb_clock_mux u_group_clock_mux0 (
    .clk0(clk_core),
    .clk1(scan_phase[0]),
    .select(scan_mode),
    .clk_out(clk_group[0])
  );
  xwb_clock_mux u_group_clock_mux1 (
    .clk0(clk_core),
    .clk1(scan_phase[1]),
    .select(scan_mode),
    .clk_out(clk_group[1])
  );
  xwb_clock_mux u_group_clock_mux2 (
    .clk0(clk_core),
    .clk1(scan_phase[2]),
    .select(scan_mode),
    .clk_out(clk_group[2])
  );
  xwb_clock_mux u_group_clock_mux3 (
    .clk0(clk_core),
    .clk1(scan_phase[3]),
    .select(scan_mode),
    .clk_out(clk_group[3])
  );

  xwb_clock_mux u_top_clock_mux0 (
    .clk0(clk_core),
    .clk1(scan_phase[0]),
    .select(scan_mode),
    .clk_out(clk_top[0])
  );
  xwb_clock_mux u_top_clock_mux1 (
    .clk0(clk_core),
    .clk1(scan_phase[0]),
    .select(scan_mode),
    .clk_out(clk_top[1])
  );
  xwb_clock_mux u_top_clock_mux2 (
    .clk0(clk_core),
    .clk1(scan_phase[0]),
    .select(scan_mode),
    .clk_out(clk_top[2])
  );
  xwb_clock_mux u_top_clock_mux3 (
    .clk0(clk_core),
    .clk1(scan_phase[0]),
    .select(scan_mode),
    .clk_out(clk_top[3])
  );

  xwb_clock_mux u_middle_clock_mux (
    .clk0(clk_core),
    .clk1(scan_phase[0]),
    .select(scan_mode),
    .clk_out(clk_middle)
  );

  xwb_clock_mux u_hclk_mux (
    .clk0(hclk),
    .clk1(scan_phase[0]),
    .select(scan_mode),
    .clk_out(clk_host)
  );

  // core reset
  xwb_sync u_core_reset_sync (
    .clk(clk_middle),
    .rst_n(1'b1),
    .d(rst_core_n),
    .q(core_reset_sync_n)
  );

  always_ff @(posedge clk_middle) begin
    rst_middle_n <= core_reset_sync_n;
  end

  // ingress opens once the branch resets above the outer slices have cleared
  always_ff @(posedge clk_middle) begin
    if (!rst_middle_n) begin
      core_ready_pipe <= '0;
    end else begin
      core_ready_pipe <= {core_ready_pipe[1:0], 1'b1};
    end
  end

  assign core_ready = core_ready_pipe[2];

  xwb_sync u_core_ready_sync (
    .clk(clk_host),
    .rst_n(1'b1),
    .d(core_ready),
    .q(core_ready_host)
  );

  assign core_reset_host = ~core_ready_host;

  // host reset
  xwb_sync u_host_reset_sync (
    .clk(clk_host),
    .rst_n(1'b1),
    .d(hresetn),
    .q(host_reset_sync_n)
  );

  always_ff @(posedge clk_host) begin
    rst_host_n <= host_reset_sync_n;
  end

  xwb_sync u_host_reset_core_sync (
    .clk(clk_middle),
    .rst_n(1'b1),
    .d(hresetn),
    .q(host_reset_core_n)
  );

  // ingress and dispatch
  xwb_ingress_queue u_ingress_queue (
    .clk(clk_middle),
    .rst_n(rst_middle_n),
    .core_ready(core_ready),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tuser(s_axis_tuser),
    .command_pending(core_pending),
    .command_clear(core_clear),
    .command_slot(core_slot),
    .command_key(core_key),
    .command_inserted(command_inserted),
    .head_valid(head_valid),
    .head_key(head_key),
    .head_clear(head_clear),
    .head_first(head_first),
    .head_last(head_last),
    .head_short(head_short),
    .head_long(head_long),
    .head_tail(head_tail),
    .head_tlast(head_tlast),
    .head_dest(head_dest),
    .head_slot(head_slot),
    .head_lba(head_lba),
    .head_data(head_data),
    .head_consume(head_consume),
    .next_valid(next_valid),
    .next_key(next_key),
    .next_first(next_first),
    .next_tail(next_tail),
    .next_dest(next_dest),
    .next_slot(next_slot),
    .next_lba(next_lba)
  );

  xwb_dispatch #(.ADMIT_LOCKOUT(ADMIT_LOCKOUT)) u_dispatch (
    .clk(clk_middle),
    .rst_n(rst_middle_n),
    .scan_en(group_scan_en[0]),
    .head_valid(head_valid),
    .head_key(head_key),
    .head_clear(head_clear),
    .head_first(head_first),
    .head_last(head_last),
    .head_short(head_short),
    .head_long(head_long),
    .head_tail(head_tail),
    .head_tlast(head_tlast),
    .head_dest(head_dest),
    .head_slot(head_slot),
    .head_lba(head_lba),
    .head_data(head_data),
    .head_consume(head_consume),
    .next_valid(next_valid),
    .next_key(next_key),
    .next_first(next_first),
    .next_tail(next_tail),
    .next_dest(next_dest),
    .next_slot(next_slot),
    .next_lba(next_lba),
    .admit_ok(admit_middle),
    .bus_valid(bus_valid),
    .bus_probe(bus_probe),
    .bus_key_write(bus_key_write),
    .bus_first(bus_first),
    .bus_last(bus_last),
    .bus_bad(bus_bad),
    .bus_data(bus_data),
    .bus_lba(bus_lba),
    .bus_key_slot(bus_key_slot),
    .drop_short(drop_short),
    .drop_long(drop_long),
    .drop_key(drop_key)
  );

  // bus to the slices
  xwb_bus_pipeline u_bus_pipeline (
    .clk_middle(clk_middle),
    .clk_top(clk_top),
    .rst_middle_n(rst_middle_n),
    .group_scan_en(group_scan_en),
    .bus_valid(bus_valid),
    .bus_probe(bus_probe),
    .bus_key_write(bus_key_write),
    .bus_first(bus_first),
    .bus_last(bus_last),
    .bus_bad(bus_bad),
    .bus_data(bus_data),
    .bus_lba(bus_lba),
    .bus_key_slot(bus_key_slot),
    .slice_rst_n(slice_rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_last(in_last),
    .in_bad(in_bad),
    .in_data(in_data),
    .in_lba(in_lba),
    .in_key_slot(in_key_slot),
    .in_key_write(in_key_write),
    .in_probe(in_probe),
    .admit_ok(admit_ok),
    .stat_abort(stat_abort),
    .admit_middle(admit_middle),
    .abort_middle(abort_middle)
  );

  for (genvar k = 0; k < 8; k++) begin : g_check
    xwb_slice_check u_slice_check (
      .clk(clk_top[k/2]),
      .rst_n(slice_rst_n[k]),
      .in_valid(in_valid[k]),
      .in_first(in_first[k]),
      .in_last(in_last[k]),
      .in_bad(in_bad[k]),
      .in_lba(in_lba[k]),
      .in_key_write(in_key_write[k]),
      .in_probe(in_probe[k]),
      .admit_ok(admit_ok[k])
    );
  end

  // key commands and counters across the clock domains
  xwb_key_cdc u_key_cdc (
    .clk_host(clk_host),
    .core_reset_host(core_reset_host),
    .command_write(command_write),
    .command_clear(command_clear),
    .command_slot(command_slot),
    .command_key(staging_key),
    .command_busy(command_busy),
    .command_lost(command_lost),
    .clk_core(clk_middle),
    .rst_core_n(rst_middle_n),
    .scan_en(group_scan_en[0]),
    .command_inserted(command_inserted),
    .command_dispatched(bus_key_write),
    .core_pending(core_pending),
    .core_clear(core_clear),
    .core_slot(core_slot),
    .core_key(core_key)
  );

  xwb_counter_cdc u_counter_cdc (
    .clk_core(clk_middle),
    .rst_core_n(rst_middle_n),
    .host_reset_core_n(host_reset_core_n),
    .core_scan_en(group_scan_en[0]),
    .drop_short(drop_short),
    .drop_long(drop_long),
    .drop_key(drop_key),
    .abort(abort_middle),
    .clk_host(clk_host),
    .rst_host_n(rst_host_n),
    .host_scan_en(group_scan_en[0]),
    .host_count(host_count),
    .host_changed(host_changed)
  );

  // register block
  xwb_ahb_regs u_ahb_regs (
    .clk(clk_host),
    .rst_n(rst_host_n),
    .rst_early_n(host_reset_sync_n),
    .scan_en(group_scan_en[0]),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .core_reset(core_reset_host),
    .command_busy(command_busy),
    .command_lost(command_lost),
    .count(host_count),
    .count_changed(host_changed),
    .command_write(command_write),
    .command_clear(command_clear),
    .command_slot(command_slot),
    .staging_key(staging_key)
  );

  // slices
  xwb_slice u_slice0 (
    .clk(clk_group[0]),
    .rst_n(slice_rst_n[0]),
    .in_valid(in_valid[0]),
    .in_first(in_first[0]),
    .in_last(in_last[0]),
    .in_bad(in_bad[0]),
    .in_data(in_data[0]),
    .in_lba(in_lba[0]),
    .in_key_slot(in_key_slot[0]),
    .in_key_write(in_key_write[0]),
    .in_probe(in_probe[0]),
    .admit_ok(admit_ok[0]),
    .ch_valid(ch0_valid),
    .ch_data(ch0_data),
    .ch_first(ch0_first),
    .ch_last(ch0_last),
    .ch_abort(ch0_abort),
    .ch_lba(ch0_lba),
    .ch_ready(ch0_ready),
    .stat_abort(stat_abort[0]),
    .scan_en(group_scan_en[0]),
    .scan_in(scan_in[3:0]),
    .scan_out(chain_link[0])
  );
  xwb_slice u_slice1 (
    .clk(clk_group[0]),
    .rst_n(slice_rst_n[1]),
    .in_valid(in_valid[1]),
    .in_first(in_first[1]),
    .in_last(in_last[1]),
    .in_bad(in_bad[1]),
    .in_data(in_data[1]),
    .in_lba(in_lba[1]),
    .in_key_slot(in_key_slot[1]),
    .in_key_write(in_key_write[1]),
    .in_probe(in_probe[1]),
    .admit_ok(admit_ok[1]),
    .ch_valid(ch1_valid),
    .ch_data(ch1_data),
    .ch_first(ch1_first),
    .ch_last(ch1_last),
    .ch_abort(ch1_abort),
    .ch_lba(ch1_lba),
    .ch_ready(ch1_ready),
    .stat_abort(stat_abort[1]),
    .scan_en(group_scan_en[0]),
    .scan_in(chain_link[0]),
    .scan_out(scan_out[3:0])
  );
  xwb_slice u_slice2 (
    .clk(clk_group[1]),
    .rst_n(slice_rst_n[2]),
    .in_valid(in_valid[2]),
    .in_first(in_first[2]),
    .in_last(in_last[2]),
    .in_bad(in_bad[2]),
    .in_data(in_data[2]),
    .in_lba(in_lba[2]),
    .in_key_slot(in_key_slot[2]),
    .in_key_write(in_key_write[2]),
    .in_probe(in_probe[2]),
    .admit_ok(admit_ok[2]),
    .ch_valid(ch2_valid),
    .ch_data(ch2_data),
    .ch_first(ch2_first),
    .ch_last(ch2_last),
    .ch_abort(ch2_abort),
    .ch_lba(ch2_lba),
    .ch_ready(ch2_ready),
    .stat_abort(stat_abort[2]),
    .scan_en(group_scan_en[1]),
    .scan_in(scan_in[7:4]),
    .scan_out(chain_link[1])
  );
  xwb_slice u_slice3 (
    .clk(clk_group[1]),
    .rst_n(slice_rst_n[3]),
    .in_valid(in_valid[3]),
    .in_first(in_first[3]),
    .in_last(in_last[3]),
    .in_bad(in_bad[3]),
    .in_data(in_data[3]),
    .in_lba(in_lba[3]),
    .in_key_slot(in_key_slot[3]),
    .in_key_write(in_key_write[3]),
    .in_probe(in_probe[3]),
    .admit_ok(admit_ok[3]),
    .ch_valid(ch3_valid),
    .ch_data(ch3_data),
    .ch_first(ch3_first),
    .ch_last(ch3_last),
    .ch_abort(ch3_abort),
    .ch_lba(ch3_lba),
    .ch_ready(ch3_ready),
    .stat_abort(stat_abort[3]),
    .scan_en(group_scan_en[1]),
    .scan_in(chain_link[1]),
    .scan_out(scan_out[7:4])
  );
  xwb_slice u_slice4 (
    .clk(clk_group[2]),
    .rst_n(slice_rst_n[4]),
    .in_valid(in_valid[4]),
    .in_first(in_first[4]),
    .in_last(in_last[4]),
    .in_bad(in_bad[4]),
    .in_data(in_data[4]),
    .in_lba(in_lba[4]),
    .in_key_slot(in_key_slot[4]),
    .in_key_write(in_key_write[4]),
    .in_probe(in_probe[4]),
    .admit_ok(admit_ok[4]),
    .ch_valid(ch4_valid),
    .ch_data(ch4_data),
    .ch_first(ch4_first),
    .ch_last(ch4_last),
    .ch_abort(ch4_abort),
    .ch_lba(ch4_lba),
    .ch_ready(ch4_ready),
    .stat_abort(stat_abort[4]),
    .scan_en(group_scan_en[2]),
    .scan_in(scan_in[11:8]),
    .scan_out(chain_link[2])
  );
  xwb_slice u_slice5 (
    .clk(clk_group[2]),
    .rst_n(slice_rst_n[5]),
    .in_valid(in_valid[5]),
    .in_first(in_first[5]),
    .in_last(in_last[5]),
    .in_bad(in_bad[5]),
    .in_data(in_data[5]),
    .in_lba(in_lba[5]),
    .in_key_slot(in_key_slot[5]),
    .in_key_write(in_key_write[5]),
    .in_probe(in_probe[5]),
    .admit_ok(admit_ok[5]),
    .ch_valid(ch5_valid),
    .ch_data(ch5_data),
    .ch_first(ch5_first),
    .ch_last(ch5_last),
    .ch_abort(ch5_abort),
    .ch_lba(ch5_lba),
    .ch_ready(ch5_ready),
    .stat_abort(stat_abort[5]),
    .scan_en(group_scan_en[2]),
    .scan_in(chain_link[2]),
    .scan_out(scan_out[11:8])
  );
  xwb_slice u_slice6 (
    .clk(clk_group[3]),
    .rst_n(slice_rst_n[6]),
    .in_valid(in_valid[6]),
    .in_first(in_first[6]),
    .in_last(in_last[6]),
    .in_bad(in_bad[6]),
    .in_data(in_data[6]),
    .in_lba(in_lba[6]),
    .in_key_slot(in_key_slot[6]),
    .in_key_write(in_key_write[6]),
    .in_probe(in_probe[6]),
    .admit_ok(admit_ok[6]),
    .ch_valid(ch6_valid),
    .ch_data(ch6_data),
    .ch_first(ch6_first),
    .ch_last(ch6_last),
    .ch_abort(ch6_abort),
    .ch_lba(ch6_lba),
    .ch_ready(ch6_ready),
    .stat_abort(stat_abort[6]),
    .scan_en(group_scan_en[3]),
    .scan_in(scan_in[15:12]),
    .scan_out(chain_link[3])
  );
  xwb_slice u_slice7 (
    .clk(clk_group[3]),
    .rst_n(slice_rst_n[7]),
    .in_valid(in_valid[7]),
    .in_first(in_first[7]),
    .in_last(in_last[7]),
    .in_bad(in_bad[7]),
    .in_data(in_data[7]),
    .in_lba(in_lba[7]),
    .in_key_slot(in_key_slot[7]),
    .in_key_write(in_key_write[7]),
    .in_probe(in_probe[7]),
    .admit_ok(admit_ok[7]),
    .ch_valid(ch7_valid),
    .ch_data(ch7_data),
    .ch_first(ch7_first),
    .ch_last(ch7_last),
    .ch_abort(ch7_abort),
    .ch_lba(ch7_lba),
    .ch_ready(ch7_ready),
    .stat_abort(stat_abort[7]),
    .scan_en(group_scan_en[3]),
    .scan_in(chain_link[3]),
    .scan_out(scan_out[15:12])
  );

endmodule
