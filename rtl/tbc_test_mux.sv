module tbc_test_mux (
  input  logic a0,
  input  logic a1,
  input  logic select,
  output logic y
);

  sg13g2_mux2_1 u_cell (
    .A0(a0),
    .A1(a1),
    .S (select),
    .X (y)
  );

endmodule
