module tbc_unwrap (
  input  logic        clk,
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

  logic [7:0]         period_m_shadow;
  logic [15:0]        period_n_shadow;
  logic [15:0]        phase_step_shadow;
  logic [31:0]        time_step_shadow;
  logic [23:0]        bin_scale_shadow;
  logic [5:0]         bin_shift_shadow;
  logic [15:0]        slip_limit_shadow;
  logic [31:0]        period_fixed;

  logic               restart_pending;
  logic [15:0]        phase_memory;

  logic               valid_residual;
  logic               restart_residual;
  logic [13:0]        sample_residual;
  logic signed [15:0] residual;
  logic [16:0]        residual_magnitude;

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
  logic signed [33:0] step_lowered;

  logic               valid_increment;
  logic               restart_increment;
  logic               slip_increment;
  logic [13:0]        sample_increment;
  logic [31:0]        increment;

  logic               valid_sum;
  logic               restart_sum;
  logic               slip_sum;
  logic [13:0]        sample_sum;
  logic [31:0]        time_sum;
  logic [31:0]        time_wrapped;
  logic               time_over;
  logic signed [33:0] time_excess;

  logic               valid_time;
  logic               slip_time;
  logic [13:0]        sample_time;
  logic [31:0]        time_position;

  logic               valid_partial;
  logic               slip_partial;
  logic [13:0]        sample_partial;
  logic [27:0]        partial_low_low;
  logic [27:0]        partial_low_high;
  logic [27:0]        partial_high_low;
  logic [27:0]        partial_high_high;

  logic               valid_scaled_time;
  logic               slip_scaled_time;
  logic [13:0]        sample_scaled_time;
  logic [55:0]        scaled_time;

  // settings shadows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_m_shadow <= 8'd1;
      period_n_shadow <= 16'd1;
      phase_step_shadow <= '0;
      time_step_shadow <= '0;
      bin_scale_shadow <= '0;
      bin_shift_shadow <= '0;
      slip_limit_shadow <= 16'h4000;
    end else if (settings_load) begin
      period_m_shadow <= period_m;
      period_n_shadow <= period_n;
      phase_step_shadow <= phase_step;
      time_step_shadow <= time_step;
      bin_scale_shadow <= bin_scale;
      bin_shift_shadow <= bin_shift;
      slip_limit_shadow <= slip_limit;
    end
  end

  assign period_fixed = {period_n_shadow, 16'h0000};

  // strobes already in flight meet the new shadows part way, so the first strobe after
  // settings_load restarts the loop as well, and no older strobe reports a slip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
    end else if (settings_load | in_valid) begin
      restart_pending <= settings_load & ~in_valid;
    end
  end

  // residual phase step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_memory <= '0;
    end else if (in_valid) begin
      phase_memory <= in_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_residual <= 1'b0;
      restart_residual <= 1'b0;
      sample_residual <= '0;
      residual <= '0;
    end else begin
      valid_residual <= in_valid;
      restart_residual <= in_valid & (in_first | restart_pending | settings_load);
      sample_residual <= in_sample;
      residual <= in_phase - phase_memory - phase_step_shadow;
    end
  end

  // residual in time units, slip check
  assign residual_magnitude = residual[15] ? -17'(residual) : 17'(residual);

  always_ff @(posedge clk or negedge rst_n) begin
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
                     & (residual_magnitude > {1'b0, slip_limit_shadow});
      sample_scaled <= sample_residual;
      scaled_residual <= 24'(residual) * 24'(signed'({1'b0, period_m_shadow}));
    end
  end

  // nominal step plus residual
  always_ff @(posedge clk or negedge rst_n) begin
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
  assign step_raised = 32'(step + signed'({2'b00, period_fixed}));
  assign step_lowered = step - signed'({2'b00, period_fixed});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_increment <= 1'b0;
      restart_increment <= 1'b0;
      slip_increment <= 1'b0;
      sample_increment <= '0;
      increment <= '0;
    end else begin
      valid_increment <= valid_step;
      restart_increment <= restart_step;
      slip_increment <= slip_step & ~settings_load;
      sample_increment <= sample_step;
      if (restart_step) begin
        increment <= '0;
      end else if (step < 0) begin
        increment <= step_raised;
      end else if (step_lowered >= 0) begin
        increment <= 32'(step_lowered);
      end else begin
        increment <= 32'(step);
      end
    end
  end

  // time loop, add and compare then select
  // a strobe takes two cycles around the loop, which the spacing of at least two cycles
  // between strobes allows
  assign time_excess = signed'({2'b00, time_position}) + signed'({2'b00, increment})
                       - signed'({2'b00, period_fixed});

  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_position <= '0;
    end else if (valid_sum) begin
      if (restart_sum) begin
        time_position <= '0;
      end else if (time_over) begin
        time_position <= time_wrapped;
      end else begin
        time_position <= time_sum;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_time <= 1'b0;
      slip_time <= 1'b0;
      sample_time <= '0;
    end else begin
      valid_time <= valid_sum;
      slip_time <= slip_sum & ~settings_load;
      sample_time <= sample_sum;
    end
  end

  // bin scaling, partial products of the time halves by the scale halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_partial <= 1'b0;
      slip_partial <= 1'b0;
      sample_partial <= '0;
      partial_low_low <= '0;
      partial_low_high <= '0;
      partial_high_low <= '0;
      partial_high_high <= '0;
    end else begin
      valid_partial <= valid_time;
      slip_partial <= slip_time & ~settings_load;
      sample_partial <= sample_time;
      partial_low_low <= 28'(time_position[15:0]) * 28'(bin_scale_shadow[11:0]);
      partial_low_high <= 28'(time_position[15:0]) * 28'(bin_scale_shadow[23:12]);
      partial_high_low <= 28'(time_position[31:16]) * 28'(bin_scale_shadow[11:0]);
      partial_high_high <= 28'(time_position[31:16]) * 28'(bin_scale_shadow[23:12]);
    end
  end

  // the outer products do not overlap, so three operands remain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_scaled_time <= 1'b0;
      slip_scaled_time <= 1'b0;
      sample_scaled_time <= '0;
      scaled_time <= '0;
    end else begin
      valid_scaled_time <= valid_partial;
      slip_scaled_time <= slip_partial & ~settings_load;
      sample_scaled_time <= sample_partial;
      scaled_time <= {partial_high_high, partial_low_low}
                     + {16'h0000, partial_low_high, 12'h000}
                     + {12'h000, partial_high_low, 16'h0000};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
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
