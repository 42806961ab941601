module tbc_cordic #(
  parameter int ITERATIONS = 12,
  parameter int HEAD_STAGES = 1,
  parameter int SAMPLE_HEAD_STAGES = HEAD_STAGES
) (
  input  logic        clk_head,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [13:0] in_sample,
  input  logic [17:0] in_x,
  input  logic [17:0] in_y,
  output logic        out_valid,
  output logic        out_first,
  output logic [13:0] out_sample,
  output logic [15:0] out_phase
);

  localparam int LEVELS = ITERATIONS + 2;
  localparam logic [19:0] HALF_TURN = 20'h80000;
  localparam logic [19:0] ROUNDING = 20'd8;

  // angle of iteration i in units of 2**-20 turn, round(atan(2**-i) / (2*pi) * 2**20),
  // evaluated in double precision for i = 0 to 17
  function automatic logic [19:0] angle(input int iteration);
    case (iteration)
      0: angle = 20'd131072;
      1: angle = 20'd77376;
      2: angle = 20'd40884;
      3: angle = 20'd20753;
      4: angle = 20'd10417;
      5: angle = 20'd5213;
      6: angle = 20'd2607;
      7: angle = 20'd1304;
      8: angle = 20'd652;
      9: angle = 20'd326;
      10: angle = 20'd163;
      11: angle = 20'd81;
      12: angle = 20'd41;
      13: angle = 20'd20;
      14: angle = 20'd10;
      15: angle = 20'd5;
      16: angle = 20'd3;
      17: angle = 20'd1;
      default: angle = 20'd0;
    endcase
  endfunction

  logic               level_clk [LEVELS];
  logic               sample_clk [LEVELS];
  logic signed [19:0] x_level [ITERATIONS];
  logic signed [19:0] y_level [ITERATIONS];
  logic [19:0]        z_level [ITERATIONS+1];
  logic               valid_level [ITERATIONS+1];
  logic               first_level [ITERATIONS+1];
  logic [13:0]        sample_level [ITERATIONS+1];

  logic signed [19:0] x_input;
  logic signed [19:0] y_input;
  logic signed [19:0] x_start;
  logic signed [19:0] y_start;
  logic [19:0]        z_start;
  logic               valid_start;
  logic               first_start;
  logic [13:0]        sample_start;

  // register levels, the first HEAD_STAGES on the head clock
  // Level 0 is the pre-rotation, level i+1 the result of iteration i and the
  // last level the rounded phase. The head clock belongs to the scan group
  // upstream, so moving the split only moves flops between groups. The
  // sample and its flags only pass through, and their own split tunes the
  // groups more finely.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    if (level < HEAD_STAGES) begin : g_head
      assign level_clk[level] = clk_head;
    end else begin : g_tail
      assign level_clk[level] = clk;
    end

    if (level < SAMPLE_HEAD_STAGES) begin : g_sample_head
      assign sample_clk[level] = clk_head;
    end else begin : g_sample_tail
      assign sample_clk[level] = clk;
    end
  end

  // pre-rotation into the right half plane
  assign x_input = 20'(signed'(in_x));
  assign y_input = 20'(signed'(in_y));

  always_ff @(posedge level_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      x_start <= '0;
      y_start <= '0;
      z_start <= '0;
    end else begin
      x_start <= in_x[17] ? -x_input : x_input;
      y_start <= in_x[17] ? -y_input : y_input;
      z_start <= in_x[17] ? HALF_TURN : '0;
    end
  end

  always_ff @(posedge sample_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      valid_start <= 1'b0;
      first_start <= 1'b0;
      sample_start <= '0;
    end else begin
      valid_start <= in_valid;
      first_start <= in_valid & in_first;
      sample_start <= in_sample;
    end
  end

  assign x_level[0] = x_start;
  assign y_level[0] = y_start;
  assign z_level[0] = z_start;
  assign valid_level[0] = valid_start;
  assign first_level[0] = first_start;
  assign sample_level[0] = sample_start;

  // one rotation per stage, so that each stage holds a single add
  for (genvar stage = 0; stage < ITERATIONS; stage++) begin : g_stage
    logic               direction;
    logic [19:0]        z;
    logic               valid;
    logic               first;
    logic [13:0]        sample;

    assign direction = y_level[stage][19];

    if (stage < ITERATIONS - 1) begin : g_rotate
      logic signed [19:0] x;
      logic signed [19:0] y;

      always_ff @(posedge level_clk[stage+1] or negedge rst_n) begin
        if (!rst_n) begin
          x <= '0;
          y <= '0;
        end else if (direction) begin
          x <= x_level[stage] - (y_level[stage] >>> stage);
          y <= y_level[stage] + (x_level[stage] >>> stage);
        end else begin
          x <= x_level[stage] + (y_level[stage] >>> stage);
          y <= y_level[stage] - (x_level[stage] >>> stage);
        end
      end

      assign x_level[stage+1] = x;
      assign y_level[stage+1] = y;
    end

    always_ff @(posedge level_clk[stage+1] or negedge rst_n) begin
      if (!rst_n) begin
        z <= '0;
      end else begin
        z <= direction ? z_level[stage] - angle(stage) : z_level[stage] + angle(stage);
      end
    end

    always_ff @(posedge sample_clk[stage+1] or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        first <= 1'b0;
        sample <= '0;
      end else begin
        valid <= valid_level[stage];
        first <= first_level[stage];
        sample <= sample_level[stage];
      end
    end

    assign z_level[stage+1] = z;
    assign valid_level[stage+1] = valid;
    assign first_level[stage+1] = first;
    assign sample_level[stage+1] = sample;
  end

  // rounding to 16 bits
  always_ff @(posedge level_clk[LEVELS-1] or negedge rst_n) begin
    if (!rst_n) begin
      out_phase <= '0;
    end else begin
      out_phase <= 16'((z_level[ITERATIONS] + ROUNDING) >> 4);
    end
  end

  always_ff @(posedge sample_clk[LEVELS-1] or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_sample <= '0;
    end else begin
      out_valid <= valid_level[ITERATIONS];
      out_first <= first_level[ITERATIONS];
      out_sample <= sample_level[ITERATIONS];
    end
  end

endmodule
