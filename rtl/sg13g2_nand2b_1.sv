// NAND cell model for simulation, first input inverted

module sg13g2_nand2b_1 (
  output logic Y,
  input  logic A_N,
  input  logic B
);

  assign Y = ~(~A_N & B);

endmodule
