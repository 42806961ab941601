module tbc_cordic #(
  parameter int ITERATIONS = 16
) (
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

  localparam int STAGES = (ITERATIONS + 1) / 2;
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

  // angle of one stage for its two directions (bit set: y was negative) plus a constant,
  // with a constant in every branch, which leaves a 4:1 mux
  function automatic logic [19:0] stage_angle(input int stage, input logic [1:0] direction,
                                              input logic [19:0] constant);
    logic [19:0] first_angle;
    logic [19:0] second_angle;
    first_angle = angle(2 * stage);
    second_angle = 2 * stage + 1 < ITERATIONS ? angle(2 * stage + 1) : '0;
    case (direction)
      2'b00: stage_angle = constant + first_angle + second_angle;
      2'b01: stage_angle = constant - first_angle + second_angle;
      2'b10: stage_angle = constant + first_angle - second_angle;
      default: stage_angle = constant - first_angle - second_angle;
    endcase
  endfunction

  logic signed [19:0] x_stage [STAGES];
  logic signed [19:0] y_stage [STAGES];
  logic [19:0]        z_stage [STAGES+1];
  logic [1:0]         direction_stage [1:STAGES];
  logic               valid_stage [STAGES+1];
  logic               first_stage [STAGES+1];
  logic [13:0]        sample_stage [STAGES+1];

  logic signed [19:0] x_input;
  logic signed [19:0] y_input;
  logic [19:0]        z_final;

  // pre-rotation into the right half plane
  assign x_input = 20'(signed'(in_x));
  assign y_input = 20'(signed'(in_y));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_stage[0] <= '0;
      y_stage[0] <= '0;
      z_stage[0] <= '0;
      valid_stage[0] <= 1'b0;
      first_stage[0] <= 1'b0;
      sample_stage[0] <= '0;
    end else begin
      x_stage[0] <= in_x[17] ? -x_input : x_input;
      y_stage[0] <= in_x[17] ? -y_input : y_input;
      z_stage[0] <= in_x[17] ? HALF_TURN : '0;
      valid_stage[0] <= in_valid;
      first_stage[0] <= in_valid & in_first;
      sample_stage[0] <= in_sample;
    end
  end

  // two rotations per stage
  // the angle lags one stage behind x and y and adds the directions registered by the
  // stage before, which keeps it to one add
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;

    logic        direction_first;
    logic        direction_second;
    logic [19:0] z_next;

    assign direction_first = y_stage[stage][19];

    if (stage < STAGES - 1) begin : g_rotate
      logic signed [19:0] x_middle;
      logic signed [19:0] y_middle;

      assign x_middle = direction_first ? x_stage[stage] - (y_stage[stage] >>> FIRST)
                                        : x_stage[stage] + (y_stage[stage] >>> FIRST);
      assign y_middle = direction_first ? y_stage[stage] + (x_stage[stage] >>> FIRST)
                                        : y_stage[stage] - (x_stage[stage] >>> FIRST);
      assign direction_second = y_middle[19];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          x_stage[stage+1] <= '0;
          y_stage[stage+1] <= '0;
        end else if (direction_second) begin
          x_stage[stage+1] <= x_middle - (y_middle >>> SECOND);
          y_stage[stage+1] <= y_middle + (x_middle >>> SECOND);
        end else begin
          x_stage[stage+1] <= x_middle + (y_middle >>> SECOND);
          y_stage[stage+1] <= y_middle - (x_middle >>> SECOND);
        end
      end
    end else if (SECOND < ITERATIONS) begin : g_last_pair
      logic signed [19:0] y_middle;

      assign y_middle = direction_first ? y_stage[stage] + (x_stage[stage] >>> FIRST)
                                        : y_stage[stage] - (x_stage[stage] >>> FIRST);
      assign direction_second = y_middle < 20'sd0;
    end else begin : g_last_single
      assign direction_second = 1'b0;
    end

    if (stage == 0) begin : g_angle_start
      assign z_next = z_stage[stage];
    end else begin : g_angle_step
      assign z_next = z_stage[stage] + stage_angle(stage - 1, direction_stage[stage], '0);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        z_stage[stage+1] <= '0;
        direction_stage[stage+1] <= '0;
        valid_stage[stage+1] <= 1'b0;
        first_stage[stage+1] <= 1'b0;
        sample_stage[stage+1] <= '0;
      end else begin
        z_stage[stage+1] <= z_next;
        direction_stage[stage+1] <= {direction_second, direction_first};
        valid_stage[stage+1] <= valid_stage[stage];
        first_stage[stage+1] <= first_stage[stage];
        sample_stage[stage+1] <= sample_stage[stage];
      end
    end
  end

  // last angle step with rounding to 16 bits
  assign z_final = z_stage[STAGES] + stage_angle(STAGES - 1, direction_stage[STAGES], ROUNDING);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_sample <= '0;
      out_phase <= '0;
    end else begin
      out_valid <= valid_stage[STAGES];
      out_first <= first_stage[STAGES];
      out_sample <= sample_stage[STAGES];
      out_phase <= 16'(z_final >> 4);
    end
  end

endmodule
