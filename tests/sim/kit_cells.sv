// behavioural models of the standard cells instantiated by the RTL, for simulation only

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  // latch transparent while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_mux2_1 (
  output X,
  input  A0,
  input  A1,
  input  S
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_mux2_2 (
  output X,
  input  A0,
  input  A1,
  input  S
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_dlygate4sd3_1 (
  output X,
  input  A
);

  assign X = A;

endmodule

module sg13g2_inv_1 (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule

module sg13g2_buf_1 (
  output X,
  input  A
);

  assign X = A;

endmodule
