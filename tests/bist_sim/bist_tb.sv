`timescale 1ns/1ps

// a port that the bench does not declare must stop the build rather than become an undriven net
`default_nettype none

module bist_tb;

  localparam int BANKS = 8;
  localparam realtime CLK_HALF = 4.348ns;
  localparam realtime STROBE_HALF = 9.091ns;
  localparam realtime SCK_HALF = 50ns;
  localparam realtime CS_EDGE = 50ns;
  localparam realtime CS_HIGH = 200ns;
  localparam realtime POLL_GAP = 5us;
  localparam int MOST_POLLS = 60;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_COMMAND = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_MBIST_RESULT = 7'h30;
  localparam logic [6:0] ADDR_MBIST_FAIL_ADDR0 = 7'h31;
  localparam logic [31:0] CHIP_ID = 32'h5442_4301;
  localparam logic [31:0] COMMAND_MBIST = 32'h0000_0004;
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_BIST = 3'd4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        arm = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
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

  // core clock 115 MHz, strobe clock 55 MHz
  always #(CLK_HALF) clk = ~clk;
  always #(STROBE_HALF) strobe_clk = ~strobe_clk;

`ifdef STUCK_WORD
  // One cell of bank 5 is held at 0 after every clock, as a stuck-at-0 bit would be, so that the
  // MBIST has a defect to find and this bench a failure to report.
  always @(negedge clk)
    dut.\u_core.u_store.u_bank5.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[`STUCK_WORD][`STUCK_BIT] = 1'b0;
`endif

  int failures = 0;

  task automatic fail(input string message);
    $display("FAIL %s", message);
    failures++;
  endtask

  // spi host, mode 0, 10 MHz: MOSI changes on falling edges, MISO is taken just before each rising edge
  task automatic frame(input int edges, input logic [47:0] mosi_bits, output logic [47:0] miso_bits);
    miso_bits = '0;
    spi_cs_n = 1'b0;
    #(CS_EDGE);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      spi_mosi = mosi_bits[48 - edge_number];
      #(SCK_HALF);
      miso_bits[48 - edge_number] = spi_miso;
      spi_sck = 1'b1;
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
    #(CS_EDGE);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(CS_HIGH);
  endtask

  task automatic write_register(input logic [6:0] addr, input logic [31:0] data);
    logic [47:0] miso_bits;
    frame(40, {1'b0, addr, data, 8'h00}, miso_bits);
  endtask

  task automatic read_register(input logic [6:0] addr, output logic [31:0] data);
    logic [47:0] miso_bits;
    frame(48, {1'b1, addr, 40'd0}, miso_bits);
    data = miso_bits[31:0];
    if ($isunknown(miso_bits))
      fail($sformatf("spi_miso unknown in a read of register 0x%02h", addr));
  endtask

  initial begin
    logic [31:0] word;
    logic [31:0] result;
    logic [31:0] status;
    logic [31:0] fail_addr;
    realtime started;
    realtime finished;
    int polls;

    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    #(CS_HIGH);

    read_register(ADDR_ID, word);
    if (word !== CHIP_ID) begin
      fail($sformatf("ID reads 0x%08h, expected 0x%08h, so the SPI path does not work", word, CHIP_ID));
      $display("memory BIST: not run");
      $finish;
    end
    $display("ID 0x%08h", word);

    read_register(ADDR_MBIST_RESULT, word);
    if (word !== 32'd0)
      fail($sformatf("MBIST_RESULT reads 0x%08h after reset, expected 0", word));

    write_register(ADDR_COMMAND, COMMAND_MBIST);
    started = $realtime;
    read_register(ADDR_STATUS, status);
    if (status[2:0] !== STATE_BIST || status[4] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after the MBIST command, expected STATE 4 and REFUSED 0", status));

    // poll MBIST_RESULT.DONE
    result = '0;
    finished = 0;
    for (polls = 1; polls <= MOST_POLLS; polls++) begin
      #(POLL_GAP);
      read_register(ADDR_MBIST_RESULT, result);
      if (result[0] === 1'b1) begin
        finished = $realtime;
        break;
      end
    end
    if (result[0] !== 1'b1) begin
      fail($sformatf("MBIST_RESULT.DONE not set after %0d polls (MBIST_RESULT 0x%08h)", MOST_POLLS, result));
      $display("memory BIST: failed, did not end");
      $finish;
    end
    $display("MBIST_RESULT 0x%08h, DONE seen %0.1f us after the command (%0d polls)", result,
             (finished - started) / 1us, polls);

    read_register(ADDR_STATUS, status);
    if (status[2:0] !== STATE_IDLE)
      fail($sformatf("STATUS 0x%08h after the MBIST, expected STATE 0", status));

    // result of each bank
    for (int bank = 0; bank < BANKS; bank++) begin
      read_register(ADDR_MBIST_FAIL_ADDR0 + 7'(bank), fail_addr);
      if (result[8 + bank] !== 1'b0 || fail_addr !== 32'd0)
        fail($sformatf("bank %0d: BANK_FAIL %b, first failing word %0d (MBIST_FAIL_ADDR%0d 0x%08h)", bank,
                       result[8 + bank], fail_addr[8:0], bank, fail_addr));
      else
        $display("bank %0d: passed", bank);
    end
    if (result[1] !== 1'b1)
      fail($sformatf("MBIST_RESULT.PASS is 0 (MBIST_RESULT 0x%08h)", result));
    if (result[31:16] !== 16'd0 || result[7:2] !== 6'd0)
      fail($sformatf("MBIST_RESULT unused bits set (0x%08h)", result));

    if (failures == 0)
      $display("memory BIST: passed, %0d banks", BANKS);
    else
      $display("memory BIST: failed, %0d findings", failures);
    $finish;
  end

  initial begin
    #(2ms);
    $display("FAIL time-out at %0.1f us", $realtime / 1us);
    $display("memory BIST: failed, time-out");
    $finish;
  end

endmodule
