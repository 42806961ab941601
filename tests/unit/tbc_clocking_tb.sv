`timescale 1ns / 1ps

module tbc_clocking_tb;

  localparam real CORE_HALF = 4.348;
  localparam real STROBE_HALF = 9.091;
  localparam real SCK_HALF = 25.0;

  logic clk = 1'b0;
  logic strobe_clk = 1'b0;
  logic spi_sck = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b1;
  logic clk_g0;
  logic clk_g1;
  logic clk_g2;
  logic clk_g3;
  logic clk_strobe;
  logic clk_spi;
  logic clk_port;
  logic rd_clk;
  logic rd_phase;

  always #(CORE_HALF) clk = ~clk;
  always #(STROBE_HALF) strobe_clk = ~strobe_clk;
  always #(SCK_HALF) spi_sck = ~spi_sck;

  tbc_clocking u_clocking (
    .clk_root       (clk),
    .strobe_clk_root(strobe_clk),
    .spi_sck_root   (spi_sck),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .clk_g0         (clk_g0),
    .clk_g1         (clk_g1),
    .clk_g2         (clk_g2),
    .clk_g3         (clk_g3),
    .clk_strobe     (clk_strobe),
    .clk_spi        (clk_spi),
    .clk_port       (clk_port),
    .rd_clk         (rd_clk),
    .rd_phase       (rd_phase)
  );

  // checking
  // +break=NAME inverts the expectation of every check called NAME, to show that it can fail
  string break_name = "";
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] expected);
    logic [31:0] wanted;
    wanted = expected;
    if (name == break_name) begin
      wanted = ~expected;
    end
    if (got === wanted) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL %s at %0t: got %h, expected %h", name, $realtime, got, wanted);
      if (break_name != "") begin
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    end
  endtask

  function automatic logic [6:0] mismatch(input logic [3:0] root_like, input logic strobe_from_g3,
                                          input logic spi_from_g2, input logic port_from_g0);
    logic [3:0] group_clocks;
    group_clocks = {clk_g3, clk_g2, clk_g1, clk_g0};
    for (int group = 0; group < 4; group++) begin
      mismatch[group] = group_clocks[group] !== (root_like[group] ? clk : 1'b0);
    end
    mismatch[4] = clk_strobe !== (strobe_from_g3 ? clk_g3 : strobe_clk);
    mismatch[5] = clk_spi !== (spi_from_g2 ? clk_g2 : spi_sck);
    mismatch[6] = clk_port !== (port_from_g0 ? clk_g0 : ~rd_clk);
  endfunction

  // compares each output with its expected source at 0.7 ns steps over 2 us
  // differed bits: g0, g1, g2, g3, strobe, spi, port; a group not following the root must hold low
  // a difference counts only if it is still there 1 ps later, so that a sample on a clock edge does not
  task automatic compare_outputs(input logic [3:0] root_like, input logic strobe_from_g3, input logic spi_from_g2,
                                 input logic port_from_g0, output logic [6:0] differed);
    logic [6:0] first_sample;
    differed = 7'd0;
    repeat (2860) begin
      #(0.7);
      first_sample = mismatch(root_like, strobe_from_g3, spi_from_g2, port_from_g0);
      #(0.001);
      differed = differed | (first_sample & mismatch(root_like, strobe_from_g3, spi_from_g2, port_from_g0));
    end
  endtask

  logic [6:0] differed;
  int rd_edges;
  int g0_edges;
  int phase_mismatch;

  always @(posedge clk_g0) begin
    g0_edges = g0_edges + 1;
  end

  always @(rd_clk) begin
    rd_edges = rd_edges + 1;
    if (rd_phase !== rd_clk) begin
      phase_mismatch = phase_mismatch + 1;
    end
  end

  initial begin
    void'($value$plusargs("break=%s", break_name));
    $timeformat(-9, 3, " ns", 0);

    // the reset edge comes after time zero, so that the divider sees it
    #(1.0);
    rst_n = 1'b0;

    // divider held low in reset
    #(1.0);
    rd_edges = 0;
    #(200.0);
    check("divider_reset", {31'd0, rd_clk}, 32'd0);
    check("divider_reset", rd_edges, 0);

    // divider runs at half the core clock
    rst_n = 1'b1;
    @(posedge clk);
    #(1.0);
    g0_edges = 0;
    rd_edges = 0;
    phase_mismatch = 0;
    #(1000.0);
    check("divider_rate", rd_edges, g0_edges);
    check("divider_phase", phase_mismatch, 0);

    // functional mode
    compare_outputs(4'b1111, 1'b0, 1'b0, 1'b0, differed);
    check("func_clocks", {25'd0, differed}, 32'd0);

    // capture, test mode without shift
    test_mode = 1'b1;
    compare_outputs(4'b1111, 1'b1, 1'b1, 1'b1, differed);
    check("capture_clocks", {25'd0, differed}, 32'd0);

    // shift, each group on its own tap: holding one tap shows which groups follow it
    scan_en = 1'b1;
    compare_outputs(4'b1111, 1'b1, 1'b1, 1'b1, differed);
    check("shift_clocks", {25'd0, differed}, 32'd0);
    force u_clocking.clk_delay5 = 1'b0;
    compare_outputs(4'b0111, 1'b1, 1'b1, 1'b1, differed);
    check("shift_tap3", {25'd0, differed}, 32'd0);
    release u_clocking.clk_delay5;
    force u_clocking.clk_delay3 = 1'b0;
    compare_outputs(4'b0011, 1'b1, 1'b1, 1'b1, differed);
    check("shift_tap2", {25'd0, differed}, 32'd0);
    release u_clocking.clk_delay3;
    force u_clocking.clk_delay1 = 1'b0;
    compare_outputs(4'b0001, 1'b1, 1'b1, 1'b1, differed);
    check("shift_tap1", {25'd0, differed}, 32'd0);
    release u_clocking.clk_delay1;

    // taps have no effect outside shift
    scan_en = 1'b0;
    force u_clocking.clk_delay1 = 1'b0;
    compare_outputs(4'b1111, 1'b1, 1'b1, 1'b1, differed);
    check("capture_ignores_taps", {25'd0, differed}, 32'd0);
    test_mode = 1'b0;
    scan_en = 1'b1;
    compare_outputs(4'b1111, 1'b0, 1'b0, 1'b0, differed);
    check("func_ignores_scan_en", {25'd0, differed}, 32'd0);
    release u_clocking.clk_delay1;
    scan_en = 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
