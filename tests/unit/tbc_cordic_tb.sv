`timescale 1ns / 1ps

module tbc_cordic_tb #(
  parameter int ITERATIONS = 16
);

  localparam int LATENCY = ITERATIONS + 2;
  localparam real PI = 3.14159265358979323846;
  localparam real UNITS_PER_RADIAN = 65536.0 / (2.0 * PI);

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_first;
  logic [13:0] in_sample;
  logic [17:0] in_x;
  logic [17:0] in_y;
  logic        out_valid;
  logic        out_first;
  logic [13:0] out_sample;
  logic [15:0] out_phase;

  tbc_cordic #(
    .ITERATIONS(ITERATIONS)
  ) dut (
    .clk_head(clk),
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_sample(in_sample),
    .in_x(in_x),
    .in_y(in_y),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_sample(out_sample),
    .out_phase(out_phase)
  );

  // expected strobes in flight, one queue per field
  int          expected_cycle[$];
  int          expected_x[$];
  int          expected_y[$];
  logic        expected_first[$];
  logic [13:0] expected_sample[$];
  logic [15:0] expected_phase[$];

  int          angle_table[18];
  int          cycle;
  int          errors;
  int          checked;
  real         worst_error;

  initial begin
    clk = 1'b0;
    forever #4.348 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // integer algorithm, written from the number format
  function automatic int wrap20(input longint value);
    longint low;
    low = value & 64'hfffff;
    if (low >= 64'h80000) begin
      low = low - 64'h100000;
    end
    return int'(low);
  endfunction

  function automatic logic [15:0] reference_phase(input int x_in, input int y_in);
    longint x;
    longint y;
    longint z;
    longint x_old;
    x = x_in;
    y = y_in;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 64'h80000;
    end
    for (int i = 0; i < ITERATIONS; i++) begin
      x_old = x;
      if (y >= 0) begin
        x = wrap20(x + (y >>> i));
        y = wrap20(y - (x_old >>> i));
        z = z + angle_table[i];
      end else begin
        x = wrap20(x - (y >>> i));
        y = wrap20(y + (x_old >>> i));
        z = z - angle_table[i];
      end
    end
    z = z & 64'hfffff;
    return 16'(((z + 8) & 64'hfffff) >> 4);
  endfunction

  task automatic drive(input int x, input int y, input logic first, input int gap);
    @(negedge clk);
    in_valid = 1'b1;
    in_first = first;
    in_sample = 14'($urandom);
    in_x = 18'(x);
    in_y = 18'(y);
    expected_cycle.push_back(cycle);
    expected_x.push_back(x);
    expected_y.push_back(y);
    expected_first.push_back(first);
    expected_sample.push_back(in_sample);
    expected_phase.push_back(reference_phase(x, y));
    for (int i = 1; i < gap; i++) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_first = $urandom_range(1);
      in_x = 18'($urandom);
      in_y = 18'($urandom);
    end
  endtask

  // output check against the integer algorithm and against atan2
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      int          x;
      int          y;
      int          latency;
      logic        first;
      logic [13:0] sample;
      logic [15:0] phase;
      real         amplitude;
      real         reference;
      real         difference;
      real         tolerance;
      if (expected_phase.size() == 0) begin
        $display("FAIL unexpected output at cycle %0d", cycle);
        errors++;
      end else begin
        latency = cycle - expected_cycle.pop_front();
        x = expected_x.pop_front();
        y = expected_y.pop_front();
        first = expected_first.pop_front();
        sample = expected_sample.pop_front();
        phase = expected_phase.pop_front();
        if (latency != LATENCY) begin
          $display("FAIL latency %0d, expected %0d", latency, LATENCY);
          errors++;
        end
        if (out_phase !== phase || out_sample !== sample || out_first !== first) begin
          $display("FAIL x=%0d y=%0d phase %0d expected %0d, sample %h/%h, first %b/%b",
                   x, y, out_phase, phase, out_sample, sample, out_first, first);
          errors++;
        end
        amplitude = $sqrt(real'(x) * real'(x) + real'(y) * real'(y));
        if (amplitude > 0.0) begin
          reference = $atan2(real'(y), real'(x)) * UNITS_PER_RADIAN;
          difference = real'(out_phase) - reference;
          while (difference > 32768.0) difference = difference - 65536.0;
          while (difference < -32768.0) difference = difference + 65536.0;
          if (difference < 0.0) difference = -difference;
          // residual angle after the last iteration, output rounding, and one
          // truncated LSB of x and y per iteration against half the amplitude
          tolerance = $atan(2.0 ** (1 - ITERATIONS)) * UNITS_PER_RADIAN + 1.0 + UNITS_PER_RADIAN * ITERATIONS / (2.0 * amplitude);
          if (difference > tolerance) begin
            $display("FAIL x=%0d y=%0d phase %0d, atan2 %f, error %f above %f",
                     x, y, out_phase, reference, difference, tolerance);
            errors++;
          end
          if (amplitude >= 3000.0 && difference > worst_error) begin
            worst_error = difference;
          end
        end
        checked++;
      end
    end else if (out_valid) begin
      $display("FAIL output valid in reset");
      errors++;
    end
  end

  int          amplitudes[6] = '{131071, 32768, 3277, 1000, 300, 100};

  initial begin
    real angle;
    int x;
    int y;
    cycle = 0;
    errors = 0;
    checked = 0;
    worst_error = 0.0;
    for (int i = 0; i < 18; i++) begin
      angle_table[i] = int'($floor($atan(2.0 ** (-i)) / (2.0 * PI) * 1048576.0 + 0.5));
    end
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_sample = '0;
    in_x = '0;
    in_y = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // axes, corners and extremes
    drive(0, 0, 1'b1, 2);
    drive(1000, 0, 1'b0, 2);
    drive(0, 1000, 1'b0, 2);
    drive(-1000, 0, 1'b0, 2);
    drive(0, -1000, 1'b0, 2);
    drive(-1000, 1, 1'b0, 2);
    drive(-1000, -1, 1'b0, 2);
    drive(-131072, -131072, 1'b0, 2);
    drive(-131072, 131071, 1'b0, 2);
    drive(131071, -131072, 1'b0, 2);
    drive(131071, 131071, 1'b0, 2);
    drive(-131072, 0, 1'b1, 3);
    drive(1, -1, 1'b0, 2);
    drive(-1, -1, 1'b0, 2);

    // phase sweeps at falling amplitude
    foreach (amplitudes[a]) begin
      for (int k = 0; k < 400; k++) begin
        angle = 2.0 * PI * ($urandom_range(1000000) / 1000000.0);
        x = int'($floor(amplitudes[a] * $cos(angle) + 0.5));
        y = int'($floor(amplitudes[a] * $sin(angle) + 0.5));
        if (x > 131071) x = 131071;
        if (y > 131071) y = 131071;
        drive(x, y, 1'($urandom_range(1) & (k % 7 == 0)), 2 + $urandom_range(2));
      end
    end

    // raw bit patterns
    for (int k = 0; k < 1500; k++) begin
      drive(int'(signed'(18'($urandom))), int'(signed'(18'($urandom))), 1'($urandom_range(1)), 2);
    end

    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 4) @(negedge clk);
    if (expected_phase.size() != 0) begin
      $display("FAIL %0d strobes never came out", expected_phase.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "tbc_cordic_tb ITERATIONS=%0d: %0d errors in %0d strobes", ITERATIONS, errors, checked);
    end
    $display("PASS tbc_cordic_tb ITERATIONS=%0d: %0d strobes, latency %0d, worst atan2 error %.2f LSB at amplitude 3000 and above",
             ITERATIONS, checked, LATENCY, worst_error);
    $finish;
  end

endmodule
