module tbc_iq_correct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settings_load,
  input  logic [11:0] offset_i,
  input  logic [11:0] offset_q,
  input  logic [15:0] coef_a,
  input  logic [15:0] coef_b,
  input  logic [15:0] coef_c,
  input  logic        in_valid,
  input  logic [13:0] in_sample,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic        out_valid,
  output logic        out_first,
  output logic [13:0] out_sample,
  output logic [17:0] out_x,
  output logic [17:0] out_y
);

  localparam logic [15:0] UNITY = 16'h4000;

  function automatic logic [17:0] saturate18(input logic signed [19:0] value);
    if (value > 20'sd131071) begin
      saturate18 = 18'h1ffff;
    end else if (value < -20'sd131072) begin
      saturate18 = 18'h20000;
    end else begin
      saturate18 = value[17:0];
    end
  endfunction

  logic signed [11:0] offset_i_shadow;
  logic signed [11:0] offset_q_shadow;
  logic signed [15:0] coef_a_shadow;
  logic signed [15:0] coef_b_shadow;
  logic signed [15:0] coef_c_shadow;
  logic               first_pending;
  logic signed [12:0] diff_i_shadow;
  logic signed [12:0] diff_q_shadow;
  logic signed [12:0] diff_i_loaded;
  logic signed [12:0] diff_q_loaded;

  logic               valid_offset;
  logic               first_offset;
  logic [13:0]        sample_offset;
  logic signed [12:0] diff_i;
  logic signed [12:0] diff_q;

  logic               valid_product;
  logic               first_product;
  logic [13:0]        sample_product;
  logic signed [28:0] product_a;
  logic signed [28:0] product_b;
  logic signed [28:0] product_c;

  // settings shadows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_i_shadow <= '0;
      offset_q_shadow <= '0;
      coef_a_shadow <= UNITY;
      coef_b_shadow <= '0;
      coef_c_shadow <= UNITY;
    end else if (settings_load) begin
      offset_i_shadow <= offset_i;
      offset_q_shadow <= offset_q;
      coef_a_shadow <= coef_a;
      coef_b_shadow <= coef_b;
      coef_c_shadow <= coef_c;
    end
  end

  // a strobe that enters with settings_load takes the new offsets here and meets the
  // new coefficients a cycle later, so it already counts as the first strobe
  // Both differences are formed and settings_load only selects between them,
  // which leaves its path the slack for the shift-mode hold delay it needs.
  assign diff_i_shadow = 13'(signed'(in_i)) - 13'(offset_i_shadow);
  assign diff_q_shadow = 13'(signed'(in_q)) - 13'(offset_q_shadow);
  assign diff_i_loaded = 13'(signed'(in_i)) - 13'(signed'(offset_i));
  assign diff_q_loaded = 13'(signed'(in_q)) - 13'(signed'(offset_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b1;
    end else if (settings_load | in_valid) begin
      first_pending <= settings_load & ~in_valid;
    end
  end

  // offset removal
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_offset <= 1'b0;
      first_offset <= 1'b0;
      sample_offset <= '0;
      diff_i <= '0;
      diff_q <= '0;
    end else begin
      valid_offset <= in_valid;
      first_offset <= in_valid & (first_pending | settings_load);
      sample_offset <= in_sample;
      diff_i <= settings_load ? diff_i_loaded : diff_i_shadow;
      diff_q <= settings_load ? diff_q_loaded : diff_q_shadow;
    end
  end

  // gain and skew products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
      first_product <= 1'b0;
      sample_product <= '0;
      product_a <= '0;
      product_b <= '0;
      product_c <= '0;
    end else begin
      valid_product <= valid_offset;
      first_product <= first_offset;
      sample_product <= sample_offset;
      product_a <= 29'(diff_i) * 29'(coef_a_shadow);
      product_b <= 29'(diff_i) * 29'(coef_b_shadow);
      product_c <= 29'(diff_q) * 29'(coef_c_shadow);
    end
  end

  // scale and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_sample <= '0;
      out_x <= '0;
      out_y <= '0;
    end else begin
      out_valid <= valid_product;
      out_first <= first_product;
      out_sample <= sample_product;
      out_x <= saturate18(20'(product_a >>> 10));
      out_y <= saturate18(20'((30'(product_b) + 30'(product_c)) >>> 10));
    end
  end

endmodule
