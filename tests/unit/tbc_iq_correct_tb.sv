`timescale 1ns / 1ps

module tbc_iq_correct_tb;

  localparam int LATENCY = 3;

  logic        clk;
  logic        rst_n;
  logic        settings_load;
  logic [11:0] offset_i;
  logic [11:0] offset_q;
  logic [15:0] coef_a;
  logic [15:0] coef_b;
  logic [15:0] coef_c;
  logic        in_valid;
  logic [13:0] in_sample;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        out_valid;
  logic        out_first;
  logic [13:0] out_sample;
  logic [17:0] out_x;
  logic [17:0] out_y;

  tbc_iq_correct dut (
    .clk(clk),
    .rst_n(rst_n),
    .settings_load(settings_load),
    .offset_i(offset_i),
    .offset_q(offset_q),
    .coef_a(coef_a),
    .coef_b(coef_b),
    .coef_c(coef_c),
    .in_valid(in_valid),
    .in_sample(in_sample),
    .in_i(in_i),
    .in_q(in_q),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_sample(out_sample),
    .out_x(out_x),
    .out_y(out_y)
  );

  // settings in force for the next strobe, as the model sees them
  int          model_offset_i;
  int          model_offset_q;
  int          model_a;
  int          model_b;
  int          model_c;
  logic        model_first_pending;

  int          expected_cycle[$];
  logic        expected_first[$];
  logic [13:0] expected_sample[$];
  logic [17:0] expected_x[$];
  logic [17:0] expected_y[$];

  int          cycle;
  int          errors;
  int          checked;
  int          saturated;
  int          firsts;

  initial begin
    clk = 1'b0;
    forever #4.348 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int saturate(input longint value);
    if (value > 131071) begin
      return 131071;
    end
    if (value < -131072) begin
      return -131072;
    end
    return int'(value);
  endfunction

  // x = sat18((a * (I - oI)) >>> 10), y = sat18((b * (I - oI) + c * (Q - oQ)) >>> 10)
  task automatic push_expected(input int i, input int q, input logic [13:0] sample);
    longint difference_i;
    longint difference_q;
    longint x;
    longint y;
    difference_i = i - model_offset_i;
    difference_q = q - model_offset_q;
    x = (model_a * difference_i) >>> 10;
    y = (model_b * difference_i + model_c * difference_q) >>> 10;
    if (saturate(x) != x || saturate(y) != y) begin
      saturated++;
    end
    expected_cycle.push_back(cycle);
    expected_first.push_back(model_first_pending);
    expected_sample.push_back(sample);
    expected_x.push_back(18'(saturate(x)));
    expected_y.push_back(18'(saturate(y)));
    if (model_first_pending) begin
      firsts++;
    end
    model_first_pending = 1'b0;
  endtask

  // one cycle of stimulus, a load takes effect for a strobe of the same cycle
  task automatic step(input logic load, input logic valid, input int i, input int q);
    @(negedge clk);
    settings_load = load;
    in_valid = valid;
    if (load) begin
      offset_i = 12'($urandom);
      offset_q = 12'($urandom);
      coef_a = 16'($urandom);
      coef_b = 16'($urandom);
      coef_c = 16'($urandom);
      if ($urandom_range(3) == 0) begin
        coef_a = 16'h4000;
        coef_b = 16'h0000;
        coef_c = 16'h4000;
      end
      model_offset_i = int'(signed'(offset_i));
      model_offset_q = int'(signed'(offset_q));
      model_a = int'(signed'(coef_a));
      model_b = int'(signed'(coef_b));
      model_c = int'(signed'(coef_c));
      model_first_pending = 1'b1;
    end
    in_i = 12'(i);
    in_q = 12'(q);
    in_sample = 14'($urandom);
    if (valid) begin
      push_expected(i, q, in_sample);
    end
  endtask

  task automatic idle(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      step(1'b0, 1'b0, int'(signed'(12'($urandom))), int'(signed'(12'($urandom))));
    end
  endtask

  task automatic strobe(input int i, input int q);
    step(1'b0, 1'b1, i, q);
  endtask

  always @(negedge clk) begin
    if (out_valid) begin
      int latency;
      logic first;
      logic [13:0] sample;
      logic [17:0] x;
      logic [17:0] y;
      if (expected_x.size() == 0) begin
        $display("FAIL unexpected output at cycle %0d", cycle);
        errors++;
      end else begin
        latency = cycle - expected_cycle.pop_front();
        first = expected_first.pop_front();
        sample = expected_sample.pop_front();
        x = expected_x.pop_front();
        y = expected_y.pop_front();
        if (latency != LATENCY || out_first !== first || out_sample !== sample || out_x !== x || out_y !== y) begin
          $display("FAIL cycle %0d latency %0d: x %0d/%0d y %0d/%0d first %b/%b sample %h/%h", cycle, latency,
                   signed'(out_x), signed'(x), signed'(out_y), signed'(y), out_first, first, out_sample, sample);
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    cycle = 0;
    errors = 0;
    checked = 0;
    saturated = 0;
    firsts = 0;
    rst_n = 1'b0;
    settings_load = 1'b0;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    in_sample = '0;
    offset_i = 12'h7ff;
    offset_q = 12'h800;
    coef_a = 16'h1234;
    coef_b = 16'h5678;
    coef_c = 16'h9abc;
    model_offset_i = 0;
    model_offset_q = 0;
    model_a = 16384;
    model_b = 0;
    model_c = 16384;
    model_first_pending = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // reset shadows are unity gain and zero offset, whatever the live values are
    idle(2);
    strobe(-2048, 2047);
    idle(1);
    strobe(1000, -1000);
    idle(3);

    // extremes of offsets and coefficients
    @(negedge clk);
    settings_load = 1'b1;
    offset_i = 12'h7ff;
    offset_q = 12'h800;
    coef_a = 16'h8000;
    coef_b = 16'h7fff;
    coef_c = 16'h7fff;
    model_offset_i = 2047;
    model_offset_q = -2048;
    model_a = -32768;
    model_b = 32767;
    model_c = 32767;
    model_first_pending = 1'b1;
    idle(1);
    strobe(-2048, 2047);
    idle(1);
    strobe(2047, -2048);
    idle(1);
    strobe(-2048, -2048);
    idle(1);
    strobe(2047, 2047);
    idle(1);
    strobe(0, 0);
    idle(2);

    // random traffic, loads between strobes, with strobes, and while strobes are in flight
    for (int k = 0; k < 4000; k++) begin
      case ($urandom_range(15))
        0: step(1'b1, 1'b0, 0, 0);
        1: step(1'b1, 1'b1, int'(signed'(12'($urandom))), int'(signed'(12'($urandom))));
        2: begin
          strobe(int'(signed'(12'($urandom))), int'(signed'(12'($urandom))));
          step(1'b1, 1'b0, 0, 0);
        end
        default: strobe(int'(signed'(12'($urandom))), int'(signed'(12'($urandom))));
      endcase
      idle(1 + $urandom_range(1));
    end

    idle(LATENCY + 3);
    if (expected_x.size() != 0) begin
      $display("FAIL %0d strobes never came out", expected_x.size());
      errors++;
    end
    if (saturated == 0 || firsts < 100) begin
      $display("FAIL weak stimulus: %0d saturated, %0d first strobes", saturated, firsts);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "tbc_iq_correct_tb: %0d errors in %0d strobes", errors, checked);
    end
    $display("PASS tbc_iq_correct_tb: %0d strobes (%0d saturated, %0d first), latency %0d", checked, saturated, firsts, LATENCY);
    $finish;
  end

endmodule
