// models of the two library cells that the RTL instantiates, from their Liberty functions, for the
// mutant proofs only (proofs/mutants.py): a clock gate with its latch open while CLK is low, and AO22
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg q;
  always @* if (!CLK) q = ENA | SE;
  assign GCLK = CLK & q;
endmodule
module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
