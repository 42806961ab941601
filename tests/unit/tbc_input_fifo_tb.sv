`timescale 1ns / 1ps

module tbc_input_fifo_tb;

  logic        wr_clk;
  logic        wr_rst_n;
  logic        strobe_valid;
  logic [13:0] strobe_sample;
  logic [11:0] strobe_i;
  logic [11:0] strobe_q;
  logic        rd_clk;
  logic        rd_rst_n;
  logic        out_valid;
  logic [13:0] out_sample;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic        drop_pulse;

  tbc_input_fifo dut (
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .strobe_valid(strobe_valid),
    .strobe_sample(strobe_sample),
    .strobe_i(strobe_i),
    .strobe_q(strobe_q),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .out_valid(out_valid),
    .out_sample(out_sample),
    .out_i(out_i),
    .out_q(out_q),
    .drop_pulse(drop_pulse)
  );

  real         wr_half_period;
  logic [37:0] sent[$];
  real         sent_time[$];
  real         latency_worst;
  logic [11:0] serial;
  int          received;
  int          skipped;
  int          drop_pulses;
  int          errors;
  logic        out_valid_last;
  logic        drop_pulse_last;
  logic        tracking;
  int          stray;

  initial begin
    rd_clk = 1'b0;
    forever #4.348 rd_clk = ~rd_clk;
  end

  initial begin
    wr_clk = 1'b0;
    wr_half_period = 9.091;
    forever #(wr_half_period) wr_clk = ~wr_clk;
  end

  // outputs are the written strobes in order, and a strobe passed over was dropped and
  // needs one drop pulse, while nothing may come out that was not written
  always @(negedge rd_clk) begin
    if (!rd_rst_n) begin
      if (out_valid || drop_pulse) begin
        $display("FAIL output while the read side is in reset");
        errors++;
      end
    end else if (!tracking) begin
      if (out_valid) begin
        stray++;
      end
    end else begin
      if (out_valid && out_valid_last) begin
        $display("FAIL pops on two consecutive cycles at %0t", $realtime);
        errors++;
      end
      if (drop_pulse && drop_pulse_last) begin
        $display("FAIL drop pulse longer than one cycle at %0t", $realtime);
        errors++;
      end
      if (drop_pulse) begin
        drop_pulses++;
      end
      if (out_valid) begin
        while (sent.size() != 0 && sent[0] !== {out_sample, out_i, out_q}) begin
          void'(sent.pop_front());
          void'(sent_time.pop_front());
          skipped++;
        end
        if (sent.size() == 0) begin
          $display("FAIL output %h was never written", {out_sample, out_i, out_q});
          errors++;
        end else begin
          void'(sent.pop_front());
          if ($realtime - sent_time[0] > latency_worst) begin
            latency_worst = $realtime - sent_time[0];
          end
          void'(sent_time.pop_front());
          received++;
        end
      end
    end
    out_valid_last = out_valid;
    drop_pulse_last = drop_pulse;
  end

  task automatic write(input logic valid);
    @(negedge wr_clk);
    strobe_valid = valid;
    strobe_sample = 14'($urandom);
    strobe_i = 12'($urandom);
    strobe_q = serial;
    if (valid) begin
      sent.push_back({strobe_sample, strobe_i, strobe_q});
      sent_time.push_back($realtime + wr_half_period);
      serial = serial + 1'b1;
    end
  endtask

  task automatic start_segment;
    sent.delete();
    sent_time.delete();
    latency_worst = 0.0;
    received = 0;
    skipped = 0;
    drop_pulses = 0;
  endtask

  // drain, then the strobes written must equal those read plus those dropped
  task automatic end_segment(input string label, input int expected_drops);
    write(1'b0);
    repeat (80) @(negedge rd_clk);
    skipped = skipped + sent.size();
    if (skipped != drop_pulses || (expected_drops >= 0 && skipped != expected_drops)) begin
      $display("FAIL %s: %0d read, %0d dropped, %0d drop pulses, %0d drops expected", label, received, skipped,
               drop_pulses, expected_drops);
      errors++;
    end else begin
      $display("%s: %0d read, %0d dropped, %0d drop pulses", label, received, skipped, drop_pulses);
    end
  endtask

  task automatic reset_both;
    #3.1;
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    #80;
    @(negedge wr_clk);
    wr_rst_n = 1'b1;
    @(negedge rd_clk);
    rd_rst_n = 1'b1;
    repeat (3) @(negedge rd_clk);
  endtask

  initial begin
    errors = 0;
    serial = '0;
    tracking = 1'b0;
    out_valid_last = 1'b0;
    drop_pulse_last = 1'b0;
    strobe_valid = 1'b0;
    strobe_sample = '0;
    strobe_i = '0;
    strobe_q = '0;
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    start_segment();
    #50;
    @(negedge wr_clk);
    wr_rst_n = 1'b1;

    // depth: with the read side held in reset, 16 strobes are kept and the 17th is dropped
    repeat (17) write(1'b1);
    write(1'b0);
    repeat (4) write(1'b0);
    @(negedge rd_clk);
    tracking = 1'b1;
    rd_rst_n = 1'b1;
    end_segment("depth", 1);
    if (received != 16) begin
      $display("FAIL depth: %0d strobes kept", received);
      errors++;
    end

    // full rate at 55 MHz never overflows
    // from the capture edge a strobe needs one write cycle and at most six read cycles
    // (synchronizer, pop and one pop of backlog)
    start_segment();
    repeat (3000) write(1'b1);
    end_segment("55 MS/s", 0);
    $display("55 MS/s: worst latency %.1f ns from the capture edge to out_valid", latency_worst);
    if (latency_worst > 18.182 + 6 * 8.696) begin
      $display("FAIL latency %.1f ns above one write cycle and six read cycles", latency_worst);
      errors++;
    end

    // random gaps, other strobe clock frequencies
    start_segment();
    wr_half_period = 6.77;
    repeat (2000) write(1'($urandom_range(3) != 0));
    wr_half_period = 25.0;
    repeat (500) write(1'($urandom_range(1)));
    end_segment("random gaps", 0);

    // overflow with a strobe clock above the read rate
    start_segment();
    wr_half_period = 5.0;
    for (int burst = 0; burst < 20; burst++) begin
      repeat ($urandom_range(200)) write(1'b1);
      repeat ($urandom_range(60)) write(1'b0);
    end
    end_segment("overflow", -1);
    if (skipped < 100) begin
      $display("FAIL overflow: only %0d drops", skipped);
      errors++;
    end

    // reset of both sides in mid-traffic leaves an empty fifo, then traffic resumes
    wr_half_period = 9.091;
    repeat (40) write(1'b1);
    fork
      begin
        repeat (3) write(1'b1);
        write(1'b0);
      end
      reset_both();
    join
    tracking = 1'b0;
    stray = 0;
    repeat (30) @(negedge rd_clk);
    if (stray != 0) begin
      $display("FAIL %0d strobes came out after reset without a write", stray);
      errors++;
    end
    start_segment();
    tracking = 1'b1;
    repeat (500) write(1'b1);
    end_segment("after reset", 0);

    if (errors != 0) begin
      $fatal(1, "tbc_input_fifo_tb: %0d errors", errors);
    end
    $display("PASS tbc_input_fifo_tb");
    $finish;
  end

endmodule
