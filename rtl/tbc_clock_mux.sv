module tbc_clock_mux (
  input  logic a0,
  input  logic a1,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0(a0),
    .A1(a1),
    .S (select),
    .X (clk_out)
  );

endmodule
