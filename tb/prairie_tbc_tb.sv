`timescale 1ns/1ps

module prairie_tbc_tb;

  // register map
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_COMMAND = 7'h01;
  localparam logic [6:0] ADDR_CONTROL = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_STROBE_TARGET = 7'h04;
  localparam logic [6:0] ADDR_STROBE_ACCEPTED = 7'h05;
  localparam logic [6:0] ADDR_STROBE_DISCARDED = 7'h06;
  localparam logic [6:0] ADDR_FIFO_DROPPED = 7'h07;
  localparam logic [6:0] ADDR_SLIP_COUNT = 7'h08;
  localparam logic [6:0] ADDR_SCRATCH = 7'h09;
  localparam logic [6:0] ADDR_OFFSET_I = 7'h10;
  localparam logic [6:0] ADDR_OFFSET_Q = 7'h11;
  localparam logic [6:0] ADDR_COEF_A = 7'h12;
  localparam logic [6:0] ADDR_COEF_B = 7'h13;
  localparam logic [6:0] ADDR_COEF_C = 7'h14;
  localparam logic [6:0] ADDR_PERIOD_M = 7'h18;
  localparam logic [6:0] ADDR_PERIOD_N = 7'h19;
  localparam logic [6:0] ADDR_PHASE_STEP = 7'h1A;
  localparam logic [6:0] ADDR_TIME_STEP = 7'h1B;
  localparam logic [6:0] ADDR_BIN_SCALE = 7'h1C;
  localparam logic [6:0] ADDR_BIN_SHIFT = 7'h1D;
  localparam logic [6:0] ADDR_SLIP_LIMIT = 7'h1E;
  localparam logic [6:0] ADDR_MOMENT_WINDOW = 7'h20;
  localparam logic [6:0] ADDR_MOMENT_COUNT = 7'h21;
  localparam logic [6:0] ADDR_SUM_I_LO = 7'h22;
  localparam logic [6:0] ADDR_SUM_IQ_HI = 7'h2B;
  localparam logic [6:0] ADDR_MBIST_RESULT = 7'h30;
  localparam logic [6:0] ADDR_MBIST_FAIL_ADDR0 = 7'h31;
  localparam logic [6:0] ADDR_MBIST_FAIL_ADDR7 = 7'h38;

  localparam logic [31:0] ID_VALUE = 32'h5442_4301;

  localparam logic [31:0] CMD_ARM = 32'h01;
  localparam logic [31:0] CMD_READOUT = 32'h02;
  localparam logic [31:0] CMD_MBIST = 32'h04;
  localparam logic [31:0] CMD_SNAPSHOT = 32'h08;
  localparam logic [31:0] CMD_CLEAR_STATUS = 32'h10;

  localparam int STATE_IDLE = 0;
  localparam int STATE_CLEAR = 1;
  localparam int STATE_ACQUIRE = 2;
  localparam int STATE_READOUT = 3;
  localparam int STATE_BIST = 4;

  localparam logic [31:0] STATUS_DONE = 32'h08;
  localparam logic [31:0] STATUS_REFUSED = 32'h10;
  localparam logic [31:0] STATUS_SLIP = 32'h20;
  localparam logic [31:0] STATUS_SATURATED = 32'h40;
  localparam logic [31:0] STATUS_FIFO_OVERFLOW = 32'h80;

  // timing of the host side
  localparam real SPI_HALF_NS = 25.0;
  localparam real CS_HIGH_NS = 100.0;
  localparam real STROBE_55_NS = 18.182;
  localparam real STROBE_70_NS = 14.286;
  localparam real STROBE_100_NS = 10.0;
  localparam real SHIFT_NS = 40.0;

  localparam int RECORDS = 4096;
  localparam int STROBES_MAX = 32768;
  localparam int LIST_MAX = 256;

  // chip ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic arm = 1'b0;
  wire done;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic strobe_clk = 1'b0;
  logic strobe_valid = 1'b0;
  logic [13:0] strobe_sample = 14'd0;
  logic [11:0] strobe_i = 12'd0;
  logic [11:0] strobe_q = 12'd0;
  wire rd_clk;
  wire rd_valid;
  wire [7:0] rd_data;

  prairie_tbc dut (
    .clk(clk),
    .rst_n(rst_n),
    .arm(arm),
    .done(done),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .strobe_clk(strobe_clk),
    .strobe_valid(strobe_valid),
    .strobe_sample(strobe_sample),
    .strobe_i(strobe_i),
    .strobe_q(strobe_q),
    .rd_clk(rd_clk),
    .rd_valid(rd_valid),
    .rd_data(rd_data)
  );

  // run state
  string test_name = "";
  real period_ns = 8.696;
  real clk_half_ns = 4.348;
  real strobe_half_ns = 9.091;
  bit clk_run = 1'b1;
  bit strobe_run = 1'b1;
  int errors = 0;
  longint core_cycles = 0;
  bit port_checks = 1'b0;

  // clocks
  always begin
    #(clk_half_ns);
    if (clk_run)
      clk = ~clk;
    else
      clk = 1'b0;
  end

  always @(posedge clk)
    core_cycles <= core_cycles + 1;

  always begin
    #(strobe_half_ns);
    if (strobe_run)
      strobe_clk = ~strobe_clk;
    else
      strobe_clk = 1'b0;
  end

  // reporting
  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void check_value(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected)
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // case files
  logic [39:0] case_config [0:LIST_MAX-1];
  logic [39:0] case_expect [0:LIST_MAX-1];
  logic [39:0] case_strobes [0:STROBES_MAX-1];
  logic [63:0] case_records [0:RECORDS-1];
  int case_strobe_count = 0;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int k = 0; k < LIST_MAX; k++) begin
      case_config[k] = 40'hFF_0000_0000;
      case_expect[k] = 40'hFF_0000_0000;
    end
    for (int k = 0; k < STROBES_MAX; k++)
      case_strobes[k] = 40'd0;
    for (int k = 0; k < RECORDS; k++)
      case_records[k] = 64'd0;
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "expect.hex"}, case_expect);
    $readmemh({folder, "strobes.hex"}, case_strobes);
    $readmemh({folder, "records.hex"}, case_records);
    case_strobe_count = 0;
    while (case_strobe_count < STROBES_MAX && case_strobes[case_strobe_count][39])
      case_strobe_count++;
    if (case_strobe_count == 0)
      fail($sformatf("case %s has no strobes", name));
    note($sformatf("case %s: %0d strobes", name, case_strobe_count));
  endtask

  // strobe source: 1 case list, 2 constant word, 3 generated pattern
  int source_mode = 0;
  int source_gap = 0;
  int source_limit = 0;
  int source_sent = 0;
  int source_gap_left = 0;
  bit source_busy = 1'b0;
  bit source_stop = 1'b0;
  logic [39:0] source_word = 40'd0;
  int unsigned noise = 32'h1234_5678;

  function automatic logic [39:0] pattern_word(input int index);
    int unsigned hash;
    hash = (index + 1) * 32'h9E37_79B1;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h85EB_CA6B;
    hash = hash ^ (hash >> 13);
    return {2'b10, hash[13:0], hash[31:20], hash[19:8]};
  endfunction

  function automatic logic [39:0] source_next(input int index);
    case (source_mode)
      1: return case_strobes[index];
      2: return source_word;
      default: return pattern_word(index);
    endcase
  endfunction

  always @(negedge strobe_clk) begin
    logic [39:0] word;
    noise = noise * 32'd1103515245 + 32'd12345;
    if (source_busy && !source_stop && source_gap_left > 0) begin
      source_gap_left = source_gap_left - 1;
      strobe_valid = 1'b0;
      {strobe_sample, strobe_i, strobe_q} = {noise[31:18], noise[23:0]};
    end
    else if (source_busy && !source_stop && (source_limit < 0 || source_sent < source_limit)) begin
      word = source_next(source_sent);
      strobe_valid = 1'b1;
      strobe_sample = word[37:24];
      strobe_i = word[23:12];
      strobe_q = word[11:0];
      source_sent = source_sent + 1;
      source_gap_left = source_gap;
    end
    else begin
      strobe_valid = 1'b0;
      {strobe_sample, strobe_i, strobe_q} = {noise[31:18], noise[23:0]};
      source_busy = 1'b0;
    end
  end

  // strobes sampled at the pins: all of them, and those on the third or later edge after rst_n rose
  int strobes_sampled = 0;
  int strobes_after_reset = 0;
  int strobe_edges_after_reset = 0;

  always @(posedge strobe_clk) begin
    if (rst_n !== 1'b1) begin
      strobe_edges_after_reset = 0;
      strobes_after_reset = 0;
    end
    else begin
      strobe_edges_after_reset = strobe_edges_after_reset + 1;
      if (strobe_valid === 1'b1 && strobe_edges_after_reset >= 3)
        strobes_after_reset = strobes_after_reset + 1;
    end
    if (strobe_valid === 1'b1)
      strobes_sampled = strobes_sampled + 1;
  end

  // acquisition window of the workload run, from the first to the last strobe of its case at the pins
  always @(posedge strobe_clk) begin
    if (test_name == "workload" && strobe_valid === 1'b1 && source_busy && source_mode == 1) begin
      if (source_sent == 1)
        $display("FIGURE acquisition_start_ns %0.1f", $realtime);
      if (source_sent == source_limit)
        $display("FIGURE acquisition_end_ns %0.1f", $realtime);
    end
  end

  task automatic start_strobes(input int mode, input int limit, input int gap);
    wait (!source_busy);
    source_mode = mode;
    source_limit = limit;
    source_gap = gap;
    source_gap_left = 0;
    source_sent = 0;
    source_stop = 1'b0;
    source_busy = 1'b1;
  endtask

  task automatic stop_strobes();
    source_stop = 1'b1;
    wait (!source_busy);
    source_stop = 1'b0;
  endtask

  task automatic wait_strobes_sent(input real timeout_ns);
    real start;
    start = $realtime;
    while (source_busy) begin
      @(posedge clk);
      if ($realtime - start > timeout_ns) begin
        fail("strobe source still busy at its time-out");
        stop_strobes();
        return;
      end
    end
  endtask

  // readout port receiver
  bit readout_open = 1'b0;
  int record_count = 0;
  int byte_count = 0;
  logic [63:0] record_shift = 64'd0;
  logic [63:0] got_records [0:RECORDS-1];

  // rd_data is 0 while rd_valid is low, and a run of faults is reported once
  bit rd_data_fault = 1'b0;

  always @(posedge rd_clk) begin
    if (port_checks && !test_mode && rd_valid !== 1'b1 && rd_data !== 8'd0) begin
      if (!rd_data_fault)
        fail($sformatf("rd_data 0x%02h with rd_valid low", rd_data));
      rd_data_fault = 1'b1;
    end
    else begin
      rd_data_fault = 1'b0;
    end
    if (port_checks && rd_valid === 1'b1 && !test_mode) begin
      if (!readout_open) begin
        fail($sformatf("rd_valid high with no readout running (byte 0x%02h)", rd_data));
      end
      else if (record_count >= RECORDS) begin
        fail("readout sent more than 4096 records");
      end
      else begin
        record_shift = {record_shift[55:0], rd_data};
        byte_count = byte_count + 1;
        if (byte_count == 8) begin
          got_records[record_count] = record_shift;
          record_count = record_count + 1;
          byte_count = 0;
        end
      end
    end
  end

  // port checks that hold at every core clock edge
  int reset_low_cycles = 0;
  int reset_high_cycles = 0;
  int cs_high_cycles = 0;
  logic rd_clk_last = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_low_cycles <= reset_low_cycles + 1;
      reset_high_cycles <= 0;
    end
    else begin
      reset_low_cycles <= 0;
      reset_high_cycles <= reset_high_cycles + 1;
    end
    if (spi_cs_n === 1'b1)
      cs_high_cycles <= cs_high_cycles + 1;
    else
      cs_high_cycles <= 0;
    if (port_checks && !test_mode) begin
      if (reset_low_cycles >= 2) begin
        if (rd_clk !== 1'b0)
          fail("rd_clk not low while rst_n is low");
        if (rd_valid !== 1'b0)
          fail("rd_valid not low while rst_n is low");
        if (done !== 1'b0)
          fail("done not low while rst_n is low");
      end
      // rd_clk toggles from at most three core cycles after rst_n rises
      if (rst_n === 1'b1 && reset_high_cycles >= 3 && rd_clk === rd_clk_last)
        fail($sformatf("rd_clk did not toggle on a core clock edge (%0d cycles after rst_n rose)", reset_high_cycles));
      if (cs_high_cycles >= 2 && spi_miso !== 1'b0)
        fail("spi_miso not low while spi_cs_n is high");
    end
    rd_clk_last <= rd_clk;
  end

  // resets
  task automatic reset_chip();
    readout_open = 1'b0;
    @(posedge clk);
    #(clk_half_ns / 2.0);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #(clk_half_ns / 2.0);
    rst_n = 1'b1;
    #(CS_HIGH_NS);
  endtask

  // spi host, mode 0, 50 ns clock
  int spi_edge40_count = 0;

  task automatic spi_frame(input int edges, input logic [47:0] mosi_bits, output logic [47:0] miso_bits);
    miso_bits = 48'd0;
    spi_cs_n = 1'b0;
    for (int k = 0; k < edges; k++) begin
      spi_mosi = (k < 48) ? mosi_bits[47 - k] : 1'b0;
      #(SPI_HALF_NS);
      if (k < 48)
        miso_bits[47 - k] = spi_miso;
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso not low at edge %0d of a frame", k + 1));
      spi_sck = 1'b1;
      if (k == 39)
        spi_edge40_count++;
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(CS_HIGH_NS);
  endtask

  task automatic spi_write(input logic [6:0] addr, input logic [31:0] data);
    logic [47:0] miso_bits;
    spi_frame(40, {1'b0, addr, data, 8'h00}, miso_bits);
    if (miso_bits !== 48'd0)
      fail($sformatf("spi_miso not low during a write frame to 0x%02h", addr));
  endtask

  task automatic spi_read(input logic [6:0] addr, output logic [31:0] data);
    logic [47:0] miso_bits;
    spi_frame(48, {1'b1, addr, 8'h00, 32'h0000_0000}, miso_bits);
    data = miso_bits[31:0];
    if (miso_bits[47:32] !== 16'd0)
      fail($sformatf("spi_miso not low before the data bits of a read of 0x%02h", addr));
  endtask

  task automatic expect_register(input logic [6:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    spi_read(addr, data);
    check_value($sformatf("%s (register 0x%02h)", what, addr), data, expected);
  endtask

  task automatic command(input logic [31:0] bits);
    spi_write(ADDR_COMMAND, bits);
  endtask

  task automatic read_status(output logic [31:0] status);
    spi_read(ADDR_STATUS, status);
  endtask

  // status checks: state, DONE, sticky bits under a mask, and the done pin against STATUS.DONE
  task automatic expect_status(input int state, input bit done_flag, input logic [31:0] sticky_mask,
                               input logic [31:0] sticky_value, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[2:0] != 3'(state))
      fail($sformatf("%s: STATUS.STATE expected %0d, seen %0d (STATUS 0x%0h)", what, state, status[2:0], status));
    if (status[3] != done_flag)
      fail($sformatf("%s: STATUS.DONE expected %0d, seen %0d", what, done_flag, status[3]));
    if ((status & sticky_mask) != (sticky_value & sticky_mask))
      fail($sformatf("%s: STATUS bits 0x%0h expected 0x%0h, seen 0x%0h", what, sticky_mask,
                     sticky_value & sticky_mask, status & sticky_mask));
    if (status[31:8] != 24'd0)
      fail($sformatf("%s: STATUS unused bits set (0x%0h)", what, status));
    if (done !== done_flag)
      fail($sformatf("%s: done pin expected %0d, seen %b", what, done_flag, done));
  endtask

  task automatic wait_state(input int state, input int polls, input string what);
    logic [31:0] status;
    for (int k = 0; k < polls; k++) begin
      read_status(status);
      if (status[2:0] == 3'(state))
        return;
    end
    fail($sformatf("%s: STATUS.STATE did not reach %0d (last STATUS 0x%0h)", what, state, status));
  endtask

  task automatic wait_done_pin(input real timeout_ns, input string what);
    real start;
    start = $realtime;
    while (done !== 1'b1) begin
      @(posedge clk);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%s: done did not rise within %0.0f ns", what, timeout_ns));
        return;
      end
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // case steps
  task automatic apply_config();
    for (int k = 0; k < LIST_MAX; k++) begin
      if (case_config[k][39:32] == 8'hFF)
        break;
      spi_write(case_config[k][38:32], case_config[k][31:0]);
    end
  endtask

  task automatic arm_by_pin();
    @(posedge clk);
    #(clk_half_ns / 3.0);
    arm = 1'b1;
    idle_cycles(6);
    #(clk_half_ns / 3.0);
    arm = 1'b0;
    idle_cycles(6);
  endtask

  task automatic arm_and_wait_acquire(input bit use_pin, input string what);
    if (use_pin)
      arm_by_pin();
    else
      command(CMD_ARM);
    wait_state(STATE_ACQUIRE, 20, what);
    if (done !== 1'b0)
      fail($sformatf("%s: done pin high during the acquisition", what));
  endtask

  function automatic real strobe_time_ns(input int count, input int gap);
    return real'(count) * real'(gap + 1) * strobe_half_ns * 2.0;
  endfunction

  task automatic drive_case_strobes(input int gap, input string what);
    start_strobes(1, case_strobe_count, gap);
    wait_done_pin(strobe_time_ns(case_strobe_count, gap) + 20000.0, what);
    wait_strobes_sent(strobe_time_ns(case_strobe_count, gap) + 20000.0);
    idle_cycles(200);
  endtask

  // expectations from the case, STATUS compared on its bits 6:3 and otherwise idle with no overflow
  task automatic check_case_expect(input string what, input bit skip_slip);
    logic [31:0] data;
    logic [6:0] addr;
    bit snapshot_taken;
    snapshot_taken = 1'b0;
    for (int k = 0; k < LIST_MAX; k++) begin
      if (case_expect[k][39:32] == 8'hFF)
        break;
      addr = case_expect[k][38:32];
      if (addr >= ADDR_MOMENT_COUNT && addr <= ADDR_SUM_IQ_HI && !snapshot_taken) begin
        command(CMD_SNAPSHOT);
        snapshot_taken = 1'b1;
      end
      spi_read(addr, data);
      if (addr == ADDR_STATUS) begin
        if (skip_slip)
          check_value($sformatf("%s: STATUS bits 6,4,3", what), data & 32'h58, case_expect[k][31:0] & 32'h58);
        else
          check_value($sformatf("%s: STATUS bits 6:3", what), data & 32'h78, case_expect[k][31:0] & 32'h78);
        check_value($sformatf("%s: STATUS.STATE and FIFO_OVERFLOW", what), data & 32'h87, 32'd0);
      end
      else if (addr == ADDR_SLIP_COUNT && skip_slip) begin
      end
      else begin
        check_value($sformatf("%s: register 0x%02h", what, addr), data, case_expect[k][31:0]);
      end
    end
  endtask

  task automatic readout_records(input string what);
    readout_with(CMD_READOUT, what);
  endtask

  task automatic readout_with(input logic [31:0] bits, input string what);
    real start;
    for (int k = 0; k < RECORDS; k++)
      got_records[k] = 64'd0;
    record_count = 0;
    byte_count = 0;
    readout_open = 1'b1;
    command(bits);
    start = $realtime;
    while (record_count < RECORDS) begin
      @(posedge clk);
      if ($realtime - start > 80000.0 * period_ns) begin
        fail($sformatf("%s: readout gave %0d records before its time-out", what, record_count));
        break;
      end
    end
    idle_cycles(64);
    readout_open = 1'b0;
    if (byte_count != 0)
      fail($sformatf("%s: readout ended inside a record", what));
  endtask

  task automatic compare_records(input string what);
    int mismatches;
    mismatches = 0;
    for (int k = 0; k < RECORDS; k++) begin
      if (got_records[k] !== case_records[k]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s: record of bin %0d expected 0x%016h, seen 0x%016h", what, k, case_records[k], got_records[k]));
      end
    end
    if (mismatches > 0)
      fail($sformatf("%s: %0d of 4096 records differ", what, mismatches));
  endtask

  // one whole case from arm to the checked records
  task automatic run_case(input string name, input bit use_pin, input int gap);
    run_case_with(name, use_pin, gap, CMD_READOUT);
  endtask

  task automatic run_case_with(input string name, input bit use_pin, input int gap, input logic [31:0] readout_bits);
    load_case(name);
    apply_config();
    arm_and_wait_acquire(use_pin, name);
    drive_case_strobes(gap, name);
    expect_status(STATE_IDLE, 1'b1, 32'h80, 32'h0, {name, " after the acquisition"});
    check_case_expect(name, 1'b0);
    expect_register(ADDR_FIFO_DROPPED, 32'd0, {name, ": FIFO_DROPPED"});
    check_discarded(name, case_strobe_count);
    readout_with(readout_bits, name);
    compare_records(name);
    expect_status(STATE_IDLE, 1'b1, STATUS_FIFO_OVERFLOW | STATUS_REFUSED, (readout_bits == CMD_READOUT) ? 32'h0 : STATUS_REFUSED,
                  {name, " after the readout"});
  endtask

  // every strobe that passed the FIFO reached the store and was accepted or discarded
  task automatic check_discarded(input string what, input int sent);
    logic [31:0] accepted;
    logic [31:0] discarded;
    spi_read(ADDR_STROBE_ACCEPTED, accepted);
    spi_read(ADDR_STROBE_DISCARDED, discarded);
    check_value($sformatf("%s: STROBE_ACCEPTED + STROBE_DISCARDED", what), accepted + discarded, sent);
  endtask

  // test runs
  `include "prairie_tbc_runs.svh"

  // power workload of shift mode, run only when asked for, so it stays out of the bench's list
  `include "shift_workload.svh"

  // functional runs with scan_en high, also kept out of the bench's list
  `include "scan_enable.svh"

  // watchdog and dispatch, at about twice each run's length
  real watchdog_ns = 3_000_000.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half_ns = period_ns / 2.0;
    strobe_half_ns = STROBE_55_NS / 2.0;
    note($sformatf("run %s, core clock %0.3f ns", test_name, period_ns));
    if (test_name == "phase")
      watchdog_ns = 4_000_000.0;
    if (test_name == "unwrap")
      watchdog_ns = 8_000_000.0;
    if (test_name == "rearm")
      watchdog_ns = 12_000_000.0;

    // scan_en is high from time 0, through the reset as well, and test_mode stays low
    if (test_name == "scan_enable")
      scan_en = 1'b1;

    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL at %0.3f ns: watchdog, the run %s did not finish", $realtime, test_name);
        $finish;
      end
    join_none

    // edges on rst_n and spi_cs_n, and spi_sck pulses between frames, so that the SPI side is reset from any start
    #1.0;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    repeat (2) begin
      #(SPI_HALF_NS);
      spi_sck = 1'b1;
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
    end
    repeat (4) @(posedge clk);
    port_checks = 1'b1;
    #(clk_half_ns / 2.0);
    rst_n = 1'b1;
    #(CS_HIGH_NS);
    case (test_name)
      "workload": run_workload();
      "saturate": run_saturate();
      "unwrap": run_unwrap();
      "modes": run_modes();
      "regmap": run_regmap();
      "resets": run_resets();
      "mbist": run_mbist();
      "overflow": run_overflow();
      "testmode": run_testmode();
      "moments": run_moments();
      "phase": run_phase();
      "rearm": run_rearm();
      "shift_workload": run_shift();
      "scan_enable": run_scan_enable();
      default: fail({"unknown run ", test_name});
    endcase
    idle_cycles(20);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in run %s", errors, test_name);
    $finish;
  end

endmodule
