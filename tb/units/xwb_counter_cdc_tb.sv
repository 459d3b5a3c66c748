`timescale 1ns/1ps

// the drop and abort counters and their copies in the hclk domain, at the unit's own ports
// (interface, section Counters and interrupts): 32 bits wide, wrapping, and a change visible in
// the hclk domain within 32 hclk cycles. the short runs count through the low bits at the ports;
// the carries into every higher bit and the wrap are reached by preloading one counter register
// below each carry (2^b - 1) between clock edges, then counting at the ports again. the preload
// names the counter registers of the RTL, so this bench runs on the RTL only.
module xwb_counter_cdc_tb;

  localparam real CORE_PERIOD = 0.8333;
  localparam real HOST_PERIOD = 1.25;

  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic rst_core_n = 1'b0;
  logic host_reset_core_n = 1'b0;
  logic rst_host_n = 1'b0;
  logic drop_short = 1'b0;
  logic drop_long = 1'b0;
  logic drop_key = 1'b0;
  logic [7:0] abort = '0;
  logic [3:0][31:0] host_count;
  logic [3:0] host_changed;
  logic [3:0] changed_seen = '0;
  int failures = 0;

  // the bench's own count of each counter, modulo 2^32
  logic [31:0] expected [4] = '{32'd0, 32'd0, 32'd0, 32'd0};

  xwb_counter_cdc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .host_reset_core_n(host_reset_core_n),
    .core_scan_en(1'b0),
    .drop_short(drop_short),
    .drop_long(drop_long),
    .drop_key(drop_key),
    .abort(abort),
    .clk_host(clk_host),
    .rst_host_n(rst_host_n),
    .host_scan_en(1'b0),
    .host_count(host_count),
    .host_changed(host_changed)
  );

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  initial begin
    #0.31;
    forever #(HOST_PERIOD / 2.0) clk_host = ~clk_host;
  end

  always @(posedge clk_host)
    changed_seen <= changed_seen | host_changed;

  task automatic fail(string message);
    if (failures < 20)
      $display("ERROR %s", message);
    failures++;
  endtask

  // one cycle of increments at the ports: amount[i] for counter i (0 to 1 for the drops, 0 to 8 for aborts)
  task automatic count_at_ports(input int amount [4]);
    @(negedge clk_core);
    drop_short = amount[0] != 0;
    drop_long = amount[1] != 0;
    drop_key = amount[2] != 0;
    abort = 8'((1 << amount[3]) - 1);
    @(negedge clk_core);
    drop_short = 1'b0;
    drop_long = 1'b0;
    drop_key = 1'b0;
    abort = '0;
    for (int i = 0; i < 4; i++)
      expected[i] += 32'(amount[i]);
  endtask

  // every copy in the hclk domain equals the bench's count within 32 hclk cycles
  task automatic check_copies(input string what);
    int cycles;
    cycles = 0;
    while (cycles < 32) begin
      @(posedge clk_host);
      #0.05;
      cycles++;
      if (host_count[0] == expected[0] && host_count[1] == expected[1] && host_count[2] == expected[2] &&
          host_count[3] == expected[3])
        return;
    end
    for (int i = 0; i < 4; i++)
      if (host_count[i] != expected[i])
        fail($sformatf("%s: counter %0d reads %h in the hclk domain after 32 hclk cycles, expected %h", what, i,
                       host_count[i], expected[i]));
  endtask

  // loads counter i with a value between core clock edges, as if it had counted there
  task automatic preload(input int i, input logic [31:0] value);
    @(negedge clk_core);
    case (i)
      0: dut.g_count[0].value = value;
      1: dut.g_count[1].value = value;
      2: dut.g_count[2].value = value;
      default: dut.g_count[3].value = value;
    endcase
    expected[i] = value;
  endtask

  initial begin
    int amount [4];

    // both resets, then the host side and the core side released
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    host_reset_core_n = 1'b1;
    @(negedge clk_host);
    rst_host_n = 1'b1;
    check_copies("after the resets");

    // at the ports: the low bits of every counter, aborts up to eight a cycle
    for (int n = 0; n < 300; n++) begin
      amount[0] = n % 2;
      amount[1] = (n % 3) == 0;
      amount[2] = 1;
      amount[3] = n % 9;
      count_at_ports(amount);
    end
    check_copies("300 cycles of increments at the ports");
    if (changed_seen != 4'b1111)
      fail($sformatf("the hclk domain showed changes of counters %b, expected 1111", changed_seen));
    $display("- counted at the ports: %0d, %0d, %0d, %0d", expected[0], expected[1], expected[2], expected[3]);

    // the carry into each bit b of each counter, and the wrap at b = 32
    for (int i = 0; i < 4; i++) begin
      for (int b = 1; b <= 32; b++) begin
        preload(i, 32'((64'(1) << b) - 1));
        check_copies($sformatf("counter %0d preloaded with 2^%0d - 1", i, b));
        amount = '{0, 0, 0, 0};
        amount[i] = 1;
        count_at_ports(amount);
        check_copies($sformatf("counter %0d: carry into bit %0d", i, b));
      end
      // eight aborts in one cycle across the wrap
      if (i == 3) begin
        preload(3, 32'hffff_fffa);
        amount = '{0, 0, 0, 8};
        count_at_ports(amount);
        check_copies("counter 3: eight aborts across the wrap");
      end
      $display("- counter %0d: carries into bits 1 to 31 and the wrap", i);
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR watchdog at %0t", $time);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
