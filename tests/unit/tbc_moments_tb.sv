`timescale 1ns / 1ps

module tbc_moments_tb;

  localparam int SNAPSHOT_LATENCY = 4;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic [23:0] window;
  logic        snapshot;
  logic [23:0] count;
  logic [47:0] sum_i;
  logic [47:0] sum_q;
  logic [47:0] sum_ii;
  logic [47:0] sum_qq;
  logic [47:0] sum_iq;

  tbc_moments dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .window(window),
    .snapshot(snapshot),
    .count(count),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .sum_ii(sum_ii),
    .sum_qq(sum_qq),
    .sum_iq(sum_iq)
  );

  // accumulators of the model, and the snapshot that the outputs must show
  longint      model_count;
  longint      model_i;
  longint      model_q;
  longint      model_ii;
  longint      model_qq;
  longint      model_iq;
  longint      shown[6];
  longint      pending[$];
  int          pending_cycle[$];
  int          cycle;
  int          errors;
  int          snapshots;
  int          window_limited;
  int          boundary[] = '{-2048, -2047, -1985, -1984, -1983, -65, -64, -63, -1, 0, 1, 63, 64, 65, 1983, 1984, 2047};

  initial begin
    clk = 1'b0;
    forever #4.348 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // one cycle of stimulus, a snapshot is taken before a strobe of the same cycle
  task automatic step(input logic valid, input logic take_snapshot, input int i, input int q);
    @(negedge clk);
    in_valid = valid;
    snapshot = take_snapshot;
    in_i = 12'(i);
    in_q = 12'(q);
    if (take_snapshot) begin
      pending.push_back(model_count);
      pending.push_back(model_i);
      pending.push_back(model_q);
      pending.push_back(model_ii);
      pending.push_back(model_qq);
      pending.push_back(model_iq);
      pending_cycle.push_back(cycle + SNAPSHOT_LATENCY);
      model_count = 0;
      model_i = 0;
      model_q = 0;
      model_ii = 0;
      model_qq = 0;
      model_iq = 0;
      snapshots++;
    end
    if (valid) begin
      if (model_count < longint'(window)) begin
        model_count++;
        model_i += i;
        model_q += q;
        model_ii += i * i;
        model_qq += q * q;
        model_iq += i * q;
      end else begin
        window_limited++;
      end
    end
  endtask

  task automatic random_strobe(input logic take_snapshot);
    step(1'b1, take_snapshot, int'(signed'(12'($urandom))), int'(signed'(12'($urandom))));
  endtask

  task automatic idle(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      step(1'b0, 1'b0, int'(signed'(12'($urandom))), int'(signed'(12'($urandom))));
    end
  endtask

  // the outputs hold the last snapshot and change exactly SNAPSHOT_LATENCY cycles after the request
  always @(negedge clk) begin
    if (rst_n) begin
      if (pending_cycle.size() != 0 && pending_cycle[0] == cycle) begin
        void'(pending_cycle.pop_front());
        for (int k = 0; k < 6; k++) begin
          shown[k] = pending.pop_front();
        end
      end
      if (longint'(count) != shown[0] || sum_i != 48'(shown[1]) || sum_q != 48'(shown[2]) ||
          sum_ii != 48'(shown[3]) || sum_qq != 48'(shown[4]) || sum_iq != 48'(shown[5])) begin
        $display("FAIL cycle %0d: count %0d/%0d i %0d/%0d q %0d/%0d ii %0d/%0d qq %0d/%0d iq %0d/%0d", cycle,
                 count, shown[0], signed'(sum_i), shown[1], signed'(sum_q), shown[2],
                 signed'(sum_ii), shown[3], signed'(sum_qq), shown[4], signed'(sum_iq), shown[5]);
        errors++;
      end
    end
  end

  initial begin
    cycle = 0;
    errors = 0;
    snapshots = 0;
    window_limited = 0;
    model_count = 0;
    model_i = 0;
    model_q = 0;
    model_ii = 0;
    model_qq = 0;
    model_iq = 0;
    for (int k = 0; k < 6; k++) begin
      shown[k] = 0;
    end
    rst_n = 1'b0;
    in_valid = 1'b0;
    snapshot = 1'b0;
    in_i = '0;
    in_q = '0;
    window = 24'd1000;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // full-scale corners
    step(1'b1, 1'b0, -2048, -2048);
    idle(1);
    step(1'b1, 1'b0, -2048, 2047);
    idle(1);
    step(1'b1, 1'b0, 2047, -2048);
    idle(2);
    step(1'b0, 1'b1, 0, 0);
    idle(5);

    // every pair of values at the six-bit digit boundaries
    foreach (boundary[a]) begin
      foreach (boundary[b]) begin
        step(1'b1, 1'b0, boundary[a], boundary[b]);
        idle(1);
      end
      step(1'b0, 1'b1, 0, 0);
    end
    idle(5);

    // window of zero accumulates nothing
    window = 24'd0;
    for (int k = 0; k < 10; k++) begin
      random_strobe(1'b0);
      idle(1);
    end
    step(1'b0, 1'b1, 0, 0);
    idle(5);

    // random windows, snapshots alone, with a strobe, and next to strobes
    for (int round = 0; round < 200; round++) begin
      idle(4);
      window = 24'($urandom_range(40));
      if (round % 10 == 9) begin
        window = 24'hffffff;
      end
      for (int k = 0; k < $urandom_range(80); k++) begin
        case ($urandom_range(9))
          0: step(1'b0, 1'b1, 0, 0);
          1: random_strobe(1'b1);
          default: random_strobe(1'b0);
        endcase
        idle($urandom_range(2) + 1);
      end
      // strobes stay at least two cycles apart, as the fifo delivers them, and a snapshot alone may
      // come in the cycle right before a strobe
      if ($urandom_range(1)) begin
        random_strobe(1'b1);
        idle(1 + $urandom_range(1));
      end else begin
        step(1'b0, 1'b1, 0, 0);
        idle($urandom_range(1));
      end
      random_strobe(1'b0);
      idle(6);
    end

    idle(SNAPSHOT_LATENCY + 2);
    if (snapshots < 200 || window_limited == 0) begin
      $display("FAIL weak stimulus: %0d snapshots, %0d strobes beyond the window", snapshots, window_limited);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "tbc_moments_tb: %0d errors", errors);
    end
    $display("PASS tbc_moments_tb: %0d snapshots checked every cycle, %0d strobes beyond the window, snapshot latency %0d",
             snapshots, window_limited, SNAPSHOT_LATENCY);
    $finish;
  end

endmodule
