`timescale 1ns/1ps

// a port that the bench does not declare must stop the build rather than become an undriven net
`default_nettype none

module shift_tb;

  localparam int CHAINS = 8;
  localparam int MOST_CYCLES = 8192;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        arm = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        strobe_clk = 1'b0;
  logic        strobe_valid = 1'b0;
  logic [13:0] strobe_sample = '0;
  logic [11:0] strobe_i = '0;
  logic [11:0] strobe_q = '0;
  wire         done;
  wire         spi_miso;
  wire         rd_clk;
  wire         rd_valid;
  wire  [7:0]  rd_data;

  prairie_tbc dut (
`include "ports.svh"
  );

  // shift clock, 25 MHz
  always #20 clk = ~clk;

  int  expected [CHAINS];
  bit  sent [CHAINS][MOST_CYCLES];
  bit  seen [CHAINS][MOST_CYCLES];

  initial begin
    int longest;
    int cycles;
    int failures;

    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]))
        $fatal(1, "no +length%0d", chain);
      if (expected[chain] > longest)
        longest = expected[chain];
    end
    cycles = 3 * longest + 64;
    if (cycles > MOST_CYCLES)
      $fatal(1, "chains of %0d flops need more than %0d cycles", longest, MOST_CYCLES);

    // alternating bits for one chain length, random ones after
    for (int cycle = 0; cycle < cycles; cycle++)
      for (int chain = 0; chain < CHAINS; chain++)
        sent[chain][cycle] = cycle < longest ? 1'((cycle + chain) % 2) : 1'($urandom);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // each bit goes in before a rising edge, and what the edge shifted out is read at the next falling one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = rd_data[chain];
        strobe_sample[chain] = sent[chain][cycle];
      end
    end

    // the chain length is the one delay at which every bit comes back
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delays;
      int measured;
      delays = 0;
      measured = 0;
      for (int delay = 1; delay <= 2 * longest; delay++) begin
        bit same;
        same = 1'b1;
        for (int cycle = delay; cycle < cycles && same; cycle++)
          same = seen[chain][cycle] == sent[chain][cycle - delay];
        if (same) begin
          delays++;
          if (measured == 0)
            measured = delay;
        end
      end
      if (delays == 1 && measured == expected[chain]) begin
        $display("chain %0d: %0d bits out of rd_data[%0d] after %0d shifts, as described", chain,
                 cycles - measured, chain, measured);
      end else if (delays == 0) begin
        $display("FAIL chain %0d: the pattern from strobe_sample[%0d] never comes out of rd_data[%0d]", chain, chain,
                 chain);
        failures++;
      end else if (delays > 1) begin
        $display("FAIL chain %0d: the pattern fits %0d different lengths", chain, delays);
        failures++;
      end else begin
        $display("FAIL chain %0d: the pattern comes back after %0d shifts, described as %0d flops", chain, measured,
                 expected[chain]);
        failures++;
      end
    end

    if (failures == 0)
      $display("shift simulation: passed");
    else
      $display("shift simulation: %0d chains failed", failures);
    $finish;
  end

endmodule
