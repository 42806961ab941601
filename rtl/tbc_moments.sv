module tbc_moments (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [23:0] window,
  input  logic        snapshot,
  output logic [23:0] count,
  output logic [47:0] sum_i,
  output logic [47:0] sum_q,
  output logic [47:0] sum_ii,
  output logic [47:0] sum_qq,
  output logic [47:0] sum_iq
);

  logic               valid_input;
  logic               snapshot_input;
  logic signed [11:0] i_input;
  logic signed [11:0] q_input;

  logic               valid_operand;
  logic               snapshot_operand;
  logic signed [11:0] i_operand;
  logic signed [11:0] q_operand;

  logic signed [5:0]  i_upper;
  logic signed [6:0]  i_lower;
  logic signed [5:0]  q_upper;
  logic signed [6:0]  q_lower;

  logic               snapshot_product;
  logic signed [11:0] i_product;
  logic signed [11:0] q_product;
  logic [10:0]        product_ii_upper;
  logic signed [11:0] product_ii_cross;
  logic [11:0]        product_ii_lower;
  logic [10:0]        product_qq_upper;
  logic signed [11:0] product_qq_cross;
  logic [11:0]        product_qq_lower;
  logic signed [11:0] product_iq_upper;
  logic signed [11:0] product_iq_upper_lower;
  logic signed [11:0] product_iq_lower_upper;
  logic [11:0]        product_iq_lower;
  logic signed [23:0] product_ii_joined;
  logic signed [23:0] product_qq_joined;
  logic signed [23:0] product_iq_joined;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_qq;
  logic signed [23:0] product_iq;

  logic               window_open;
  logic               accept;
  logic [23:0]        count_next;
  logic [47:0]        sum_i_next;
  logic [47:0]        sum_q_next;
  logic [47:0]        sum_ii_next;
  logic [47:0]        sum_qq_next;
  logic [47:0]        sum_iq_next;
  logic [23:0]        count_accumulator;
  logic [47:0]        sum_i_accumulator;
  logic [47:0]        sum_q_accumulator;
  logic [47:0]        sum_ii_accumulator;
  logic [47:0]        sum_qq_accumulator;
  logic [47:0]        sum_iq_accumulator;

  // input register, the snapshot travels with the strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_input <= 1'b0;
      snapshot_input <= 1'b0;
      i_input <= '0;
      q_input <= '0;
    end else begin
      valid_input <= in_valid;
      snapshot_input <= snapshot;
      i_input <= in_i;
      q_input <= in_q;
    end
  end

  // multiplier operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_operand <= 1'b0;
      snapshot_operand <= 1'b0;
      i_operand <= '0;
      q_operand <= '0;
    end else begin
      valid_operand <= valid_input;
      snapshot_operand <= snapshot_input;
      i_operand <= i_input;
      q_operand <= q_input;
    end
  end

  // six-bit digits, the upper signed and the lower unsigned
  assign i_upper = i_operand[11:6];
  assign i_lower = {1'b0, i_operand[5:0]};
  assign q_upper = q_operand[11:6];
  assign q_lower = {1'b0, q_operand[5:0]};

  // digit products
  // Each product is registered as its 6 x 6 digit products, which the
  // accumulators add as further operands, so that no stage holds a whole
  // multiplier. A square needs one cross product, doubled by the shift.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_product <= 1'b0;
      i_product <= '0;
      q_product <= '0;
      product_ii_upper <= '0;
      product_ii_cross <= '0;
      product_ii_lower <= '0;
      product_qq_upper <= '0;
      product_qq_cross <= '0;
      product_qq_lower <= '0;
      product_iq_upper <= '0;
      product_iq_upper_lower <= '0;
      product_iq_lower_upper <= '0;
      product_iq_lower <= '0;
    end else begin
      snapshot_product <= snapshot_operand;
      i_product <= i_operand;
      q_product <= q_operand;
      product_ii_upper <= 11'(i_upper * i_upper);
      product_ii_cross <= i_upper * i_lower;
      product_ii_lower <= i_operand[5:0] * i_operand[5:0];
      product_qq_upper <= 11'(q_upper * q_upper);
      product_qq_cross <= q_upper * q_lower;
      product_qq_lower <= q_operand[5:0] * q_operand[5:0];
      product_iq_upper <= i_upper * q_upper;
      product_iq_upper_lower <= i_upper * q_lower;
      product_iq_lower_upper <= i_lower * q_upper;
      product_iq_lower <= i_operand[5:0] * q_operand[5:0];
    end
  end

  // the upper and lower digit products do not overlap and are joined, not added
  assign product_ii_joined = {1'b0, product_ii_upper, product_ii_lower};
  assign product_qq_joined = {1'b0, product_qq_upper, product_qq_lower};
  assign product_iq_joined = {product_iq_upper, product_iq_lower};

  assign product_ii = product_ii_joined + (24'(product_ii_cross) <<< 7);
  assign product_qq = product_qq_joined + (24'(product_qq_cross) <<< 7);
  assign product_iq = product_iq_joined + (24'(product_iq_upper_lower) <<< 6)
                      + (24'(product_iq_lower_upper) <<< 6);

  // window check, one cycle ahead of the accumulators
  // Strobes come at most every other cycle, so the count seen here is final
  // for the next strobe unless a snapshot in this cycle clears it. Deciding
  // here lets the wide enable start from a register.
  assign window_open = snapshot_product ? window != '0 : count_accumulator < window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= valid_operand & (snapshot_operand ? window != '0 : window_open);
    end
  end

  // a snapshot restarts the window, including a strobe of the same cycle
  // the restart selects after the adders to keep its wide fanout off the carry path
  assign count_next = snapshot_product ? 24'd1 : count_accumulator + 1'b1;
  assign sum_i_next = snapshot_product ? 48'(i_product) : sum_i_accumulator + 48'(i_product);
  assign sum_q_next = snapshot_product ? 48'(q_product) : sum_q_accumulator + 48'(q_product);
  assign sum_ii_next = snapshot_product ? 48'(product_ii)
                       : sum_ii_accumulator + 48'(product_ii_joined) + (48'(product_ii_cross) <<< 7);
  assign sum_qq_next = snapshot_product ? 48'(product_qq)
                       : sum_qq_accumulator + 48'(product_qq_joined) + (48'(product_qq_cross) <<< 7);
  assign sum_iq_next = snapshot_product ? 48'(product_iq)
                       : sum_iq_accumulator + 48'(product_iq_joined) + (48'(product_iq_upper_lower) <<< 6)
                         + (48'(product_iq_lower_upper) <<< 6);

  // accumulators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_accumulator <= '0;
      sum_i_accumulator <= '0;
      sum_q_accumulator <= '0;
      sum_ii_accumulator <= '0;
      sum_qq_accumulator <= '0;
      sum_iq_accumulator <= '0;
    end else if (accept) begin
      count_accumulator <= count_next;
      sum_i_accumulator <= sum_i_next;
      sum_q_accumulator <= sum_q_next;
      sum_ii_accumulator <= sum_ii_next;
      sum_qq_accumulator <= sum_qq_next;
      sum_iq_accumulator <= sum_iq_next;
    end else if (snapshot_product) begin
      count_accumulator <= '0;
      sum_i_accumulator <= '0;
      sum_q_accumulator <= '0;
      sum_ii_accumulator <= '0;
      sum_qq_accumulator <= '0;
      sum_iq_accumulator <= '0;
    end
  end

  // snapshot registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      sum_i <= '0;
      sum_q <= '0;
      sum_ii <= '0;
      sum_qq <= '0;
      sum_iq <= '0;
    end else if (snapshot_product) begin
      count <= count_accumulator;
      sum_i <= sum_i_accumulator;
      sum_q <= sum_q_accumulator;
      sum_ii <= sum_ii_accumulator;
      sum_qq <= sum_qq_accumulator;
      sum_iq <= sum_iq_accumulator;
    end
  end

endmodule
