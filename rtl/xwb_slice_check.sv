module xwb_slice_check (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic        in_first,
  input logic        in_last,
  input logic        in_bad,
  input logic [39:0] in_lba,
  input logic        in_key_write,
  input logic        in_probe,
  input logic        admit_ok
);

  logic receiving;
  logic probed;
  logic [39:0] probe_lba;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      probed <= 1'b0;
    end else begin
      if (in_valid && in_last) begin
        receiving <= 1'b0;
      end else if (in_valid && in_first) begin
        receiving <= 1'b1;
      end

      if (in_valid && in_first) begin
        probed <= 1'b0;
      end else if (in_probe) begin
        probed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_probe) begin
      probe_lba <= in_lba;
    end
  end

  // admission as the slice shows it
  // admit_ok shows a header two cycles after it arrives, so a value in the cycle right after a header is stale
  logic last_beat;
  logic header_last;
  logic admitted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_beat <= 1'b0;
      header_last <= 1'b0;
      admitted <= 1'b0;
    end else begin
      last_beat <= in_valid && in_last;
      header_last <= in_valid && in_first;
      if (in_valid && in_first) begin
        admitted <= 1'b0;
      end else if (admit_ok && !header_last) begin
        admitted <= 1'b1;
      end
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

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(in_valid && in_key_write));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) in_valid && in_first |-> !receiving && probed && in_lba == probe_lba);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) in_valid && !in_first |-> receiving);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) in_key_write |-> !receiving && !probed);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) in_probe |-> !receiving && !probed);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) in_valid && in_bad |-> in_last);

  header_admitted: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    in_valid && in_first |-> admitted)
    else $error("slice port: header without admit_ok since the previous header");
  header_apart_from_last_beat: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    in_valid && in_first |-> !last_beat)
    else $error("slice port: header in the cycle right behind a last beat");

endmodule
