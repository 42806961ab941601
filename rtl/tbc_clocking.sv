module tbc_clocking (
  input  logic clk_root,
  input  logic strobe_clk_root,
  input  logic spi_sck_root,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  output logic clk_g0,
  output logic clk_g1,
  output logic clk_g2,
  output logic clk_g3,
  output logic clk_strobe,
  output logic clk_spi,
  output logic clk_port,
  output logic rd_clk,
  output logic rd_phase
);

  logic shift_mode;
  logic clk_delay0;
  logic clk_delay1;
  logic clk_delay2;
  logic clk_delay3;
  logic clk_delay4;
  logic clk_delay5;
  logic rd_divider;
  logic rd_divider_n;

  assign shift_mode = test_mode & scan_en;

  // stagger chain, one group step per cell pair
  sg13g2_dlygate4sd3_1 u_delay0 (
    .A(clk_root),
    .X(clk_delay0)
  );

  sg13g2_dlygate4sd3_1 u_delay1 (
    .A(clk_delay0),
    .X(clk_delay1)
  );

  sg13g2_dlygate4sd3_1 u_delay2 (
    .A(clk_delay1),
    .X(clk_delay2)
  );

  sg13g2_dlygate4sd3_1 u_delay3 (
    .A(clk_delay2),
    .X(clk_delay3)
  );

  sg13g2_dlygate4sd3_1 u_delay4 (
    .A(clk_delay3),
    .X(clk_delay4)
  );

  sg13g2_dlygate4sd3_1 u_delay5 (
    .A(clk_delay4),
    .X(clk_delay5)
  );

  // group clocks
  // group 0 has no delay, and its mux is kept so that every group sees the same insertion
  tbc_clock_mux u_mux_group0 (
    .a0     (clk_root),
    .a1     (clk_root),
    .select (shift_mode),
    .clk_out(clk_g0)
  );

  tbc_clock_mux u_mux_group1 (
    .a0     (clk_root),
    .a1     (clk_delay1),
    .select (shift_mode),
    .clk_out(clk_g1)
  );

  tbc_clock_mux u_mux_group2 (
    .a0     (clk_root),
    .a1     (clk_delay3),
    .select (shift_mode),
    .clk_out(clk_g2)
  );

  tbc_clock_mux u_mux_group3 (
    .a0     (clk_root),
    .a1     (clk_delay5),
    .select (shift_mode),
    .clk_out(clk_g3)
  );

  // strobe and spi roots take their group clock in test mode
  tbc_clock_mux u_mux_strobe (
    .a0     (strobe_clk_root),
    .a1     (clk_g3),
    .select (test_mode),
    .clk_out(clk_strobe)
  );

  tbc_clock_mux u_mux_spi (
    .a0     (spi_sck_root),
    .a1     (clk_g2),
    .select (test_mode),
    .clk_out(clk_spi)
  );

  // readout divider
  always_ff @(posedge clk_g0 or negedge rst_n) begin
    if (!rst_n) begin
      rd_divider <= 1'b0;
    end else begin
      rd_divider <= ~rd_divider;
    end
  end

  assign rd_clk = rd_divider;
  assign rd_phase = rd_divider;

  // port registers run on the falling edge of rd_clk
  sg13g2_inv_1 u_rd_invert (
    .A(rd_divider),
    .Y(rd_divider_n)
  );

  tbc_clock_mux u_mux_port (
    .a0     (rd_divider_n),
    .a1     (clk_g0),
    .select (test_mode),
    .clk_out(clk_port)
  );

endmodule
