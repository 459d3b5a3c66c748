`timescale 1ns/1ps

// a one-edge scan_ph_reset in each state of the phase counter. counting the first edge that samples
// it low as edge 0, phase g must rise at edges g, g + 4 and so on after each load.
module xwb_scan_phase_tb;

  logic clk = 1'b0;
  logic phase_reset = 1'b1;
  logic [3:0] phase;
  int failures = 0;

  xwb_scan_phase dut (
    .clk(clk),
    .phase_reset(phase_reset),
    .phase(phase)
  );

  always #0.5 clk = ~clk;

  task automatic fail(string message);
    $display("ERROR %s", message);
    failures++;
  endtask

  initial begin
    logic [3:0] previous;
    logic [3:0] rose;
    logic [3:0] expected;
    int edge_index;
    string what;

    repeat (6) @(posedge clk);
    #0.2;
    phase_reset = 1'b0;
    previous = phase;
    for (int state = 0; state < 4; state++) begin
      what = $sformatf("scan_ph_reset for one edge after %0d edges", state);

      // released: the first edge that samples the input low is edge 0
      edge_index = 0;
      for (int i = 0; i < 12 + state; i++) begin
        @(posedge clk);
        #0.2;
        rose = phase & ~previous;
        previous = phase;
        if (i < 12 && rose !== 4'(1 << (edge_index % 4)))
          fail($sformatf("%s: phases %b rise at edge %0d of the restart, expected %b", what, rose, edge_index,
                         4'(1 << (edge_index % 4))));
        edge_index++;
      end

      // one edge samples the load, and the next one starts the count again
      phase_reset = 1'b1;
      @(posedge clk);
      #0.2;
      phase_reset = 1'b0;
      rose = phase & ~previous;
      previous = phase;
      case ((edge_index - 1) % 4)
        0: expected = 4'b0100;
        1: expected = 4'b1100;
        2: expected = 4'b1000;
        default: expected = 4'b0000;
      endcase
      if (rose !== expected)
        fail($sformatf("%s: the load edge raises phases %b, expected %b", what, rose, expected));
      else
        $display("- %s: the load edge raises phases %b", what, rose);
    end

    // the restart after the last load
    edge_index = 0;
    for (int i = 0; i < 12; i++) begin
      @(posedge clk);
      #0.2;
      rose = phase & ~previous;
      previous = phase;
      if (rose !== 4'(1 << (edge_index % 4)))
        fail($sformatf("restart after the last load: phases %b rise at edge %0d", rose, edge_index));
      edge_index++;
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
