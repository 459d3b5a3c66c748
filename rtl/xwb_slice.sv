module xwb_slice #(
  parameter int ADMIT_LOCKOUT = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_bad,
  input  logic [255:0] in_data,
  input  logic [39:0]  in_lba,
  input  logic [5:0]   in_key_slot,
  input  logic         in_key_write,
  input  logic         in_probe,
  output logic         admit_ok,

  output logic         ch_valid,
  output logic [31:0]  ch_data,
  output logic         ch_first,
  output logic         ch_last,
  output logic         ch_abort,
  output logic [39:0]  ch_lba,
  input  logic         ch_ready,
  output logic         stat_abort,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);
  localparam int FIFO_BLOCKS = 8;

  assign scan_out = '0;

  // ingress and slot table
  logic         alloc_valid;
  logic [1:0]   alloc_slot;
  logic         header_valid;
  logic         write_valid;
  logic         write_pair;
  logic [7:0]   write_address;
  logic         key_ram_enable;
  logic         key_ram_write;
  logic [5:0]   key_ram_address;
  logic [255:0] key_ram_write_data;
  logic [255:0] key_ram_read_data;
  logic         end_valid;
  logic [1:0]   end_slot;
  logic         end_good;
  logic         drop_valid;
  logic [1:0]   drop_slot;
  logic         key_load;
  logic [1:0]   key_slot;
  logic [127:0] key_data;
  logic         engine_start;
  logic [127:0] engine_key;
  logic [39:0]  engine_lba;
  logic         engine_busy;
  logic         engine_done;
  logic [127:0] engine_tweak;
  logic         tweak_load;
  logic [1:0]   tweak_slot;
  logic [127:0] tweak_data;
  logic [39:0]  slot_lba [4];
  logic [127:0] slot_key [4];
  logic [127:0] slot_tweak [4];
  logic [1:0]   slot_gen [4];
  logic [3:0]   slot_streaming;
  logic [3:0]   kill;
  logic         start_ready;
  logic [1:0]   next_slot;
  logic         start;
  logic         last_issued;
  logic [1:0]   issue_slot;
  logic         issue_long;
  logic         issue_alloc_long;
  logic         frame_done;
  logic [1:0]   frame_slot;
  logic         probe_held;
  logic         rearm;

  xwb_ingress_write u_ingress_write (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_first           (in_first),
    .in_last            (in_last),
    .in_bad             (in_bad),
    .in_data            (in_data),
    .in_key_slot        (in_key_slot),
    .in_key_write       (in_key_write),
    .in_probe           (in_probe),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .header_valid       (header_valid),
    .write_valid        (write_valid),
    .write_pair         (write_pair),
    .write_address      (write_address),
    .key_ram_enable     (key_ram_enable),
    .key_ram_write      (key_ram_write),
    .key_ram_address    (key_ram_address),
    .key_ram_write_data (key_ram_write_data),
    .key_ram_read_data  (key_ram_read_data),
    .end_valid          (end_valid),
    .end_slot           (end_slot),
    .end_good           (end_good),
    .drop_valid         (drop_valid),
    .drop_slot          (drop_slot),
    .key_load           (key_load),
    .key_slot           (key_slot),
    .key_data           (key_data),
    .slot_lba           (slot_lba),
    .engine_start       (engine_start),
    .engine_key         (engine_key),
    .engine_lba         (engine_lba),
    .engine_busy        (engine_busy),
    .engine_done        (engine_done),
    .engine_tweak       (engine_tweak),
    .tweak_load         (tweak_load),
    .tweak_slot         (tweak_slot),
    .tweak_data         (tweak_data)
  );

  xwb_slot_table u_slot_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .header_valid     (header_valid),
    .header_lba       (in_lba),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .end_valid        (end_valid),
    .end_slot         (end_slot),
    .end_good         (end_good),
    .drop_valid       (drop_valid),
    .drop_slot        (drop_slot),
    .key_load         (key_load),
    .key_slot         (key_slot),
    .key_data         (key_data),
    .tweak_load       (tweak_load),
    .tweak_slot       (tweak_slot),
    .tweak_data       (tweak_data),
    .probe            (in_probe),
    .probe_lba        (in_lba),
    .kill             (kill),
    .start_ready      (start_ready),
    .next_slot        (next_slot),
    .start            (start),
    .last_issued      (last_issued),
    .issue_slot       (issue_slot),
    .issue_long       (issue_long),
    .issue_alloc_long (issue_alloc_long),
    .frame_done       (frame_done),
    .frame_done_slot  (frame_slot),
    .slot_lba         (slot_lba),
    .slot_key         (slot_key),
    .slot_tweak       (slot_tweak),
    .slot_gen         (slot_gen),
    .slot_streaming   (slot_streaming),
    .probe_held       (probe_held),
    .rearm            (rearm),
    .admit_ok         (admit_ok)
  );

  // key ram and tweak engine
  xwb_key_ram u_key_ram (
    .clk          (clk),
    .chip_enable  (key_ram_enable),
    .write_enable (key_ram_write),
    .address      (key_ram_address),
    .write_data   (key_ram_write_data),
    .read_data    (key_ram_read_data)
  );

  xwb_tweak_engine u_tweak_engine (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (engine_start),
    .key     (engine_key),
    .lba     (engine_lba),
    .busy    (engine_busy),
    .done    (engine_done),
    .tweak   (engine_tweak)
  );

  // buffer banks
  logic         read_request;
  logic [1:0]   read_bank;
  logic [7:0]   read_address;
  logic         read_grant;
  logic         read_blocked;
  logic [127:0] read_block;
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [7:0]   bank_address [4];
  logic [127:0] bank_write_data [4];
  logic [127:0] bank_read_data [4];

  xwb_bank_access u_bank_access (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_valid     (write_valid),
    .write_pair      (write_pair),
    .write_address   (write_address),
    .write_data      (in_data),
    .read_request    (read_request),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .read_grant      (read_grant),
    .read_blocked    (read_blocked),
    .read_block      (read_block),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    xwb_bank_ram u_bank_ram (
      .clk          (clk),
      .chip_enable  (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (bank_write_data[b]),
      .read_data    (bank_read_data[b])
    );
  end

  // issue and cipher
  logic         cipher_in_valid;
  logic [127:0] cipher_in_tweak;
  logic [127:0] cipher_in_key;
  logic [11:0]  cipher_in_tag;
  logic         cipher_out_valid;
  logic [127:0] cipher_out_block;
  logic [11:0]  cipher_out_tag;
  logic [1:0]   release_count;

  xwb_issue #(
    .ADMIT_LOCKOUT (ADMIT_LOCKOUT),
    .FIFO_BLOCKS   (FIFO_BLOCKS)
  ) u_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start_ready      (start_ready),
    .next_slot        (next_slot),
    .start            (start),
    .last_issued      (last_issued),
    .issue_slot       (issue_slot),
    .issue_long       (issue_long),
    .issue_alloc_long (issue_alloc_long),
    .slot_key         (slot_key),
    .slot_tweak       (slot_tweak),
    .slot_gen         (slot_gen),
    .kill             (kill),
    .read_request     (read_request),
    .read_bank        (read_bank),
    .read_address     (read_address),
    .read_grant       (read_grant),
    .release_count    (release_count),
    .cipher_valid     (cipher_in_valid),
    .cipher_tweak     (cipher_in_tweak),
    .cipher_key       (cipher_in_key),
    .cipher_tag       (cipher_in_tag)
  );

  xwb_cipher #(
    .TAG_BITS (12)
  ) u_cipher (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (cipher_in_valid),
    .in_block  (read_block),
    .in_tweak  (cipher_in_tweak),
    .in_key    (cipher_in_key),
    .in_tag    (cipher_in_tag),
    .out_valid (cipher_out_valid),
    .out_block (cipher_out_block),
    .out_tag   (cipher_out_tag)
  );

  // output
  logic         head_valid;
  logic         head_live;
  logic         head_bypass;
  logic [127:0] head_block;
  logic [1:0]   head_slot;
  logic [7:0]   head_index;
  logic         pop;
  logic         load_block;
  logic [3:0]   fifo_count;

  xwb_out_fifo #(
    .DEPTH (FIFO_BLOCKS)
  ) u_out_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (cipher_out_valid),
    .in_block       (cipher_out_block),
    .in_tag         (cipher_out_tag),
    .slot_streaming (slot_streaming),
    .slot_gen       (slot_gen),
    .kill           (kill),
    .head_valid     (head_valid),
    .head_live      (head_live),
    .head_bypass    (head_bypass),
    .head_block     (head_block),
    .head_slot      (head_slot),
    .head_index     (head_index),
    .pop            (pop),
    .release_count  (release_count),
    .count          (fifo_count)
  );

  xwb_serializer u_serializer (
    .clk         (clk),
    .rst_n       (rst_n),
    .head_valid  (head_valid),
    .head_live   (head_live),
    .head_block  (head_block),
    .head_slot   (head_slot),
    .head_index  (head_index),
    .pop         (pop),
    .load_block  (load_block),
    .kill        (kill),
    .slot_lba    (slot_lba),
    .frame_done  (frame_done),
    .frame_slot  (frame_slot),
    .ch_valid    (ch_valid),
    .ch_data     (ch_data),
    .ch_first    (ch_first),
    .ch_last     (ch_last),
    .ch_abort    (ch_abort),
    .ch_lba      (ch_lba),
    .ch_ready    (ch_ready),
    .stat_abort  (stat_abort)
  );

  // checks
  // a read may lose its pair to a beat write only while a probe that held a slot or a re-arm is recent,
  // or while the lba being written has had an input gap
  localparam int GUARD_WINDOW = 2 * 128 + ADMIT_LOCKOUT + 8;

  logic [9:0] guard_excuse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_excuse <= '0;
    end else if (probe_held || rearm) begin
      guard_excuse <= 10'(GUARD_WINDOW);
    end else if (guard_excuse != 10'd0) begin
      guard_excuse <= guard_excuse - 10'd1;
    end
  end

  // an lba whose beats came with gaps can outlast the admission window and legally hold off a read
  logic lba_open;
  logic lba_gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lba_open <= 1'b0;
      lba_gap  <= 1'b0;
    end else if (in_valid && in_first) begin
      lba_open <= !in_last;
      lba_gap  <= 1'b0;
    end else begin
      if (in_valid && in_last) begin
        lba_open <= 1'b0;
      end
      if (lba_open && !in_valid) begin
        lba_gap <= 1'b1;
      end
    end
  end

  logic guard_gap_excuse;

  assign guard_gap_excuse = lba_gap && !(in_valid && in_first);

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
      read_blocked_only_after_rewrite: assert (!(read_blocked && guard_excuse == 10'd0 && !guard_gap_excuse));
      credit_balance: assert (u_issue.credit + 4'(read_request) + 4'(fifo_count) <= 4'(FIFO_BLOCKS));
    end
  end

  // bank read to first word
  localparam int READ_TO_LOAD = xwb_pkg::READ_TO_WORD_CYCLES - 1;
  localparam int HISTORY_BITS = $clog2(READ_TO_LOAD + 1);

  if (xwb_pkg::READ_TO_WORD_CYCLES > xwb_pkg::READ_TO_WORD_CAP) begin : g_latency_cap
    $error("bank read to first word takes %0d cycles, above the cap of %0d",
           xwb_pkg::READ_TO_WORD_CYCLES, xwb_pkg::READ_TO_WORD_CAP);
  end

  // cycles of history since the first reset, for $past
  bit [HISTORY_BITS-1:0] history;

  always_ff @(posedge clk) begin
    if (reset_seen && history != HISTORY_BITS'(READ_TO_LOAD)) begin
      history <= history + 1'b1;
    end
  end

  // a block read at cycle a that finds the output idle is loaded at a + READ_TO_LOAD, offered one later
  first_word_latency: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    history == HISTORY_BITS'(READ_TO_LOAD) && $past(read_grant, READ_TO_LOAD)
    && cipher_out_valid && u_out_fifo.in_live && fifo_count == 4'd0 && (!ch_valid || ch_ready)
    && u_serializer.queue_room && kill == 4'd0 && u_serializer.hold_count == 3'd0 && !u_serializer.marks_pending
    |-> load_block);

  bypass_block_age: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    history == HISTORY_BITS'(READ_TO_LOAD) && load_block && head_bypass
    |-> $past(read_grant, READ_TO_LOAD)
        && head_index == $past({read_address[6:0], read_bank[0]}, READ_TO_LOAD)
        && head_slot == $past({read_bank[1], read_address[7]}, READ_TO_LOAD));

endmodule
