`timescale 1ns / 1ps

module tbc_unwrap_tb;

  localparam int LATENCY = 11;
  localparam int SHADOW_SPAN = LATENCY - 1;

  logic        clk;
  logic        rst_n;
  logic        settings_load;
  logic [7:0]  period_m;
  logic [15:0] period_n;
  logic [15:0] phase_step;
  logic [31:0] time_step;
  logic [23:0] bin_scale;
  logic [5:0]  bin_shift;
  logic [15:0] slip_limit;
  logic        in_valid;
  logic        in_first;
  logic [13:0] in_sample;
  logic [15:0] in_phase;
  logic        out_valid;
  logic [11:0] out_bin;
  logic [13:0] out_sample;
  logic        slip_pulse;

  tbc_unwrap dut (
    .clk_head(clk),
    .clk(clk),
    .clk_tail(clk),
    .rst_n(rst_n),
    .settings_load(settings_load),
    .period_m(period_m),
    .period_n(period_n),
    .phase_step(phase_step),
    .time_step(time_step),
    .bin_scale(bin_scale),
    .bin_shift(bin_shift),
    .slip_limit(slip_limit),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_sample(in_sample),
    .in_phase(in_phase),
    .out_valid(out_valid),
    .out_bin(out_bin),
    .out_sample(out_sample),
    .slip_pulse(slip_pulse)
  );

  // model settings and state
  longint      model_m;
  longint      model_n;
  longint      model_f;
  longint      model_d;
  longint      model_k;
  int          model_s;
  longint      model_limit;
  longint      model_prev;
  longint      model_t;
  logic        model_restart;

  // expected strobes in flight
  int          expected_cycle[$];
  logic [11:0] expected_bin[$];
  logic [13:0] expected_sample[$];
  logic        expected_slip[$];
  logic        expected_check_bin[$];

  int          cycle;
  int          errors;
  int          checked;
  int          slips;
  int          folds_up;
  int          folds_down;
  int          wraps;
  int          last_bin;
  longint      last_t;

  initial begin
    clk = 1'b0;
    forever #4.348 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // r = signed16(phase - prev - F), u0 = D + M*r folded into [0, Nf), t = (t + u) mod Nf,
  // bin = ((t * K) >> s) & 0xfff, slip when |r| > limit
  task automatic model_strobe(input longint phase, input logic first, output logic [11:0] bin, output logic slip);
    longint period_fixed;
    longint residual;
    longint increment;
    period_fixed = model_n << 16;
    slip = 1'b0;
    if (first || model_restart) begin
      model_t = 0;
    end else begin
      residual = (phase - model_prev - model_f) & 64'hffff;
      if (residual >= 32768) begin
        residual = residual - 65536;
      end
      increment = model_d + model_m * residual;
      if (increment < 0) begin
        increment = increment + period_fixed;
        folds_up++;
      end else if (increment >= period_fixed) begin
        increment = increment - period_fixed;
        folds_down++;
      end
      model_t = model_t + increment;
      if (model_t >= period_fixed) begin
        model_t = model_t - period_fixed;
        wraps++;
      end
      slip = (residual > model_limit) || (-residual > model_limit);
    end
    model_prev = phase;
    model_restart = 1'b0;
    bin = 12'(((model_t & 64'hffffffff) * model_k) >> model_s);
  endtask

  task automatic randomize_live;
    period_m = 8'($urandom);
    period_n = 16'($urandom);
    phase_step = 16'($urandom);
    time_step = $urandom;
    bin_scale = 24'($urandom);
    bin_shift = 6'($urandom);
    slip_limit = 16'($urandom);
  endtask

  // settings_load with or without a strobe in the same cycle
  // strobes still inside the unit meet the new shadows part way, so their bins are not
  // checked, and they must not report a slip
  task automatic load(input longint m, input longint n, input longint f, input longint d, input longint k,
                      input int s, input longint limit, input logic with_strobe, input longint phase);
    logic [11:0] bin;
    logic        slip;
    @(negedge clk);
    settings_load = 1'b1;
    period_m = 8'(m);
    period_n = 16'(n);
    phase_step = 16'(f);
    time_step = 32'(d);
    bin_scale = 24'(k);
    bin_shift = 6'(s);
    slip_limit = 16'(limit);
    model_m = m;
    model_n = n;
    model_f = f;
    model_d = d;
    model_k = k;
    model_s = s;
    model_limit = limit;
    model_restart = 1'b1;
    for (int i = 0; i < expected_cycle.size(); i++) begin
      if (cycle - expected_cycle[i] <= SHADOW_SPAN) begin
        expected_check_bin[i] = 1'b0;
        expected_slip[i] = 1'b0;
      end
    end
    in_valid = with_strobe;
    in_first = 1'($urandom_range(1));
    in_phase = 16'(phase);
    in_sample = 14'($urandom);
    if (with_strobe) begin
      model_strobe(phase, in_first, bin, slip);
      expected_cycle.push_back(cycle);
      expected_bin.push_back(bin);
      expected_sample.push_back(in_sample);
      expected_slip.push_back(slip);
      expected_check_bin.push_back(1'b1);
    end
    @(negedge clk);
    settings_load = 1'b0;
    in_valid = 1'b0;
    randomize_live();
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      settings_load = 1'b0;
      in_valid = 1'b0;
      in_first = 1'($urandom_range(1));
      in_phase = 16'($urandom);
    end
  endtask

  task automatic send(input longint phase, input logic first, input int gap);
    logic [11:0] bin;
    logic        slip;
    @(negedge clk);
    settings_load = 1'b0;
    in_valid = 1'b1;
    in_first = first;
    in_phase = 16'(phase);
    in_sample = 14'($urandom);
    model_strobe(phase, first, bin, slip);
    expected_cycle.push_back(cycle);
    expected_bin.push_back(bin);
    expected_sample.push_back(in_sample);
    expected_slip.push_back(slip);
    expected_check_bin.push_back(1'b1);
    last_bin = int'(bin);
    last_t = model_t;
    idle(gap - 1);
  endtask

  // a bin worked out by hand must agree as well
  task automatic expect_bin(input int bin, input string label);
    if (last_bin != bin) begin
      $display("FAIL %s: model bin %0d, expected %0d", label, last_bin, bin);
      errors++;
    end
  endtask

  function automatic longint host_scale(input longint n, input int s);
    return (longint'(1) << s) / (16 * n);
  endfunction

  // strobes with a true advance of (whole + F / 65536) reference cycles plus drift and
  // jitter, whose bins must follow floor(4096 * (M * elapsed mod N) / N) within two bins
  // (phase rounding and the truncated reciprocal) across every wrap
  task automatic track(input longint m, input longint n, input longint whole, input longint f, input int s,
                       input real drift, input real jitter, input int strobes);
    real    elapsed;
    real    position;
    real    now;
    int     reference;
    int     difference;
    longint d;
    longint phase;
    d = (whole * m * 65536 + m * f) % (n << 16);
    load(m, n, f, d, host_scale(n, s), s, 16'h2000, 1'b0, 0);
    now = 0.123;
    elapsed = 0.0;
    for (int k = 0; k < strobes; k++) begin
      phase = longint'($floor((now - $floor(now)) * 65536.0 + 0.5)) & 64'hffff;
      send(phase, k == 0, 2 + $urandom_range(1));
      position = real'(m) * elapsed;
      position = position - real'(n) * $floor(position / real'(n));
      reference = int'($floor(4096.0 * position / real'(n)));
      difference = (last_bin - reference) & 12'hfff;
      if (difference > 2 && difference < 4094) begin
        $display("FAIL M=%0d N=%0d strobe %0d: bin %0d, true position %f units, bin %0d", m, n, k, last_bin,
                 position, reference);
        errors++;
      end
      if (last_bin > int'((4096 * last_t) / (n << 16))) begin
        $display("FAIL M=%0d N=%0d: bin %0d above floor(4096 t / Nf) for t = %0d", m, n, last_bin, last_t);
        errors++;
      end
      begin
        real step;
        step = real'(whole) + real'(f) / 65536.0 + drift + jitter * (2.0 * ($urandom_range(1000) / 1000.0) - 1.0);
        now = now + step;
        elapsed = elapsed + step;
      end
    end
    idle(LATENCY);
  endtask

  always @(negedge clk) begin
    if (slip_pulse && !out_valid) begin
      $display("FAIL slip pulse without a strobe at cycle %0d", cycle);
      errors++;
    end
    if (out_valid) begin
      int          latency;
      logic [11:0] bin;
      logic [13:0] sample;
      logic        slip;
      logic        check_bin;
      if (expected_cycle.size() == 0) begin
        $display("FAIL unexpected output at cycle %0d", cycle);
        errors++;
      end else begin
        latency = cycle - expected_cycle.pop_front();
        bin = expected_bin.pop_front();
        sample = expected_sample.pop_front();
        slip = expected_slip.pop_front();
        check_bin = expected_check_bin.pop_front();
        if (latency != LATENCY || out_sample !== sample || slip_pulse !== slip || (check_bin && out_bin !== bin)) begin
          $display("FAIL cycle %0d latency %0d: bin %0d/%0d sample %h/%h slip %b/%b", cycle, latency, out_bin, bin,
                   out_sample, sample, slip_pulse, slip);
          errors++;
        end
        if (slip_pulse) begin
          slips++;
        end
        checked++;
      end
    end
  end

  initial begin
    longint phase;
    longint f;
    longint n;
    longint m;
    int     s;
    cycle = 0;
    errors = 0;
    checked = 0;
    slips = 0;
    folds_up = 0;
    folds_down = 0;
    wraps = 0;
    model_m = 1;
    model_n = 1;
    model_f = 0;
    model_d = 0;
    model_k = 0;
    model_s = 0;
    model_limit = 16'h4000;
    model_prev = 0;
    model_t = 0;
    model_restart = 1'b1;
    rst_n = 1'b0;
    settings_load = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_phase = '0;
    in_sample = '0;
    randomize_live();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // reset shadows (M = N = 1, F = D = K = s = 0, limit 0x4000), first strobe restarts
    phase = 0;
    for (int k = 0; k < 20; k++) begin
      phase = phase + longint'($urandom_range(40000));
      send(phase, 1'b0, 2);
    end
    idle(LATENCY);

    // tiny D with a negative residual at t near 0 (M = 1, N = 1024, Nf = 2**26, bin = t >> 14)
    load(1, 1024, 1000, 131, 64'h800000, 37, 16'h4000, 1'b0, 0);
    phase = 5000;
    send(phase, 1'b1, 2);
    expect_bin(0, "restart");
    phase = phase + 1000 - 98;
    send(phase, 1'b0, 2);
    expect_bin(0, "t = 33");
    phase = phase + 1000 - 197;
    send(phase, 1'b0, 2);
    expect_bin(4095, "u folded up, t = Nf - 33");
    phase = phase + 1000;
    send(phase, 1'b0, 3);
    expect_bin(0, "t wraps to 98");
    idle(LATENCY);

    // D near N with a positive residual
    load(1, 1024, 0, (1024 << 16) - 100, 64'h800000, 37, 16'h4000, 1'b0, 0);
    phase = 60000;
    send(phase, 1'b0, 2);
    phase = phase + 300;
    send(phase, 1'b0, 2);
    expect_bin(0, "u folded down, t = 200");
    send(phase, 1'b0, 2);
    expect_bin(0, "t = Nf + 100 wraps to 100");
    phase = phase - 50;
    send(phase, 1'b0, 2);
    expect_bin(4095, "t = Nf - 50");
    phase = phase + 300;
    send(phase, 1'b0, 2);
    expect_bin(0, "t = Nf + 150 wraps to 150");
    idle(LATENCY);

    // a sum of exactly Nf wraps to 0 (N = 1000, where t = Nf would map to bin 4095)
    load(1, 1000, 1000, 500 << 16, host_scale(1000, 36), 36, 16'h4000, 1'b0, 0);
    phase = 300;
    send(phase, 1'b1, 2);
    phase = phase + 1000;
    send(phase, 1'b0, 2);
    expect_bin(2047, "t = Nf / 2");
    phase = phase + 1000;
    send(phase, 1'b0, 2);
    expect_bin(0, "t + u = Nf wraps to 0");
    idle(LATENCY);

    // slip limit boundary
    load(66, 511, 1234, 5 << 16, host_scale(511, 36), 36, 100, 1'b0, 0);
    phase = 100;
    send(phase, 1'b0, 2);
    phase = phase + 1234 + 100;
    send(phase, 1'b0, 2);
    phase = phase + 1234 - 100;
    send(phase, 1'b0, 2);
    phase = phase + 1234 + 101;
    send(phase, 1'b0, 2);
    phase = phase + 1234 - 101;
    send(phase, 1'b0, 2);
    load(66, 511, 0, 5 << 16, host_scale(511, 36), 36, 32767, 1'b0, 0);
    send(0, 1'b0, 2);
    send(32768, 1'b0, 2);
    send(32768 + 32767, 1'b0, 2);
    idle(LATENCY);

    // advance of more than one period (P = 1023.5 cycles, advance 1030.8 cycles)
    track(2, 2047, 1030, 52429, 34, 0.0, 0.01, 400);

    // M = 66, N = 511 with drift and jitter
    track(66, 511, 7, 40000, 36, 0.00002, 0.02, 3000);

    // small and large periods
    track(1, 1, 3, 1000, 27, 0.0, 0.05, 300);
    track(255, 65535, 2, 65000, 43, -0.0001, 0.05, 300);
    track(255, 255, 0, 30000, 35, 0.0, 0.1, 300);

    // random settings and phases, restarts, and loads while strobes are in flight
    for (int round = 0; round < 300; round++) begin
      longint d;
      m = 1 + $urandom_range(254);
      n = m + $urandom_range(65535 - m);
      s = $urandom_range(63);
      f = $urandom_range(65535);
      case ($urandom_range(2))
        0: d = $urandom_range(32'hffffffff) % (n << 16);
        1: d = $urandom_range(32'hffffffff) % (m << 15);
        default: d = (n << 16) - 1 - ($urandom_range(32'hffffffff) % (m << 15));
      endcase
      if ($urandom_range(3) == 0) begin
        load(m, n, f, d, $urandom_range(24'hffffff), s, $urandom_range(65535), $urandom_range(1),
             $urandom_range(65535));
      end else begin
        s = 28 + $urandom_range(15);
        while (host_scale(n, s) >= 64'h1000000) begin
          s--;
        end
        load(m, n, f, d, host_scale(n, s), s, $urandom_range(32767), $urandom_range(1), $urandom_range(65535));
      end
      phase = $urandom_range(65535);
      for (int k = 0; k < 20 + $urandom_range(30); k++) begin
        if ($urandom_range(1)) begin
          phase = $urandom_range(65535);
        end else begin
          phase = phase + f + $urandom_range(400) - 200;
        end
        send(phase, $urandom_range(40) == 0, 2 + $urandom_range(2));
      end
      if ($urandom_range(1)) begin
        idle(LATENCY);
      end
    end

    // N = 511 with D = 510 units loaded while strobes flow, after strobes over N = 65,535 have taken t down
    // from the top of the period to about 60,000 units. The load comes with a strobe or between two, at
    // spacings of two and three cycles, so that strobes stand at every stage and the loop is busy. The
    // strobes after the load must restart from t = 0, or t would take about 59,500 strobes to fall below Nf.
    for (int round = 0; round < 4; round++) begin
      int gap;
      gap = 2 + round / 2;
      load(1, 65535, 0, (65535 - 5) << 16, host_scale(65535, 43), 43, 16'hffff, 1'b0, 0);
      phase = 1000;
      for (int k = 0; k < 1100; k++) begin
        phase = phase + $urandom_range(60) - 30;
        send(phase, k == 0, gap);
      end
      if (model_t < (longint'(59000) << 16)) begin
        $display("FAIL t only %0d units before the load of N = 511", model_t >> 16);
        errors++;
      end
      load(66, 511, 0, 510 << 16, host_scale(511, 36), 36, 16'hffff, 1'(round % 2), phase);
      for (int k = 0; k < 600; k++) begin
        phase = phase + $urandom_range(60) - 30;
        send(phase, 1'b0, gap);
        if (model_t >= (511 << 16)) begin
          $display("FAIL model t %0d outside the period of 511 units", model_t);
          errors++;
        end
      end
      idle(LATENCY);
    end

    idle(LATENCY + 2);
    if (expected_cycle.size() != 0) begin
      $display("FAIL %0d strobes never came out", expected_cycle.size());
      errors++;
    end
    if (slips < 100 || folds_up < 100 || folds_down < 100 || wraps < 100) begin
      $display("FAIL weak stimulus: %0d slips, %0d folds up, %0d folds down, %0d wraps", slips, folds_up,
               folds_down, wraps);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "tbc_unwrap_tb: %0d errors in %0d strobes", errors, checked);
    end
    $display("PASS tbc_unwrap_tb: %0d strobes (%0d slips, %0d folds up, %0d folds down, %0d wraps), latency %0d",
             checked, slips, folds_up, folds_down, wraps, LATENCY);
    $finish;
  end

endmodule
