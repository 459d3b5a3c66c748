`timescale 1ns/1ps

// the scan enable of each group, from the phase generator and the retiming registers at their own
// ports (interface, sections Phases and Scan enable). scan_en changes at falling edges of scan_clk.
// a change sampled at the rising edge of scan_ph3 at time E reaches group g's register at that
// group's next rising edge, E + g + 1 ns for groups 0 to 2 and E + 4 ns for group 3, so that the
// group's flops first see it at E + g + 5 ns. in functional mode every group's scan enable is 0.
module xwb_scan_enable_tb;

  logic scan_clk = 1'b0;
  logic scan_ph_reset = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] phase;
  logic [3:0] group_scan_en;
  int failures = 0;
  int checked = 0;
  int changes [4] = '{0, 0, 0, 0};

  xwb_scan_phase u_phase (
    .clk(scan_clk),
    .phase_reset(scan_ph_reset),
    .phase(phase)
  );

  xwb_scan_enable dut (
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .phase(phase),
    .group_scan_en(group_scan_en)
  );

  // 250 MHz per phase: scan_clk at 1 GHz
  always #0.5 scan_clk = ~scan_clk;

  task automatic fail(string message);
    if (failures < 20)
      $display("ERROR %s", message);
    failures++;
  endtask

  // the value that the west end last sampled, and when; each group's expected enable
  logic west = 1'b0;
  realtime west_time = 0.0;
  logic expected [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit known [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  // the expected values follow the interface's timing: at each rising edge of its phase a group
  // takes the value that the west end sampled at the last scan_ph3 edge before it (for group 3
  // the edge one period earlier)
  logic [3:0] previous_phase = 4'b0000;
  always @(posedge scan_clk) begin
    logic [3:0] rose;
    logic west_before;
    #0.1;
    rose = phase & ~previous_phase;
    previous_phase = phase;
    west_before = west;
    for (int g = 0; g < 4; g++) begin
      if (rose[g] && scan_mode && west_time > 0.0) begin
        if (known[g] && expected[g] != west_before)
          changes[g]++;
        expected[g] = west_before;
        known[g] = 1'b1;
      end
    end
    if (rose[3]) begin
      west = scan_en_at_edge;
      west_time = $realtime;
    end
  end

  // scan_en as the rising edge saw it
  logic scan_en_at_edge = 1'b0;
  always @(posedge scan_clk)
    scan_en_at_edge <= scan_en;

  // capture edges: rising edges of a group's phase at which its flops see the enable low
  logic [3:0] enable_before = 4'b0000;
  realtime capture_time [4][$];
  logic [3:0] phase_at_last = 4'b0000;
  always @(posedge scan_clk) begin
    logic [3:0] seen;
    seen = enable_before;
    #0.1;
    for (int g = 0; g < 4; g++)
      if (scan_mode && (phase[g] & ~phase_at_last[g]) && !seen[g])
        capture_time[g].push_back($realtime - 0.1);
    phase_at_last = phase;
  end

  // compare between edges, after the retiming registers have settled
  always @(negedge scan_clk) begin
    enable_before = group_scan_en;
    if (!scan_mode) begin
      if (group_scan_en !== 4'b0000)
        fail($sformatf("functional mode: group scan enables %b at %0t, expected 0000", group_scan_en, $time));
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (known[g]) begin
          checked++;
          if (group_scan_en[g] !== expected[g])
            fail($sformatf("shift: group %0d scan enable %b at %0t, expected %b", g, group_scan_en[g], $time,
                           expected[g]));
        end
      end
    end
  end

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // functional mode: the phases run but no group is enabled, whatever scan_en does
    repeat (8) @(negedge scan_clk);
    scan_ph_reset = 1'b0;
    repeat (40) begin
      @(negedge scan_clk);
      scan_en = 1'($urandom_range(1));
    end

    // scan mode: the tester loads the phase counter once, then shifts and captures
    @(negedge scan_clk);
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_ph_reset = 1'b1;
    @(negedge scan_clk);
    scan_ph_reset = 1'b0;
    repeat (16) @(negedge scan_clk);

    // single capture edges: scan_en low across exactly one scan_ph3 edge at time E gives each
    // group g exactly one capture edge, at E + g + 5 ns
    for (int g = 0; g < 4; g++)
      capture_time[g].delete();
    repeat (6) begin
      realtime edge_time;
      @(posedge phase[3]);
      @(negedge scan_clk);
      scan_en = 1'b0;
      @(posedge phase[3]);
      edge_time = $realtime;
      @(negedge scan_clk);
      scan_en = 1'b1;
      repeat (20) @(negedge scan_clk);
      for (int g = 0; g < 4; g++) begin
        if (capture_time[g].size() != 1)
          fail($sformatf("capture with the scan_ph3 edge at %0.1f ns: group %0d has %0d capture edges, expected 1",
                         edge_time, g, capture_time[g].size()));
        else if (capture_time[g][0] != edge_time + g + 5)
          fail($sformatf("capture with the scan_ph3 edge at %0.1f ns: group %0d captures at %0.1f ns, expected %0.1f",
                         edge_time, g, capture_time[g][0], edge_time + g + 5));
        capture_time[g].delete();
      end
    end
    $display("- six single captures: one capture edge per group at E + g + 5 ns");

    // changes at random falling edges
    repeat (400) begin
      @(negedge scan_clk);
      if ($urandom_range(5) == 0)
        scan_en = ~scan_en;
    end

    // back to functional mode
    @(negedge scan_clk);
    scan_mode = 1'b0;
    repeat (16) @(negedge scan_clk);

    for (int g = 0; g < 4; g++) begin
      if (changes[g] < 10)
        fail($sformatf("group %0d: the bench saw its expected enable change only %0d times", g, changes[g]));
      else
        $display("- group %0d: %0d changes of the expected enable", g, changes[g]);
    end
    $display("- %0d comparisons", checked);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
