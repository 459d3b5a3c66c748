`timescale 1ns/1ps

module xwb_reset_x_tb;

  // the core clock's period in ns, from +period_ns (the speed grade's), else 1200's
  function automatic realtime period_plusarg();
    real period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    return period_ns;
  endfunction
  realtime CORE_PERIOD = period_plusarg();
  localparam realtime HOST_PERIOD = 1.25;
  int core_reset_cycles = 32;
  int host_reset_cycles = 16;
  localparam int SETTLE_CYCLES = 0;
  localparam int WATCH_CYCLES = 256;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;

  logic s_axis_tready;
  logic [7:0] valid;
  logic [7:0] first;
  logic [7:0] last;
  logic [7:0] abort;
  logic hreadyout;
  logic hresp;
  logic irq;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(HOST_PERIOD / 2) hclk = ~hclk;

  xwb_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(256'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tdest(3'd0),
    .s_axis_tuser(46'd0),
    .ch0_ready(1'b0), .ch0_valid(valid[0]), .ch0_data(), .ch0_first(first[0]), .ch0_last(last[0]), .ch0_abort(abort[0]), .ch0_lba(),
    .ch1_ready(1'b0), .ch1_valid(valid[1]), .ch1_data(), .ch1_first(first[1]), .ch1_last(last[1]), .ch1_abort(abort[1]), .ch1_lba(),
    .ch2_ready(1'b0), .ch2_valid(valid[2]), .ch2_data(), .ch2_first(first[2]), .ch2_last(last[2]), .ch2_abort(abort[2]), .ch2_lba(),
    .ch3_ready(1'b0), .ch3_valid(valid[3]), .ch3_data(), .ch3_first(first[3]), .ch3_last(last[3]), .ch3_abort(abort[3]), .ch3_lba(),
    .ch4_ready(1'b0), .ch4_valid(valid[4]), .ch4_data(), .ch4_first(first[4]), .ch4_last(last[4]), .ch4_abort(abort[4]), .ch4_lba(),
    .ch5_ready(1'b0), .ch5_valid(valid[5]), .ch5_data(), .ch5_first(first[5]), .ch5_last(last[5]), .ch5_abort(abort[5]), .ch5_lba(),
    .ch6_ready(1'b0), .ch6_valid(valid[6]), .ch6_data(), .ch6_first(first[6]), .ch6_last(last[6]), .ch6_abort(abort[6]), .ch6_lba(),
    .ch7_ready(1'b0), .ch7_valid(valid[7]), .ch7_data(), .ch7_first(first[7]), .ch7_last(last[7]), .ch7_abort(abort[7]), .ch7_lba(),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(1'b0),
    .hwrite(1'b0),
    .hready(hreadyout),
    .haddr(12'd0),
    .htrans(2'd0),
    .hsize(3'd0),
    .hburst(3'd0),
    .hprot(4'd0),
    .hwdata(32'd0),
    .hrdata(),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_ph_reset(1'b0),
    .scan_in(16'd0),
    .scan_out()
  );

  typedef struct {
    string name;
    realtime known_at;
    realtime unknown_at;
  } watched_t;

  watched_t watched [36];
  realtime core_released = -1.0;
  realtime host_released = -1.0;
  realtime bus_fault_at = -1.0;
  string bus_fault;

  function automatic logic [35:0] controls();
    return {s_axis_tready, valid, first, last, abort, hreadyout, hresp, irq};
  endfunction

  function automatic string control_name(int bit_index);
    if (bit_index == 35) return "s_axis_tready";
    if (bit_index >= 27) return $sformatf("ch%0d_valid", bit_index - 27);
    if (bit_index >= 19) return $sformatf("ch%0d_first", bit_index - 19);
    if (bit_index >= 11) return $sformatf("ch%0d_last", bit_index - 11);
    if (bit_index >= 3) return $sformatf("ch%0d_abort", bit_index - 3);
    if (bit_index == 2) return "hreadyout";
    if (bit_index == 1) return "hresp";
    return "irq";
  endfunction

  // both resets together at power-up, each for its minimum length
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    repeat (core_reset_cycles) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    rst_core_n = 1'b1;
    core_released = $realtime;
  end

  initial begin
    void'($value$plusargs("host_reset_cycles=%d", host_reset_cycles));
    repeat (host_reset_cycles) @(posedge hclk);
    #(HOST_PERIOD / 4);
    hresetn = 1'b1;
    host_released = $realtime;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      bus_fault_at = $realtime;
      bus_fault = $sformatf("hreadyout %b and hresp %b", hreadyout, hresp);
    end
  end

  // The slave is alone on its bus, which returns its hreadyout as hready, and the master drives
  // IDLE. AHB-Lite wants hreadyout high in reset, so from the end of hresetn's minimum length on
  // the bus must show hreadyout 1 and hresp 0 at every edge of hclk.
  always @(posedge hclk) begin
    #0.01;
    if (host_released >= 0 && bus_fault_at < 0 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      bus_fault_at = $realtime;
      bus_fault = $sformatf("hreadyout %b and hresp %b", hreadyout, hresp);
    end
  end

  // Outputs are read just after every edge of either clock, until SETTLE_CYCLES after both
  // resets end to see when each becomes known, then to see that none is unknown.
  initial begin
    logic [35:0] value;
    realtime settle_end;
    realtime watch_end;
    realtime latest;
    int unknown_outputs;

    for (int i = 0; i < 36; i++) watched[i] = '{control_name(i), -1.0, -1.0};
    settle_end = -1.0;
    watch_end = -1.0;
    while (watch_end < 0 || $realtime < watch_end) begin
      @(posedge clk_core or negedge clk_core or posedge hclk or negedge hclk);
      #0.01;
      if (watch_end < 0 && core_released >= 0 && host_released >= 0) begin
        settle_end = $realtime + SETTLE_CYCLES * CORE_PERIOD;
        watch_end = settle_end + WATCH_CYCLES * CORE_PERIOD;
      end
      value = controls();
      for (int i = 0; i < 36; i++) begin
        if (settle_end < 0 || $realtime < settle_end) begin
          if ($isunknown(value[i])) watched[i].known_at = -1.0;
          else if (watched[i].known_at < 0) watched[i].known_at = $realtime;
        end else if ($isunknown(value[i]) && watched[i].unknown_at < 0) begin
          watched[i].unknown_at = $realtime;
        end
      end
    end

    unknown_outputs = 0;
    latest = 0.0;
    for (int i = 0; i < 36; i++) begin
      if (watched[i].unknown_at >= 0) begin
        unknown_outputs++;
        $error("%s unknown at %0.3f ns", watched[i].name, watched[i].unknown_at);
      end else if (watched[i].known_at > latest) begin
        latest = watched[i].known_at;
      end
    end
    $display("resets released at %0.3f ns (core) and %0.3f ns (host), outputs watched from %0.3f to %0.3f ns",
             core_released, host_released, settle_end, watch_end);
    if (bus_fault_at >= 0) begin
      $error("idle bus shows %s at %0.3f ns, after hresetn's minimum length", bus_fault, bus_fault_at);
    end
    if (unknown_outputs == 0 && bus_fault_at < 0) begin
      $display("every control output known from %0.3f ns on", latest);
      $display("RESET X PASS");
    end else if (unknown_outputs == 0) begin
      $display("RESET X FAIL: hreadyout or hresp wrong on an idle bus after reset");
    end else begin
      $display("RESET X FAIL: %0d outputs unknown after reset", unknown_outputs);
    end
    $finish;
  end

endmodule
