package xwb_pkg;

  localparam int CIPHER_STAGES = 8;
  localparam int ROUNDS = 24;
  localparam int ROUNDS_PER_STAGE = ROUNDS / CIPHER_STAGES;
  localparam int LBA_BITS = 40;
  localparam int SLOT_BITS = 6;
  localparam int BEATS_PER_LBA = 128;
  localparam int BLOCKS_PER_LBA = 256;

  // bank read to first word: read, pre-whitening, rounds, post-whitening, serializer
  localparam int READ_TO_WORD_CAP = 29;
  localparam int READ_TO_WORD_CYCLES = 1 + 1 + ROUNDS + 1 + 1;

  localparam logic [31:0] LEA_DELTA [4] = '{32'hc3efe9db, 32'h44626b02, 32'h79e27c8a, 32'h78df30ec};

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    int shift;
    shift = amount % 32;
    return (value << shift) | (value >> ((32 - shift) % 32));
  endfunction

  // key schedule step i adds ROL_(i+w)(delta[i mod 4]) to word w
  function automatic logic [127:0] lea_step_constant(input int step);
    logic [127:0] constant;
    for (int word = 0; word < 4; word++) begin
      constant[32*word +: 32] = rotate_left(LEA_DELTA[step % 4], step + word);
    end
    return constant;
  endfunction

endpackage
