module xwb_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = !select;

  // one library cell, so that case analysis on select passes exactly one clock
  AO22x2_ASAP7_75t_R u_cell (
    .A1(clk1),
    .A2(select),
    .B1(clk0),
    .B2(select_n),
    .Y(clk_out)
  );

endmodule
