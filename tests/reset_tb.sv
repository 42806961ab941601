`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD = 8.696;
  localparam real STROBE_PERIOD = 18.182;
  localparam int RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 400;

  logic        clk;
  logic        rst_n;
  logic        arm;
  logic        test_mode;
  logic        scan_en;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        strobe_clk;
  logic        strobe_valid;
  logic [13:0] strobe_sample;
  logic [11:0] strobe_i;
  logic [11:0] strobe_q;
  wire         done;
  wire         spi_miso;
  wire         rd_clk;
  wire         rd_valid;
  wire  [7:0]  rd_data;

  prairie_tbc dut (.*);

  // inputs start unknown, as at power up, and are driven once time has begun so that the reset has an edge
  initial begin
    #1;
    {clk, strobe_clk, spi_sck, spi_mosi, arm, strobe_valid} = '0;
    {strobe_sample, strobe_i, strobe_q} = '0;
    {test_mode, scan_en} = '0;
    spi_cs_n = 1'b1;
    rst_n = 1'b0;
    fork
      forever #(CLK_PERIOD / 2) clk = ~clk;
      forever #(STROBE_PERIOD / 2) strobe_clk = ~strobe_clk;
    join
  end

  wire [11:0] controls = {done, rd_valid, rd_clk, spi_miso, rd_data};

  initial begin
    int unknown;
    unknown = 0;
    #1;
    repeat (RESET_CYCLES) @(posedge clk);

    // from the last clock in reset on, read mid-cycle
    for (int cycle = -1; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == 0)
        rst_n = 1'b1;
      if ($isunknown(controls)) begin
        unknown++;
        if (unknown <= 10)
          $display("FAIL cycle %0d after reset: done %b rd_valid %b rd_clk %b spi_miso %b rd_data %b", cycle, done,
                   rd_valid, rd_clk, spi_miso, rd_data);
      end
    end

    if (unknown == 0)
      $display("reset simulation: passed, every control output known through %0d cycles", CHECKED_CYCLES);
    else
      $display("reset simulation: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
