module tbc_sram_bank #(
  parameter bit PAIR_MERGE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic        capture,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic        select_next,
  input  logic [63:0] upper_word,
  output logic [63:0] dout_q,
  output logic [63:0] mux_word
);

  logic        macro_men;
  logic        macro_bist_men;
  logic [63:0] macro_dout;
  logic        capture_clk;
  logic        select;
  logic        select_inverse;
  logic [63:0] selected;

  // no bank access in test mode
  assign macro_men = men & ~test_mode;
  assign macro_bist_men = bist_men & ~test_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // capture register at the macro pins
  // A_DOUT settles 6.6 ns after the clock at the slow corner, so this register
  // takes the bank output alone and every use of the word starts from here.
  tbc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= '0;
    end else begin
      dout_q <= macro_dout;
    end
  end

  // bank select and the first level of the bank mux, beside the capture register
  // The select is registered twice, once for each half of the word along the
  // channel, and the second copy is held inverted, or synthesis would merge
  // the two. The lower bank of a facing pair also takes in the upper one's
  // word, so only one word per pair leaves the channel.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= 1'b0;
      select_inverse <= 1'b1;
    end else begin
      select <= select_next;
      select_inverse <= ~select_next;
    end
  end

  assign selected = dout_q & {{32{~select_inverse}}, {32{select}}};

  if (PAIR_MERGE) begin : g_pair
    assign mux_word = upper_word | selected;
  end else begin : g_single
    assign mux_word = selected;
  end

endmodule
