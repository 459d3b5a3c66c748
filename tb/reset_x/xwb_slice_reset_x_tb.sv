`timescale 1ns/1ps

module xwb_slice_reset_x_tb;

  // the core clock's period in ns, from +period_ns (the speed grade's), else 1200's
  function automatic realtime period_plusarg();
    real period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    return period_ns;
  endfunction
  realtime PERIOD = period_plusarg();
  localparam int WATCH_CYCLES = 256;

  int reset_cycles = 32;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic admit_ok;
  logic ch_valid;
  logic ch_first;
  logic ch_last;
  logic ch_abort;
  logic stat_abort;

  always #(PERIOD / 2) clk = ~clk;

  xwb_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(),
    .in_valid(1'b0),
    .in_first(1'b0),
    .in_last(1'b0),
    .in_bad(1'b0),
    .in_probe(1'b0),
    .in_key_write(1'b0),
    .in_key_slot(6'd0),
    .in_lba(40'd0),
    .in_data(256'd0),
    .ch_ready(1'b0),
    .admit_ok(admit_ok),
    .ch_valid(ch_valid),
    .ch_data(),
    .ch_first(ch_first),
    .ch_last(ch_last),
    .ch_abort(ch_abort),
    .ch_lba(),
    .stat_abort(stat_abort)
  );

  initial begin
    string names [6] = '{"stat_abort", "ch_abort", "ch_last", "ch_first", "ch_valid", "admit_ok"};
    logic [5:0] value;
    realtime known_at [6] = '{default: -1.0};
    realtime unknown_at [6] = '{default: -1.0};
    realtime released;
    realtime latest = 0.0;
    int unknown_outputs = 0;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    fork
      begin
        repeat (reset_cycles) @(posedge clk);
        #(PERIOD / 4);
        rst_n = 1'b1;
      end
      forever begin
        @(posedge clk or negedge clk);
        #0.01;
        value = {admit_ok, ch_valid, ch_first, ch_last, ch_abort, stat_abort};
        for (int i = 0; i < 6; i++) begin
          if ($isunknown(value[i])) known_at[i] = -1.0;
          else if (known_at[i] < 0) known_at[i] = $realtime;
        end
      end
    join_any
    disable fork;
    released = $realtime;

    repeat (2 * WATCH_CYCLES) begin
      @(posedge clk or negedge clk);
      #0.01;
      value = {admit_ok, ch_valid, ch_first, ch_last, ch_abort, stat_abort};
      for (int i = 0; i < 6; i++) begin
        if ($isunknown(value[i]) && unknown_at[i] < 0) unknown_at[i] = $realtime;
      end
    end

    for (int i = 0; i < 6; i++) begin
      if (unknown_at[i] >= 0) begin
        unknown_outputs++;
        $error("%s unknown at %0.3f ns", names[i], unknown_at[i]);
      end else if (known_at[i] < 0) begin
        latest = released;
      end else if (known_at[i] > latest) begin
        latest = known_at[i];
      end
    end
    $display("reset released at %0.3f ns, outputs watched for %0d cycles", released, WATCH_CYCLES);
    if (unknown_outputs == 0) begin
      $display("every control output known from %0.3f ns on", latest);
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d outputs unknown after reset", unknown_outputs);
    end
    $finish;
  end

endmodule
