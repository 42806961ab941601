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

  logic               valid_product;
  logic               snapshot_product;
  logic signed [11:0] i_product;
  logic signed [11:0] q_product;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_qq;
  logic signed [23:0] product_iq;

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

  // squares and cross product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
      snapshot_product <= 1'b0;
      i_product <= '0;
      q_product <= '0;
      product_ii <= '0;
      product_qq <= '0;
      product_iq <= '0;
    end else begin
      valid_product <= valid_input;
      snapshot_product <= snapshot_input;
      i_product <= i_input;
      q_product <= q_input;
      product_ii <= 24'(i_input) * 24'(i_input);
      product_qq <= 24'(q_input) * 24'(q_input);
      product_iq <= 24'(i_input) * 24'(q_input);
    end
  end

  // a snapshot restarts the window, including a strobe of the same cycle
  // the restart selects after the adders to keep its wide fanout off the carry path
  assign count_next = snapshot_product ? 24'd1 : count_accumulator + 1'b1;
  assign sum_i_next = snapshot_product ? 48'(i_product) : sum_i_accumulator + 48'(i_product);
  assign sum_q_next = snapshot_product ? 48'(q_product) : sum_q_accumulator + 48'(q_product);
  assign sum_ii_next = snapshot_product ? 48'(product_ii) : sum_ii_accumulator + 48'(product_ii);
  assign sum_qq_next = snapshot_product ? 48'(product_qq) : sum_qq_accumulator + 48'(product_qq);
  assign sum_iq_next = snapshot_product ? 48'(product_iq) : sum_iq_accumulator + 48'(product_iq);
  assign accept = valid_product & (snapshot_product ? window != '0 : count_accumulator < window);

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
