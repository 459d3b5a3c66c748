module xwb_ahb_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         scan_en,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  input  logic         core_reset,
  input  logic         command_busy,
  input  logic         command_lost,
  input  logic [3:0][31:0] count,
  input  logic [3:0]   count_changed,

  output logic         command_write,
  output logic         command_clear,
  output logic [5:0]   command_slot,
  output logic [255:0] staging_key
);

  localparam logic [9:0] WORD_KEY_CMD = 10'h008;
  localparam logic [9:0] WORD_STATUS = 10'h009;
  localparam logic [9:0] WORD_COUNT_FIRST = 10'h00c;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h010;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h011;

  logic address_valid;
  logic waiting;
  logic held_new;
  logic evaluate;
  logic [11:0] held_address;
  logic held_write;
  logic [2:0] held_size;

  logic [11:0] eval_address;
  logic eval_write;
  logic [2:0] eval_size;
  logic [9:0] eval_word;
  logic select_stage;
  logic select_command;
  logic select_status;
  logic select_count;
  logic select_irq_status;
  logic select_irq_enable;
  logic readable;
  logic writable;
  logic key_write;
  logic error;
  logic [31:0] read_value;

  logic error_second;
  logic write_pending;
  logic [9:0] write_word;
  logic commit_command;
  logic commit_irq_status;
  logic commit_irq_enable;

  logic [6:0] command;
  logic [6:0] command_next;
  logic busy_next;
  logic [4:0] irq_status;
  logic [4:0] irq_status_next;
  logic [4:0] irq_enable;
  logic [4:0] irq_enable_next;
  logic [4:0] irq_set;
  logic [7:0] stage_clk;

  // address phase
  assign address_valid = hsel & hready & htrans[1];

  // a transfer selected while the block is still in reset waits with hreadyout low
  always_ff @(posedge clk) begin
    if (address_valid) begin
      held_address <= haddr;
      held_write <= hwrite;
      held_size <= hsize;
    end
  end

  // Only a transfer whose address phase comes after hresetn has risen is held. rst_early_n is
  // hresetn through its synchronizer, one cycle ahead of rst_n, and shows the level that hresetn
  // had at the address phase one cycle after held_new marks it: a transfer taken while hresetn
  // was low is then dropped. So the hold state is cleared while hresetn is low whatever the bus
  // returns as hready, also where the bus returns this slave's hreadyout.
  always_ff @(posedge clk) begin
    held_new <= address_valid & ~rst_n;
    if (hready) begin
      waiting <= address_valid & ~rst_n;
    end else begin
      waiting <= waiting & ~rst_n & (held_new | rst_early_n);
    end
  end

  assign evaluate = rst_n & (address_valid | waiting);
  assign eval_address = waiting ? held_address : haddr;
  assign eval_write = waiting ? held_write : hwrite;
  assign eval_size = waiting ? held_size : hsize;
  assign eval_word = eval_address[11:2];

  // decode
  assign select_stage = eval_word < 10'h008;
  assign select_command = eval_word == WORD_KEY_CMD;
  assign select_status = eval_word == WORD_STATUS;
  assign select_count = eval_word[9:2] == WORD_COUNT_FIRST[9:2];
  assign select_irq_status = eval_word == WORD_IRQ_STATUS;
  assign select_irq_enable = eval_word == WORD_IRQ_ENABLE;
  assign readable = select_stage | select_command | select_status | select_count | select_irq_status | select_irq_enable;
  assign writable = select_stage | select_command | select_irq_status | select_irq_enable;
  assign key_write = eval_write & (select_stage | select_command);

  assign error = (eval_size != 3'b010) | (eval_address[1:0] != 2'b00) | (eval_write ? ~writable : ~readable) |
                 (key_write & (busy_next | core_reset));

  // reads see the write completing in the same cycle
  always_comb begin
    read_value = '0;
    if (select_command) begin
      read_value = {23'd0, command_next[6], 2'd0, command_next[5:0]};
    end else if (select_status) begin
      read_value = {30'd0, core_reset, busy_next};
    end else if (select_count) begin
      read_value = count[eval_word[1:0]];
    end else if (select_irq_status) begin
      read_value = {27'd0, irq_status_next};
    end else if (select_irq_enable) begin
      read_value = {27'd0, irq_enable_next};
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (evaluate) begin
      hresp <= error;
      hreadyout <= ~error;
      error_second <= error;
      write_pending <= eval_write & ~error;
      write_word <= eval_word;
    end else if (error_second) begin
      hresp <= 1'b1;
      hreadyout <= 1'b1;
      error_second <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      hresp <= 1'b0;
      hreadyout <= ~((hready & address_valid) | waiting);
      error_second <= 1'b0;
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (evaluate && !eval_write && !error) begin
      hrdata <= read_value;
    end
  end

  // data phase writes
  assign commit_command = write_pending & (write_word == WORD_KEY_CMD);
  assign commit_irq_status = write_pending & (write_word == WORD_IRQ_STATUS);
  assign commit_irq_enable = write_pending & (write_word == WORD_IRQ_ENABLE);

  assign command_next = commit_command ? {hwdata[8], hwdata[5:0]} : command;
  assign busy_next = command_busy | commit_command;

  // the command register follows the request: only the core reset clears it
  always_ff @(posedge clk) begin
    if (core_reset) begin
      command <= '0;
    end else begin
      command <= command_next;
    end
  end

  assign command_write = commit_command;
  assign command_clear = command[6];
  assign command_slot = command[5:0];

  // key staging, never reset
  for (genvar i = 0; i < 8; i++) begin : g_stage
    xwb_clock_gate u_stage_gate (
      .clk(clk),
      .enable(write_pending && write_word == 10'(i)),
      .test_enable(scan_en),
      .gated_clk(stage_clk[i])
    );

    logic [31:0] word;

    always_ff @(posedge stage_clk[i]) begin
      word <= hwdata;
    end

    assign staging_key[32*i +: 32] = word;
  end

  // interrupts
  assign irq_set = {command_lost, count_changed};
  assign irq_status_next = (irq_status & ~(commit_irq_status ? hwdata[4:0] : 5'd0)) | irq_set;
  assign irq_enable_next = commit_irq_enable ? hwdata[4:0] : irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status & irq_enable);
    end
  end

  // checks wait for a first reset of eight cycles, because a random start state breaks them
  // before it and can leave shorter pulses in the reset pipeline (a bit needs no start value)
  bit [2:0] reset_cycles;
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 3'd1;
      if (reset_cycles == 3'd7) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_cycles <= '0;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) write_pending |-> hreadyout);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) error_second |-> hresp && !hreadyout);

endmodule
