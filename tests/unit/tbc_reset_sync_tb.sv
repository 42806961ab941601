`timescale 1ns / 1ps

module tbc_reset_sync_tb;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic rst_sync_n;
  int   errors;

  tbc_reset_sync dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  initial begin
    clk = 1'b0;
    forever #4.348 clk = ~clk;
  end

  task automatic check(input logic expected, input string label);
    if (rst_sync_n !== expected) begin
      $display("FAIL %s: rst_sync_n = %b, expected %b", label, rst_sync_n, expected);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    check(1'b0, "in reset");

    // release two rising edges after the input, on an edge
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    check(1'b0, "one edge after release");
    @(negedge clk);
    check(1'b0, "between the edges");
    @(posedge clk);
    #0.1;
    check(1'b1, "two edges after release");
    repeat (5) @(negedge clk);
    check(1'b1, "running");

    // assertion without a clock edge
    #1.3;
    rst_n = 1'b0;
    #0.1;
    check(1'b0, "asynchronous assertion");
    #0.5;
    rst_n = 1'b1;
    #0.1;
    check(1'b0, "short pulse held");
    @(posedge clk);
    #0.1;
    check(1'b0, "short pulse, one edge");
    @(posedge clk);
    #0.1;
    check(1'b1, "short pulse, two edges");

    // test mode passes the input straight through
    test_mode = 1'b1;
    #1.0;
    rst_n = 1'b0;
    #0.1;
    check(1'b0, "test mode assertion");
    #1.0;
    rst_n = 1'b1;
    #0.1;
    check(1'b1, "test mode release without a clock edge");
    repeat (3) @(negedge clk);
    check(1'b1, "test mode running");

    if (errors != 0) begin
      $fatal(1, "tbc_reset_sync_tb: %0d errors", errors);
    end
    $display("PASS tbc_reset_sync_tb");
    $finish;
  end

endmodule
