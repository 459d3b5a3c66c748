`timescale 1ns/1ps

module xwb_ahb_regs_tb;

  localparam real HOST_PERIOD = 1.25;
  localparam int RESET_CYCLES = 16;
  localparam logic [11:0] KEY_CMD = 12'h020;
  localparam logic [11:0] STATUS = 12'h024;
  localparam logic [11:0] UNMAPPED = 12'h028;
  localparam logic [11:0] IRQ_ENABLE = 12'h044;

  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic rst_early_n;
  logic rst_n;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic command_write;
  logic command_clear;
  logic [5:0] command_slot;
  logic [255:0] staging_key;
  int failures = 0;

  // reset pipeline as in the top
  xwb_sync u_reset_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(hresetn),
    .q(rst_early_n)
  );

  always_ff @(posedge hclk)
    rst_n <= rst_early_n;

  // alone on its bus
  xwb_ahb_regs dut (
    .clk(hclk),
    .rst_n(rst_n),
    .rst_early_n(rst_early_n),
    .scan_en(1'b0),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hreadyout),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .core_reset(1'b0),
    .command_busy(1'b0),
    .command_lost(1'b0),
    .count('0),
    .count_changed(4'b0000),
    .command_write(command_write),
    .command_clear(command_clear),
    .command_slot(command_slot),
    .staging_key(staging_key)
  );

  always #(HOST_PERIOD / 2.0) hclk = ~hclk;

  task automatic fail(string message);
    if (failures < 20)
      $display("ERROR %s", message);
    failures++;
  endtask

  // one edge: outputs are sampled half a cycle before it, inputs change 0.1 ns after it
  int edges = 0;
  int pulses = 0;
  logic ready_seen;
  logic resp_seen;
  logic [31:0] rdata_seen;

  task automatic cycle();
    @(negedge hclk);
    ready_seen = hreadyout;
    resp_seen = hresp;
    rdata_seen = hrdata;
    if (command_write)
      pulses++;
    @(posedge hclk);
    edges++;
    #0.1;
  endtask

  // master
  task automatic idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic issue(bit write, logic [11:0] address);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;
  endtask

  // the address phase driven now must be taken at the next edge
  task automatic take(string what);
    int stalls = 0;
    cycle();
    if (ready_seen !== 1'b1 || resp_seen !== 1'b0)
      fail($sformatf("%s: address phase at edge %0d sees hreadyout %b, hresp %b", what, edges, ready_seen,
                     resp_seen));
    while (ready_seen !== 1'b1 && stalls < 16) begin
      stalls++;
      cycle();
    end
  endtask

  // data phase of the transfer taken at the last edge, with the next address phase already driven
  int waits;
  bit wait_resp;
  bit done_resp;
  int done_edge;
  logic [31:0] read_data;

  task automatic data_phase(logic [31:0] data);
    hwdata = data;
    waits = 0;
    wait_resp = 1'b0;
    cycle();
    while (ready_seen !== 1'b1 && waits < 16) begin
      waits++;
      wait_resp |= resp_seen;
      cycle();
    end
    done_resp = resp_seen;
    done_edge = edges;
    read_data = rdata_seen;
  endtask

  task automatic expect_okay(string what, int done_at = -1, logic [31:0] value = 'x);
    if (wait_resp || done_resp !== 1'b0 || ready_seen !== 1'b1)
      fail($sformatf("%s: response %0s after %0d wait cycles, expected OKAY", what,
                     ready_seen !== 1'b1 ? "missing" : "ERROR", waits));
    if (done_at >= 0 && done_edge != done_at)
      fail($sformatf("%s: completes at edge %0d, expected %0d", what, done_edge, done_at));
    if (!$isunknown(value) && read_data !== value)
      fail($sformatf("%s: reads %h, expected %h", what, read_data, value));
  endtask

  task automatic read(string what, logic [11:0] address, logic [31:0] value);
    issue(1'b0, address);
    take(what);
    idle();
    data_phase('0);
    expect_okay(what, -1, value);
  endtask

  task automatic expect_idle(string what, int cycles);
    repeat (cycles) begin
      cycle();
      if (ready_seen !== 1'b1 || resp_seen !== 1'b0)
        fail($sformatf("%s: idle bus at edge %0d sees hreadyout %b, hresp %b", what, edges, ready_seen,
                       resp_seen));
    end
  endtask

  // hresetn low for its minimum with the master idle; rise is the last edge before it rises
  int rise;

  task automatic reset_pulse();
    hresetn = 1'b0;
    repeat (RESET_CYCLES) cycle();
    hresetn = 1'b1;
    rise = edges;
  endtask

  int quiet;
  int address_edge;

  initial begin
    // power-up from any start state: idle bus ready and okay from the fifth edge of the reset, no
    // command, status okay. pulses are counted from the middle of the reset on, because a random
    // start state can hold a pending write whose command_write comes in the first cycles
    for (int count = 0; count < RESET_CYCLES; count++) begin
      if (count == RESET_CYCLES / 2)
        pulses = 0;
      cycle();
      if (edges > 5 && (ready_seen !== 1'b1 || resp_seen !== 1'b0))
        fail($sformatf("power-up: idle bus after reset edge %0d sees hreadyout %b, hresp %b", edges - 1,
                       ready_seen, resp_seen));
    end
    hresetn = 1'b1;
    rise = edges;
    quiet = $urandom_range(0, 4);
    $display("- power-up: status read %0d cycles after the rise", quiet);
    expect_idle("power-up", quiet);
    read("power-up status", STATUS, 32'h0);
    if (done_edge != (quiet < 4 ? rise + 5 : rise + quiet + 2))
      fail($sformatf("power-up status: completes at edge %0d, %0d after the rise", done_edge, done_edge - rise));
    expect_idle("power-up", 8);
    read("power-up irq enable", IRQ_ENABLE, 32'h0);
    if (pulses != 0)
      fail($sformatf("power-up: %0d command_write pulses, none written", pulses));

    if (!$test$plusargs("power_up")) begin
      // transfer while hresetn is low: dropped, okay 4 cycles after its address phase, within the reset
      hresetn = 1'b0;
      rise = edges + RESET_CYCLES;
      fork
        begin
          repeat (RESET_CYCLES) @(posedge hclk);
          #0.1;
          hresetn = 1'b1;
        end
      join_none
      repeat (4) cycle();
      pulses = 0;
      issue(1'b1, KEY_CMD);
      take("key command in reset");
      address_edge = edges;
      idle();
      data_phase(32'h5);
      expect_okay("key command in reset", address_edge + 4);
      if (done_edge > rise)
        fail($sformatf("key command in reset: completes %0d cycles after hresetn rises", done_edge - rise));
      if (edges < rise)
        expect_idle("rest of the reset", rise - edges);
      read("key command after reset", KEY_CMD, 32'h0);
      if (pulses != 0)
        fail($sformatf("key command in reset: %0d command_write pulses, expected none", pulses));

      // held write in the first cycle after the rise takes effect, next address phase idle
      reset_pulse();
      issue(1'b1, IRQ_ENABLE);
      take("held irq enable write");
      idle();
      data_phase(32'h1f);
      expect_okay("held irq enable write", rise + 5);
      read("irq enable after held write", IRQ_ENABLE, 32'h1f);

      // held key command: one pulse with its slot, a read right behind returns it
      reset_pulse();
      pulses = 0;
      issue(1'b1, KEY_CMD);
      take("held key command");
      issue(1'b0, KEY_CMD);
      data_phase(32'hffff_ff2a);
      expect_okay("held key command", rise + 5);
      idle();
      data_phase('0);
      expect_okay("key command read behind it", rise + 6, 32'h12a);
      if (pulses != 1)
        fail($sformatf("held key command: %0d command_write pulses, expected 1", pulses));
      if (command_slot !== 6'h2a || command_clear !== 1'b1)
        fail($sformatf("held key command: slot %h, clear %b, expected 2a, 1", command_slot, command_clear));

      // error takes two cycles
      issue(1'b0, UNMAPPED);
      take("unmapped read");
      idle();
      data_phase('0);
      if (waits != 1 || !wait_resp || done_resp !== 1'b1)
        fail($sformatf("unmapped read: %0d wait cycles, hresp %b then %b, expected 1 wait, 1 then 1", waits,
                       wait_resp, done_resp));
      expect_idle("after the error", 2);
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000;
    $display("ERROR watchdog at %0t", $time);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
