module xwb_issue #(
  parameter int ADMIT_LOCKOUT = 12,
  parameter int FIFO_BLOCKS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start_ready,
  input  logic [1:0]   next_slot,
  output logic         start,
  output logic         last_issued,
  output logic [1:0]   issue_slot,
  output logic         issue_long,
  output logic         issue_alloc_long,

  input  logic [127:0] slot_key [4],
  input  logic [127:0] slot_tweak [4],
  input  logic [1:0]   slot_gen [4],
  input  logic [3:0]   kill,

  output logic         read_request,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_address,
  input  logic         read_grant,

  input  logic [1:0]   release_count,

  output logic         cipher_valid,
  output logic [127:0] cipher_tweak,
  output logic [127:0] cipher_key,
  output logic [11:0]  cipher_tag
);
  localparam int STEP = xwb_pkg::ROUNDS_PER_STAGE;
  localparam int ADMIT_WINDOW = 128 + ADMIT_LOCKOUT + 8;
  localparam int WINDOW_BLOCKS = (ADMIT_WINDOW + STEP - 1) / STEP;
  localparam int PLACE_BLOCKS = (ADMIT_WINDOW - ADMIT_LOCKOUT + STEP - 1) / STEP;

  logic       active;
  logic [7:0] block;
  logic [2:0] spacing;
  logic [3:0] credit;
  logic       stop;
  logic       request_set;
  logic       active_next;
  logic [7:0] block_next;

  // a slot restarts only once its last block has left the cipher, a cycle before the block's first word
  // is offered, so a stale block never meets a later run with the same generation (one-beat bad copies
  // can re-arm a slot every few cycles)
  localparam int CIPHER_DRAIN = xwb_pkg::READ_TO_WORD_CYCLES - 1;
  localparam int AGE_BITS = $clog2(CIPHER_DRAIN + 1);

  logic [AGE_BITS-1:0] cipher_age [4];
  logic [3:0] cipher_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        cipher_age[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (read_grant && issue_slot == 2'(s)) begin
          cipher_age[s] <= AGE_BITS'(CIPHER_DRAIN);
        end else if (cipher_age[s] != '0) begin
          cipher_age[s] <= cipher_age[s] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      cipher_clear[s] = cipher_age[s] == '0;
    end
  end

  assign start       = !active && start_ready && cipher_clear[next_slot];
  assign stop        = active && kill[issue_slot];
  assign last_issued = read_grant && block == 8'd255;

  assign read_bank    = {issue_slot[1], block[0]};
  assign read_address = {issue_slot[0], block[7:1]};

  // the credit is taken when the request is raised, so a request held by the bank guard keeps it
  assign request_set = active && !stop && !read_request && !read_grant && spacing <= 3'd1 && credit != 4'd0;

  always_comb begin
    active_next = active;
    block_next  = block;
    if (start) begin
      active_next = 1'b1;
      block_next  = '0;
    end else begin
      if (read_grant) begin
        block_next = block + 8'd1;
      end
      if (stop || last_issued) begin
        active_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active           <= 1'b0;
      block            <= '0;
      issue_slot       <= '0;
      spacing          <= '0;
      credit           <= 4'(FIFO_BLOCKS);
      read_request     <= 1'b0;
      cipher_valid     <= 1'b0;
      issue_long       <= 1'b0;
      issue_alloc_long <= 1'b0;
    end else begin
      active <= active_next;
      block  <= block_next;
      if (start) begin
        issue_slot <= next_slot;
      end

      if (read_grant) begin
        spacing <= 3'(STEP - 1);
      end else if (spacing != 3'd0) begin
        spacing <= spacing - 3'd1;
      end

      credit <= credit - 4'(request_set) + 4'(release_count) + 4'(stop && read_request && !read_grant);

      if (stop) begin
        read_request <= 1'b0;
      end else if (read_grant) begin
        read_request <= 1'b0;
      end else if (request_set) begin
        read_request <= 1'b1;
      end

      cipher_valid     <= read_grant;
      issue_long       <= active_next && block_next <= 8'(256 - WINDOW_BLOCKS);
      issue_alloc_long <= active_next && block_next <= 8'(256 - PLACE_BLOCKS);
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      cipher_tag <= {issue_slot, slot_gen[issue_slot], block};
    end
  end

  // frame key and tweak
  logic key_clk;
  logic tweak_clk;

  xwb_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  xwb_clock_gate u_tweak_gate (
    .clk         (clk),
    .enable      (start || cipher_valid),
    .test_enable (scan_en),
    .gated_clk   (tweak_clk)
  );

  logic [127:0] tweak_doubled;

  xwb_gf_double u_double (
    .tweak   (cipher_tweak),
    .doubled (tweak_doubled)
  );

  always_ff @(posedge key_clk) begin
    cipher_key <= slot_key[next_slot];
  end

  always_ff @(posedge tweak_clk) begin
    cipher_tweak <= start ? slot_tweak[next_slot] : tweak_doubled;
  end

  // checks
  logic [2:0] since_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_grant <= 3'd7;
    end else if (read_grant) begin
      since_grant <= '0;
    end else if (since_grant != 3'd7) begin
      since_grant <= since_grant + 3'd1;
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

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      cipher_spacing: assert (!(read_grant && since_grant < 3'(STEP - 1)));
      credit_in_range: assert (credit <= 4'(FIFO_BLOCKS));
      grant_needs_request: assert (!(read_grant && !read_request));
      request_needs_frame: assert (!(read_request && !active));
    end
  end
endmodule
