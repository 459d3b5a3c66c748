module xwb_ingress_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [2:0]   s_axis_tdest,
  input  logic [45:0]  s_axis_tuser,

  input  logic         command_pending,
  input  logic         command_clear,
  input  logic [5:0]   command_slot,
  input  logic [255:0] command_key,
  output logic         command_inserted,

  output logic         head_valid,
  output logic         head_key,
  output logic         head_clear,
  output logic         head_first,
  output logic         head_last,
  output logic         head_short,
  output logic         head_long,
  output logic         head_tail,
  output logic         head_tlast,
  output logic [2:0]   head_dest,
  output logic [5:0]   head_slot,
  output logic [39:0]  head_lba,
  output logic [255:0] head_data,
  input  logic         head_consume,

  output logic         next_valid,
  output logic         next_key,
  output logic         next_first,
  output logic         next_tail,
  output logic [2:0]   next_dest,
  output logic [5:0]   next_slot,
  output logic [39:0]  next_lba
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic         key;
    logic         clear;
    logic         first;
    logic         last;
    logic         short_lba;
    logic         long_lba;
    logic         tail;
    logic         tlast;
    logic [2:0]   dest;
    logic [5:0]   slot;
    logic [39:0]  lba;
    logic [255:0] data;
  } entry_t;

  entry_t entries [DEPTH];
  entry_t write_entry;
  entry_t head;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  logic [6:0] beat_index;
  logic       in_tail;
  logic       at_boundary;
  logic       last_index;

  logic insert;
  logic push;
  logic pop;

  // beat that the queue takes, at the port or from the port stage
  logic         beat_write;
  logic         beat_tlast;
  logic [2:0]   beat_dest;
  logic [45:0]  beat_user;
  logic [255:0] beat_data;
  logic         entry_enable;

  // beat classification
  assign last_index = beat_index == 7'd127;
  assign at_boundary = (beat_index == 7'd0) & ~in_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
      in_tail <= 1'b0;
    end else if (beat_write) begin
      if (in_tail) begin
        in_tail <= ~beat_tlast;
      end else if (beat_tlast | last_index) begin
        beat_index <= '0;
        in_tail <= ~beat_tlast;
      end else begin
        beat_index <= beat_index + 7'd1;
      end
    end
  end

  always_comb begin
    write_entry = '0;
    if (insert) begin
      write_entry.key = 1'b1;
      write_entry.clear = command_clear;
      write_entry.slot = command_slot;
      write_entry.data = command_clear ? '0 : command_key;
    end else begin
      write_entry.first = at_boundary;
      write_entry.last = ~in_tail & (beat_tlast | last_index);
      write_entry.short_lba = ~in_tail & beat_tlast & ~last_index;
      write_entry.long_lba = ~in_tail & last_index & ~beat_tlast;
      write_entry.tail = in_tail;
      write_entry.tlast = beat_tlast;
      write_entry.dest = beat_dest;
      write_entry.slot = beat_user[45:40];
      write_entry.lba = beat_user[39:0];
      write_entry.data = beat_data;
    end
  end

  // queue storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (entry_enable && write_pointer == POINTER_BITS'(i)) begin
        entries[i] <= write_entry;
      end
    end
  end

  assign push = beat_write | insert;
  assign pop = (count != '0) & (~head_valid | head_consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // ready and command insertion
  // the pop of this cycle is left out of the room checks to keep the dispatch decision off the ready flop
  if (!xwb_grade::INGRESS_PORT_STAGE) begin : g_port

    logic beat_accept;
    logic boundary_next;
    logic room_after_push;
    logic insert_next;

    assign beat_accept = s_axis_tvalid & s_axis_tready;
    assign beat_write = beat_accept;
    assign beat_tlast = s_axis_tlast;
    assign beat_dest = s_axis_tdest;
    assign beat_user = s_axis_tuser;
    assign beat_data = s_axis_tdata;

    // an entry is written whenever the port may deliver, so tvalid stays off the wide enables
    assign entry_enable = s_axis_tready | insert;

    assign boundary_next = beat_accept ? s_axis_tlast : at_boundary;
    assign room_after_push = push ? (count < (POINTER_BITS+1)'(DEPTH - 1)) : (count < (POINTER_BITS+1)'(DEPTH));
    assign insert_next = core_ready & command_pending & ~insert & boundary_next & room_after_push;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s_axis_tready <= 1'b0;
        insert <= 1'b0;
      end else begin
        s_axis_tready <= core_ready & ~insert_next & room_after_push;
        insert <= insert_next;
      end
    end

  end else begin : g_port_stage

    logic         stage_valid;
    logic         stage_hold;
    logic         stage_tlast;
    logic [2:0]   stage_dest;
    logic [45:0]  stage_user;
    logic [255:0] stage_data;
    logic         port_boundary;
    logic         next_is_last;
    logic         hold_for_command;
    logic [POINTER_BITS+1:0] granted;
    logic         insert_next;

    // port stage
    // a command takes the write of this cycle, and the staged beat waits behind it with ready low.
    // the data registers load in all other cycles, so that the ready register drives few loads
    assign stage_hold = stage_valid & insert;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= s_axis_tready ? s_axis_tvalid : stage_hold;
      end
    end

    always_ff @(posedge clk) begin
      if (!stage_hold) begin
        stage_tlast <= s_axis_tlast;
        stage_dest <= s_axis_tdest;
        stage_user <= s_axis_tuser;
        stage_data <= s_axis_tdata;
      end
    end

    assign beat_write = stage_valid & ~insert;
    assign beat_tlast = stage_tlast;
    assign beat_dest = stage_dest;
    assign beat_user = stage_user;
    assign beat_data = stage_data;
    assign entry_enable = push;

    // port state before the beat of this cycle, which is not known here
    assign port_boundary = stage_valid ? stage_tlast : at_boundary;
    assign next_is_last = ~in_tail & (stage_valid ? ~stage_tlast & beat_index == 7'd126 : last_index);

    // a boundary is seen a cycle late, so a command placed at it goes ahead of a beat taken in that
    // cycle, which waits in the stage while ready is low. A waiting command drops ready behind a
    // possible beat 127 instead, so that it follows a whole lba in the cycle after its last beat
    assign hold_for_command = command_pending & next_is_last & s_axis_tready;

    // entries once every granted beat and command is written
    assign granted = (POINTER_BITS+2)'(count) + (POINTER_BITS+2)'(push) + (POINTER_BITS+2)'(stage_hold) +
                     (POINTER_BITS+2)'(s_axis_tready);
    assign insert_next = core_ready & command_pending & ~insert & port_boundary & (granted < (POINTER_BITS+2)'(DEPTH));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s_axis_tready <= 1'b0;
        insert <= 1'b0;
      end else begin
        s_axis_tready <= core_ready & ~(insert_next & s_axis_tready) & ~hold_for_command &
                         (granted + (POINTER_BITS+2)'(insert_next) < (POINTER_BITS+2)'(DEPTH));
        insert <= insert_next;
      end
    end

  end

  assign command_inserted = insert;

  // head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= 1'b1;
    end else if (head_consume) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= entries[read_pointer];
    end
  end

  assign head_key = head.key;
  assign head_clear = head.clear;
  assign head_first = head.first;
  assign head_last = head.last;
  assign head_short = head.short_lba;
  assign head_long = head.long_lba;
  assign head_tail = head.tail;
  assign head_tlast = head.tlast;
  assign head_dest = head.dest;
  assign head_slot = head.slot;
  assign head_lba = head.lba;
  assign head_data = head.data;

  // entry behind the head, for the early probe
  assign next_valid = count != '0;
  assign next_key = entries[read_pointer].key;
  assign next_first = entries[read_pointer].first;
  assign next_tail = entries[read_pointer].tail;
  assign next_dest = entries[read_pointer].dest;
  assign next_slot = entries[read_pointer].slot;
  assign next_lba = entries[read_pointer].lba;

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

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) push |-> count < (POINTER_BITS+1)'(DEPTH) || pop);

  if (!xwb_grade::INGRESS_PORT_STAGE) begin : g_port_checks
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(insert && g_port.beat_accept));
  end else begin : g_port_stage_checks
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      s_axis_tready |-> !g_port_stage.stage_hold);
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) insert |-> at_boundary);
  end

endmodule
