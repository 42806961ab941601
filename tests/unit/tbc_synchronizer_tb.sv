`timescale 1ns / 1ps

module tbc_synchronizer_tb;

  localparam int WIDTH = 5;

  logic             clk;
  logic             rst_n;
  logic [WIDTH-1:0] d;
  logic [WIDTH-1:0] q;
  logic [WIDTH-1:0] history[3];
  int               errors;
  int               checked;

  tbc_synchronizer #(
    .WIDTH(WIDTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .d(d),
    .q(q)
  );

  initial begin
    clk = 1'b0;
    forever #4.348 clk = ~clk;
  end

  // q follows d two edges later
  always @(posedge clk) begin
    history[2] <= history[1];
    history[1] <= history[0];
    history[0] <= d;
  end

  initial begin
    errors = 0;
    checked = 0;
    rst_n = 1'b0;
    d = '1;
    for (int i = 0; i < 3; i++) begin
      history[i] = '0;
    end
    repeat (3) @(negedge clk);
    if (q !== '0) begin
      $display("FAIL q = %b in reset", q);
      errors++;
    end
    rst_n = 1'b1;
    for (int k = 0; k < 500; k++) begin
      @(negedge clk);
      if (k >= 2) begin
        if (q !== history[1]) begin
          $display("FAIL cycle %0d: q = %b, expected %b", k, q, history[1]);
          errors++;
        end
        checked++;
      end
      d = WIDTH'($urandom);
    end

    // reset is asynchronous and clears both stages
    d = '1;
    repeat (3) @(negedge clk);
    #1.0;
    rst_n = 1'b0;
    #0.1;
    if (q !== '0) begin
      $display("FAIL q = %b right after an asynchronous reset", q);
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    if (q !== '0) begin
      $display("FAIL q = %b one edge after reset, the first stage was not cleared", q);
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "tbc_synchronizer_tb: %0d errors", errors);
    end
    $display("PASS tbc_synchronizer_tb: %0d cycles", checked);
    $finish;
  end

endmodule
