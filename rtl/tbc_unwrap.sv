module tbc_unwrap #(
  parameter int HEAD_STAGES = 3,
  parameter int TAIL_STAGES = 3
) (
  input  logic        clk_head,
  input  logic        clk,
  input  logic        clk_tail,
  input  logic        rst_n,
  input  logic        settings_load,
  input  logic [7:0]  period_m,
  input  logic [15:0] period_n,
  input  logic [15:0] phase_step,
  input  logic [31:0] time_step,
  input  logic [23:0] bin_scale,
  input  logic [5:0]  bin_shift,
  input  logic [15:0] slip_limit,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [13:0] in_sample,
  input  logic [15:0] in_phase,
  output logic        out_valid,
  output logic [11:0] out_bin,
  output logic [13:0] out_sample,
  output logic        slip_pulse
);

  localparam int STAGE_DIFFERENCE = 0;
  localparam int STAGE_RESIDUAL = 1;
  localparam int STAGE_SCALED = 2;
  localparam int STAGE_STEP = 3;
  localparam int STAGE_INCREMENT = 4;
  localparam int STAGE_LOOP = 5;
  localparam int STAGE_TIME = 6;
  localparam int STAGE_PARTIAL = 7;
  localparam int STAGE_SCALED_LOW = 8;
  localparam int STAGE_SCALED_TIME = 9;
  localparam int STAGE_OUT = 10;
  localparam int STAGES = 11;

  // time by one half of the scale as a sum row and a carry row
  // The twelve partial products are reduced by 3:2 compressors in five
  // levels, and the carry propagating add is left to later stages. A
  // multiplier from synthesis ends in a wide add of its own.
  function automatic logic [87:0] product_rows(input logic [31:0] time_value, input logic [11:0] scale);
    logic [43:0] rows [12];
    logic [43:0] sum;
    logic [43:0] carry;
    int count;
    int next;
    for (int row = 0; row < 12; row++) begin
      rows[row] = scale[row] ? 44'(time_value) << row : '0;
    end
    count = 12;
    for (int level = 0; level < 5; level++) begin
      next = 0;
      for (int group = 0; group < 4; group++) begin
        if (3 * group + 2 < count) begin
          sum = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
          carry = (rows[3 * group] & rows[3 * group + 1]) | (rows[3 * group] & rows[3 * group + 2])
                  | (rows[3 * group + 1] & rows[3 * group + 2]);
          rows[next] = sum;
          rows[next + 1] = carry << 1;
          next = next + 2;
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (3 * (count / 3) + rest < count) begin
          rows[next] = rows[3 * (count / 3) + rest];
          next = next + 1;
        end
      end
      count = next;
    end
    return {rows[0], rows[1]};
  endfunction

  logic               stage_clk [STAGES];

  logic [7:0]         period_m_shadow;
  logic [15:0]        period_n_shadow;
  logic [15:0]        phase_step_shadow;
  logic [31:0]        time_step_shadow;
  logic [23:0]        bin_scale_shadow;
  logic [5:0]         bin_shift_shadow;
  logic [15:0]        slip_limit_shadow;
  logic [33:0]        period_fixed;

  logic               restart_pending;
  logic [15:0]        phase_memory;

  logic               valid_difference;
  logic               restart_difference;
  logic [13:0]        sample_difference;
  logic [15:0]        difference;

  logic               valid_residual;
  logic               restart_residual;
  logic [13:0]        sample_residual;
  logic signed [15:0] residual;
  logic signed [17:0] residual_wide;
  logic signed [17:0] limit_wide;
  logic               over_limit;

  logic               valid_scaled;
  logic               restart_scaled;
  logic               slip_scaled;
  logic [13:0]        sample_scaled;
  logic signed [23:0] scaled_residual;

  logic               valid_step;
  logic               restart_step;
  logic               slip_step;
  logic [13:0]        sample_step;
  logic signed [33:0] step;
  logic [31:0]        step_raised;
  logic signed [34:0] step_lowered;
  logic signed [32:0] step_lowered_twice;

  logic               valid_increment;
  logic               restart_increment;
  logic               slip_increment;
  logic [13:0]        sample_increment;
  logic [31:0]        increment;
  logic signed [32:0] increment_less;

  logic               valid_sum;
  logic               restart_sum;
  logic               slip_sum;
  logic [13:0]        sample_sum;
  logic [31:0]        time_sum;
  logic [31:0]        time_wrapped;
  logic               time_over;
  logic signed [33:0] time_excess;
  logic [31:0]        time_next;

  logic [31:0]        time_position;

  logic               valid_time;
  logic               slip_time;
  logic [13:0]        sample_time;
  logic [31:0]        time_operand;
  logic [31:0]        time_operand_inverse;

  logic               valid_partial;
  logic               slip_partial;
  logic [13:0]        sample_partial;
  logic [43:0]        low_sum;
  logic [43:0]        low_carry;
  logic [43:0]        high_sum;
  logic [43:0]        high_carry;
  logic [55:0]        merged_sum;
  logic [55:0]        merged_carry;

  logic               valid_scaled_low;
  logic               slip_scaled_low;
  logic [13:0]        sample_scaled_low;
  logic [28:0]        scaled_low;
  logic [27:0]        upper_sum;
  logic [27:0]        upper_carry;

  logic               valid_scaled_time;
  logic               slip_scaled_time;
  logic [13:0]        sample_scaled_time;
  logic [55:0]        scaled_time;

  // stage clocks
  // The leading stages run on the head clock and the trailing ones on the
  // tail clock, each of a neighbouring scan group, so that data only moves
  // from later groups to earlier ones. Each shadow runs on the clock of the
  // stage that uses it.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage_clock
    if (stage < HEAD_STAGES) begin : g_head
      assign stage_clk[stage] = clk_head;
    end else if (stage >= STAGES - TAIL_STAGES) begin : g_tail
      assign stage_clk[stage] = clk_tail;
    end else begin : g_middle
      assign stage_clk[stage] = clk;
    end
  end

  // settings shadows
  always_ff @(posedge stage_clk[STAGE_RESIDUAL] or negedge rst_n) begin
    if (!rst_n) begin
      phase_step_shadow <= '0;
    end else if (settings_load) begin
      phase_step_shadow <= phase_step;
    end
  end

  always_ff @(posedge stage_clk[STAGE_SCALED] or negedge rst_n) begin
    if (!rst_n) begin
      period_m_shadow <= 8'd1;
      slip_limit_shadow <= 16'h4000;
    end else if (settings_load) begin
      period_m_shadow <= period_m;
      slip_limit_shadow <= slip_limit;
    end
  end

  always_ff @(posedge stage_clk[STAGE_STEP] or negedge rst_n) begin
    if (!rst_n) begin
      time_step_shadow <= '0;
    end else if (settings_load) begin
      time_step_shadow <= time_step;
    end
  end

  always_ff @(posedge stage_clk[STAGE_INCREMENT] or negedge rst_n) begin
    if (!rst_n) begin
      period_n_shadow <= 16'd1;
    end else if (settings_load) begin
      period_n_shadow <= period_n;
    end
  end

  always_ff @(posedge stage_clk[STAGE_PARTIAL] or negedge rst_n) begin
    if (!rst_n) begin
      bin_scale_shadow <= '0;
    end else if (settings_load) begin
      bin_scale_shadow <= bin_scale;
    end
  end

  always_ff @(posedge stage_clk[STAGE_OUT] or negedge rst_n) begin
    if (!rst_n) begin
      bin_shift_shadow <= '0;
    end else if (settings_load) begin
      bin_shift_shadow <= bin_shift;
    end
  end

  assign period_fixed = {2'b00, period_n_shadow, 16'h0000};

  // strobes already in flight meet the new shadows part way, so the first strobe after
  // settings_load restarts the loop as well, and no older strobe reports a slip
  always_ff @(posedge stage_clk[STAGE_DIFFERENCE] or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
    end else if (settings_load | in_valid) begin
      restart_pending <= settings_load & ~in_valid;
    end
  end

  // phase difference
  always_ff @(posedge stage_clk[STAGE_DIFFERENCE] or negedge rst_n) begin
    if (!rst_n) begin
      phase_memory <= '0;
    end else if (in_valid) begin
      phase_memory <= in_phase;
    end
  end

  always_ff @(posedge stage_clk[STAGE_DIFFERENCE] or negedge rst_n) begin
    if (!rst_n) begin
      valid_difference <= 1'b0;
      restart_difference <= 1'b0;
      sample_difference <= '0;
      difference <= '0;
    end else begin
      valid_difference <= in_valid;
      restart_difference <= in_valid & (in_first | restart_pending | settings_load);
      sample_difference <= in_sample;
      difference <= in_phase - phase_memory;
    end
  end

  // residual phase step
  always_ff @(posedge stage_clk[STAGE_RESIDUAL] or negedge rst_n) begin
    if (!rst_n) begin
      valid_residual <= 1'b0;
      restart_residual <= 1'b0;
      sample_residual <= '0;
      residual <= '0;
    end else begin
      valid_residual <= valid_difference;
      restart_residual <= restart_difference;
      sample_residual <= sample_difference;
      residual <= difference - phase_step_shadow;
    end
  end

  // residual in time units, slip check
  // |r| > limit is taken as r > limit or r + limit < 0, two adds side by side
  assign residual_wide = 18'(residual);
  assign limit_wide = signed'({2'b00, slip_limit_shadow});
  assign over_limit = (residual_wide > limit_wide) | (residual_wide + limit_wide < 0);

  always_ff @(posedge stage_clk[STAGE_SCALED] or negedge rst_n) begin
    if (!rst_n) begin
      valid_scaled <= 1'b0;
      restart_scaled <= 1'b0;
      slip_scaled <= 1'b0;
      sample_scaled <= '0;
      scaled_residual <= '0;
    end else begin
      valid_scaled <= valid_residual;
      restart_scaled <= restart_residual;
      slip_scaled <= valid_residual & ~restart_residual & ~settings_load
                     & over_limit;
      sample_scaled <= sample_residual;
      scaled_residual <= 24'(residual) * 24'(signed'({1'b0, period_m_shadow}));
    end
  end

  // nominal step plus residual
  always_ff @(posedge stage_clk[STAGE_STEP] or negedge rst_n) begin
    if (!rst_n) begin
      valid_step <= 1'b0;
      restart_step <= 1'b0;
      slip_step <= 1'b0;
      sample_step <= '0;
      step <= '0;
    end else begin
      valid_step <= valid_scaled;
      restart_step <= restart_scaled;
      slip_step <= slip_scaled & ~settings_load;
      sample_step <= sample_scaled;
      step <= signed'({2'b00, time_step_shadow}) + 34'(scaled_residual);
    end
  end

  // fold the increment into one period
  // The increment less one period is formed here as well, from the same
  // three adds, so that the loop needs one add for each of its compares.
  assign step_raised = 32'(step) + 32'(period_fixed);
  assign step_lowered = 35'(step) - 35'(period_fixed);
  assign step_lowered_twice = 33'(step) - 33'({period_fixed, 1'b0});

  always_ff @(posedge stage_clk[STAGE_INCREMENT] or negedge rst_n) begin
    if (!rst_n) begin
      valid_increment <= 1'b0;
      restart_increment <= 1'b0;
      slip_increment <= 1'b0;
      sample_increment <= '0;
      increment <= '0;
      increment_less <= '0;
    end else begin
      valid_increment <= valid_step;
      restart_increment <= restart_step;
      slip_increment <= slip_step & ~settings_load;
      sample_increment <= sample_step;
      if (restart_step) begin
        increment <= '0;
        increment_less <= -33'(period_fixed);
      end else if (step < 0) begin
        increment <= step_raised;
        increment_less <= 33'(step);
      end else if (step_lowered >= 0) begin
        increment <= 32'(step_lowered);
        increment_less <= step_lowered_twice;
      end else begin
        increment <= 32'(step);
        increment_less <= 33'(step_lowered);
      end
    end
  end

  // time loop, add and compare then select
  // a strobe takes two cycles around the loop, which the spacing of at least two cycles
  // between strobes allows
  assign time_excess = signed'({2'b00, time_position}) + 34'(increment_less);

  always_ff @(posedge stage_clk[STAGE_LOOP] or negedge rst_n) begin
    if (!rst_n) begin
      valid_sum <= 1'b0;
      restart_sum <= 1'b0;
      slip_sum <= 1'b0;
      sample_sum <= '0;
      time_sum <= '0;
      time_wrapped <= '0;
      time_over <= 1'b0;
    end else begin
      valid_sum <= valid_increment;
      restart_sum <= restart_increment;
      slip_sum <= slip_increment & ~settings_load;
      sample_sum <= sample_increment;
      time_sum <= time_position + increment;
      time_wrapped <= 32'(time_excess);
      time_over <= time_excess >= 0;
    end
  end

  always_comb begin
    if (restart_sum) begin
      time_next = '0;
    end else if (time_over) begin
      time_next = time_wrapped;
    end else begin
      time_next = time_sum;
    end
  end

  always_ff @(posedge stage_clk[STAGE_LOOP] or negedge rst_n) begin
    if (!rst_n) begin
      time_position <= '0;
    end else if (valid_sum) begin
      time_position <= time_next;
    end
  end

  // multiplier operands
  // Each half of the scale takes its own copy of the time, loaded in every
  // cycle, so that the loop register drives only the loop. The second copy
  // is held inverted, or synthesis would merge the two.
  always_ff @(posedge stage_clk[STAGE_TIME] or negedge rst_n) begin
    if (!rst_n) begin
      valid_time <= 1'b0;
      slip_time <= 1'b0;
      sample_time <= '0;
      time_operand <= '0;
      time_operand_inverse <= '1;
    end else begin
      valid_time <= valid_sum;
      slip_time <= slip_sum & ~settings_load;
      sample_time <= sample_sum;
      time_operand <= time_next;
      time_operand_inverse <= ~time_next;
    end
  end

  // bin scaling, the time by each half of the scale
  always_ff @(posedge stage_clk[STAGE_PARTIAL] or negedge rst_n) begin
    if (!rst_n) begin
      valid_partial <= 1'b0;
      slip_partial <= 1'b0;
      sample_partial <= '0;
      low_sum <= '0;
      low_carry <= '0;
      high_sum <= '0;
      high_carry <= '0;
    end else begin
      valid_partial <= valid_time;
      slip_partial <= slip_time & ~settings_load;
      sample_partial <= sample_time;
      {low_sum, low_carry} <= product_rows(time_operand, bin_scale_shadow[11:0]);
      {high_sum, high_carry} <= product_rows(~time_operand_inverse, bin_scale_shadow[23:12]);
    end
  end

  // the four rows merged to two, then the carry propagating add in two halves,
  // the low half with its carry out first
  always_comb begin
    logic [55:0] row_a;
    logic [55:0] row_b;
    logic [55:0] row_c;
    logic [55:0] row_d;
    logic [55:0] sum;
    logic [55:0] carry;
    row_a = 56'(low_sum);
    row_b = 56'(low_carry);
    row_c = {high_sum, 12'h000};
    row_d = {high_carry, 12'h000};
    sum = row_a ^ row_b ^ row_c;
    carry = ((row_a & row_b) | (row_a & row_c) | (row_b & row_c)) << 1;
    merged_sum = sum ^ carry ^ row_d;
    merged_carry = ((sum & carry) | (sum & row_d) | (carry & row_d)) << 1;
  end

  always_ff @(posedge stage_clk[STAGE_SCALED_LOW] or negedge rst_n) begin
    if (!rst_n) begin
      valid_scaled_low <= 1'b0;
      slip_scaled_low <= 1'b0;
      sample_scaled_low <= '0;
      scaled_low <= '0;
      upper_sum <= '0;
      upper_carry <= '0;
    end else begin
      valid_scaled_low <= valid_partial;
      slip_scaled_low <= slip_partial & ~settings_load;
      sample_scaled_low <= sample_partial;
      scaled_low <= 29'(merged_sum[27:0]) + 29'(merged_carry[27:0]);
      upper_sum <= merged_sum[55:28];
      upper_carry <= merged_carry[55:28];
    end
  end

  always_ff @(posedge stage_clk[STAGE_SCALED_TIME] or negedge rst_n) begin
    if (!rst_n) begin
      valid_scaled_time <= 1'b0;
      slip_scaled_time <= 1'b0;
      sample_scaled_time <= '0;
      scaled_time <= '0;
    end else begin
      valid_scaled_time <= valid_scaled_low;
      slip_scaled_time <= slip_scaled_low & ~settings_load;
      sample_scaled_time <= sample_scaled_low;
      scaled_time <= {upper_sum + upper_carry + 28'(scaled_low[28]), scaled_low[27:0]};
    end
  end

  always_ff @(posedge stage_clk[STAGE_OUT] or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      slip_pulse <= 1'b0;
      out_sample <= '0;
      out_bin <= '0;
    end else begin
      out_valid <= valid_scaled_time;
      slip_pulse <= valid_scaled_time & slip_scaled_time & ~settings_load;
      out_sample <= sample_scaled_time;
      out_bin <= 12'(scaled_time >> bin_shift_shadow);
    end
  end

endmodule
