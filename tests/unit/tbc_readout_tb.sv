`timescale 1ns/1ps

module tbc_readout_tb;

  localparam int RECORDS = 64;

  logic        clk;
  logic        rst_n;
  logic        rd_divider;
  logic        port_clk;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready;
  logic        rd_valid;
  logic [7:0]  rd_data;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_divider <= 1'b0;
    end else begin
      rd_divider <= ~rd_divider;
    end
  end

  assign port_clk = ~rd_divider;

  tbc_readout dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_clk  (port_clk),
    .rd_phase  (rd_divider),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_ready (rec_ready),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data)
  );

  string test_name;
  int    errors;
  int    test_errors_start;
  int    tests_passed;
  int    tests_failed;

  task automatic fail(input string message);
    errors++;
    if (errors < 50) begin
      $display("ERROR [%s] %t: %s", test_name, $time, message);
    end
  endtask

  task automatic test_begin(input string name);
    test_name = name;
    test_errors_start = errors;
  endtask

  task automatic test_end();
    if (errors == test_errors_start) begin
      tests_passed++;
      $display("PASS %s", test_name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d errors)", test_name, errors - test_errors_start);
    end
  endtask

  // record source, holding each record until it is taken
  logic [63:0] records [0:RECORDS-1];
  int          source_index;
  int          source_wait;
  int          source_delay_max;
  bit          source_on;

  always @(posedge clk) begin
    if (source_on) begin
      if (rec_valid && rec_ready) begin
        source_index <= source_index + 1;
        rec_valid <= 1'b0;
        source_wait <= $urandom_range(0, source_delay_max);
      end else if (!rec_valid && (source_index < RECORDS)) begin
        if (source_wait == 0) begin
          rec_valid <= 1'b1;
          rec_data <= records[source_index];
        end else begin
          source_wait <= source_wait - 1;
        end
      end
    end
  end

  // receiver on the rd_clk rising edge
  logic [7:0] received [0:RECORDS*8-1];
  int         received_count;
  int         received_gaps;

  always @(posedge rd_divider) begin
    if (rd_valid === 1'b1) begin
      if (received_count < RECORDS * 8) begin
        received[received_count] = rd_data;
      end
      received_count++;
    end else if ((received_count > 0) && (received_count < RECORDS * 8)) begin
      received_gaps++;
    end
  end

  // the serializer moves only where rd_clk rises, the port only where it falls
  logic [8:0] previous_serial;
  logic [8:0] previous_port;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (({dut.serial_valid, dut.serial_byte} !== previous_serial) && (rd_divider !== 1'b1)) begin
        fail("serializer output moved on a falling rd_clk edge");
      end
      if (({rd_valid, rd_data} !== previous_port) && (rd_divider !== 1'b0)) begin
        fail("port register moved on a rising rd_clk edge");
      end
    end
    previous_serial = {dut.serial_valid, dut.serial_byte};
    previous_port = {rd_valid, rd_data};
  end

  task automatic run_stream(input int delay_max, input bit expect_no_gaps);
    logic [63:0] record;
    for (int index = 0; index < RECORDS; index++) begin
      records[index] = {$urandom, $urandom};
    end
    received_count = 0;
    received_gaps = 0;
    source_index = 0;
    source_wait = $urandom_range(0, 5);
    source_delay_max = delay_max;
    @(negedge clk);
    source_on = 1'b1;
    while (source_index < RECORDS) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    source_on = 1'b0;
    if (received_count != RECORDS * 8) begin
      fail($sformatf("%0d bytes received, expected %0d", received_count, RECORDS * 8));
    end
    if (expect_no_gaps && (received_gaps != 0)) begin
      fail($sformatf("%0d gaps with records always ready", received_gaps));
    end
    for (int index = 0; index < RECORDS; index++) begin
      for (int position = 0; position < 8; position++) begin
        record[63 - 8*position -: 8] = received[index*8 + position];
      end
      if (record !== records[index]) begin
        fail($sformatf("record %0d received as %h, sent %h", index, record, records[index]));
      end
    end
    if ((rd_valid !== 1'b0) || (rec_valid !== 1'b0)) begin
      fail("stream did not end");
    end
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    rst_n = 1'b0;
    rec_valid = 1'b0;
    rec_data = '0;
    source_on = 1'b0;
    source_index = 0;
    source_wait = 0;
    source_delay_max = 0;
    received_count = 0;
    received_gaps = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    test_begin("records always ready stream without gaps, MSB first");
    if ((rd_valid !== 1'b0) || (rec_ready === 1'bx)) begin
      fail("outputs not known after reset");
    end
    run_stream(0, 1'b1);
    test_end();

    test_begin("records with random delays keep their byte order");
    run_stream(40, 1'b0);
    $display("  %0d gaps in the slow stream", received_gaps);
    test_end();

    test_begin("records 12 cycles apart still stream without gaps");
    run_stream(12, 1'b1);
    test_end();

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("ERROR timeout");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
