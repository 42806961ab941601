`timescale 1ns / 1ps

module prairie_tbc_smoke_tb;

  localparam real CORE_HALF = 4.348;
  localparam real STROBE_HALF = 9.091;
  localparam real SCK_HALF = 25.0;
  localparam real CS_GAP = 100.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        arm = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b0;
  logic        spi_mosi = 1'b0;
  logic        strobe_clk = 1'b0;
  logic        strobe_valid = 1'b0;
  logic [13:0] strobe_sample = 14'd0;
  logic [11:0] strobe_i = 12'd0;
  logic [11:0] strobe_q = 12'd0;
  wire         done;
  wire         spi_miso;
  wire         rd_clk;
  wire         rd_valid;
  wire  [7:0]  rd_data;

  always #(CORE_HALF) clk = ~clk;
  always #(STROBE_HALF) strobe_clk = ~strobe_clk;

  prairie_tbc u_chip (
    .clk          (clk),
    .rst_n        (rst_n),
    .arm          (arm),
    .done         (done),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .strobe_clk   (strobe_clk),
    .strobe_valid (strobe_valid),
    .strobe_sample(strobe_sample),
    .strobe_i     (strobe_i),
    .strobe_q     (strobe_q),
    .rd_clk       (rd_clk),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data)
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

  // spi host, mode 0
  logic [63:0] sampled;

  task automatic spi_frame(input int edges, input logic [63:0] bits);
    sampled = 64'd0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[63];
    #(SCK_HALF);
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      sampled[64 - edge_index] = spi_miso;
      spi_sck = 1'b1;
      #(SCK_HALF);
      spi_sck = 1'b0;
      if (edge_index < 64) begin
        spi_mosi = bits[63 - edge_index];
      end
      #(SCK_HALF);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(CS_GAP);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] value);
    spi_frame(40, {1'b0, address, value, 24'd0});
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
    spi_frame(48, {1'b1, address, 56'd0});
    value = sampled[47:16];
  endtask

  // readout port observation, sampled on the rd_clk rising edge
  int rd_clk_edges = 0;
  int bytes_seen = 0;
  int nonzero_bytes = 0;

  always @(posedge rd_clk) begin
    rd_clk_edges = rd_clk_edges + 1;
    if (rd_valid === 1'b1) begin
      bytes_seen = bytes_seen + 1;
      if (rd_data !== 8'd0) begin
        nonzero_bytes = nonzero_bytes + 1;
      end
    end
  end

  // the registers' shadow load pulses with the store's arm acceptance
  int shadow_load_mismatches = 0;
  int arm_accepts = 0;

  always @(posedge clk) begin
    if (u_chip.u_core.u_registers.shadow_load !== u_chip.u_core.u_store.arm_accept) begin
      shadow_load_mismatches = shadow_load_mismatches + 1;
    end
    if (u_chip.u_core.u_store.arm_accept === 1'b1) begin
      arm_accepts = arm_accepts + 1;
    end
  end

  logic [31:0] value;
  int waited;

  initial begin
    void'($value$plusargs("break=%s", break_name));
    $timeformat(-9, 3, " ns", 0);

    // the reset edges come after time zero, so that every flop sees them
    #(1.0);
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    #(200.0);
    check("rd_clk_in_reset", rd_clk_edges, 0);
    check("rd_clk_in_reset", {31'd0, rd_clk}, 32'd0);
    rst_n = 1'b1;
    #(CS_GAP);

    // register access through the pads
    spi_read(7'h00, value);
    check("chip_id", value, 32'h5442_4301);
    spi_write(7'h09, 32'hC001_D00D);
    spi_read(7'h09, value);
    check("chip_scratch", value, 32'hC001_D00D);
    spi_read(7'h03, value);
    check("chip_status_idle", value, 32'd0);

    // rd_clk runs at half the core clock
    rd_clk_edges = 0;
    #(869.6);
    check("rd_clk_rate", {31'd0, (rd_clk_edges >= 49) && (rd_clk_edges <= 51)}, 32'd1);
    check("rd_valid_idle", bytes_seen, 0);

    // arm pin with a target of zero: clear, then done
    spi_write(7'h04, 32'd0);
    arm = 1'b1;
    waited = 0;
    while ((done !== 1'b1) && (waited < 2000)) begin
      @(posedge clk);
      waited = waited + 1;
    end
    arm = 1'b0;
    check("arm_pin_done", {31'd0, done}, 32'd1);
    check("clear_length", {31'd0, (waited > 512) && (waited < 600)}, 32'd1);
    spi_read(7'h03, value);
    check("chip_status_done", value, 32'h0000_0008);

    // readout of the cleared banks
    spi_write(7'h01, 32'h2);
    #(3000.0);
    check("readout_bytes", {31'd0, bytes_seen > 40}, 32'd1);
    check("readout_zero", nonzero_bytes, 0);
    spi_read(7'h03, value);
    check("chip_status_readout", value, 32'h0000_000B);

    // scan-out muxes on rd_data in test mode
    force u_chip.u_core.scan_out = 8'hA5;
    #(10.0);
    check("rd_data_functional", {24'd0, rd_data}, {24'd0, u_chip.u_core.rd_data_port});
    test_mode = 1'b1;
    #(10.0);
    check("rd_data_scan_out", {24'd0, rd_data}, 32'h0000_00A5);
    force u_chip.u_core.scan_out = 8'h3C;
    #(10.0);
    check("rd_data_scan_out", {24'd0, rd_data}, 32'h0000_003C);
    release u_chip.u_core.scan_out;
    test_mode = 1'b0;

    // mbist from the spi port, after a reset that ends the readout
    rst_n = 1'b0;
    #(50.0);
    rst_n = 1'b1;
    #(CS_GAP);
    spi_write(7'h01, 32'h4);
    waited = 0;
    value = 32'd0;
    while ((value[0] !== 1'b1) && (waited < 200)) begin
      #(1000.0);
      spi_read(7'h30, value);
      waited = waited + 1;
    end
    check("mbist_result", value, 32'h0000_0003);
    for (int bank = 0; bank < 8; bank++) begin
      spi_read(7'h31 + 7'(bank), value);
      check("mbist_fail_addr", value, 32'd0);
    end
    check("shadow_load_matches_store", shadow_load_mismatches, 0);
    check("arm_accept_seen", {31'd0, arm_accepts > 0}, 32'd1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(1_000_000.0);
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
