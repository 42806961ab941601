`timescale 1ns / 1ps

module tbc_spi_registers_tb;

  localparam real CORE_HALF = 4.348;
  localparam real SCK_HALF = 25.0;
  localparam real CS_GAP = 100.0;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_COMMAND = 7'h01;
  localparam logic [6:0] ADDR_CONTROL = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_STROBE_DISCARDED = 7'h06;
  localparam logic [6:0] ADDR_FIFO_DROPPED = 7'h07;
  localparam logic [6:0] ADDR_SLIP_COUNT = 7'h08;
  localparam logic [6:0] ADDR_SCRATCH = 7'h09;
  localparam logic [31:0] ID_VALUE = 32'h5442_4301;

  // clocks and pins
  logic clk = 1'b0;
  logic clk_run = 1'b1;
  logic rst_n = 1'b1;
  logic core_rst_n;
  logic test_mode = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic arm_pin = 1'b0;

  always begin
    #(CORE_HALF);
    if (clk_run || clk) begin
      clk = ~clk;
    end
  end

  // status inputs
  logic [2:0]  store_state = 3'd0;
  logic        store_done = 1'b0;
  logic        arm_accept = 1'b0;
  logic        refused_pulse = 1'b0;
  logic        saturated_pulse = 1'b0;
  logic        discard_pulse = 1'b0;
  logic        drop_pulse = 1'b0;
  logic        slip_pulse = 1'b0;
  logic [23:0] accepted_count = 24'd0;
  logic [23:0] moment_count = 24'd0;
  logic [47:0] sum_i = 48'd0;
  logic [47:0] sum_q = 48'd0;
  logic [47:0] sum_ii = 48'd0;
  logic [47:0] sum_qq = 48'd0;
  logic [47:0] sum_iq = 48'd0;
  logic        mbist_result_valid = 1'b0;
  logic        mbist_result_pass = 1'b0;
  logic [7:0]  mbist_bank_fail = 8'd0;
  logic [71:0] mbist_fail_addr = 72'd0;

  // register outputs
  logic        frame_enable;
  logic        wr_toggle;
  logic [6:0]  wr_addr;
  logic [31:0] wr_data;
  logic        rd_toggle;
  logic [6:0]  rd_addr;
  logic        rd_ack_toggle;
  logic [31:0] rd_data;
  logic        arm_req;
  logic        readout_req;
  logic        mbist_req;
  logic        snapshot;
  logic        soft_reset;
  logic        shadow_load;
  logic [23:0] strobe_target;
  logic [11:0] offset_i;
  logic [11:0] offset_q;
  logic [15:0] coef_a;
  logic [15:0] coef_b;
  logic [15:0] coef_c;
  logic [7:0]  period_m;
  logic [15:0] period_n;
  logic [15:0] phase_step;
  logic [31:0] time_step;
  logic [23:0] bin_scale;
  logic [5:0]  bin_shift;
  logic [15:0] slip_limit;
  logic [23:0] moment_window;

  tbc_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_n)
  );

  tbc_spi_slave u_spi (
    .sck          (spi_sck),
    .cs_n         (spi_cs_n),
    .mosi         (spi_mosi),
    .rst_n        (rst_n),
    .frame_enable (frame_enable),
    .miso         (spi_miso),
    .wr_toggle    (wr_toggle),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_toggle    (rd_toggle),
    .rd_addr      (rd_addr),
    .rd_ack_toggle(rd_ack_toggle),
    .rd_data      (rd_data)
  );

  tbc_registers u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .spi_cs_n          (spi_cs_n),
    .frame_enable      (frame_enable),
    .wr_toggle         (wr_toggle),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .rd_toggle         (rd_toggle),
    .rd_addr           (rd_addr),
    .rd_ack_toggle     (rd_ack_toggle),
    .rd_data           (rd_data),
    .arm_pin           (arm_pin),
    .arm_req           (arm_req),
    .readout_req       (readout_req),
    .mbist_req         (mbist_req),
    .snapshot          (snapshot),
    .soft_reset        (soft_reset),
    .shadow_load       (shadow_load),
    .strobe_target     (strobe_target),
    .offset_i          (offset_i),
    .offset_q          (offset_q),
    .coef_a            (coef_a),
    .coef_b            (coef_b),
    .coef_c            (coef_c),
    .period_m          (period_m),
    .period_n          (period_n),
    .phase_step        (phase_step),
    .time_step         (time_step),
    .bin_scale         (bin_scale),
    .bin_shift         (bin_shift),
    .slip_limit        (slip_limit),
    .moment_window     (moment_window),
    .store_state       (store_state),
    .store_done        (store_done),
    .arm_accept        (arm_accept),
    .refused_pulse     (refused_pulse),
    .saturated_pulse   (saturated_pulse),
    .discard_pulse     (discard_pulse),
    .drop_pulse        (drop_pulse),
    .slip_pulse        (slip_pulse),
    .accepted_count    (accepted_count),
    .moment_count      (moment_count),
    .sum_i             (sum_i),
    .sum_q             (sum_q),
    .sum_ii            (sum_ii),
    .sum_qq            (sum_qq),
    .sum_iq            (sum_iq),
    .mbist_result_valid(mbist_result_valid),
    .mbist_result_pass (mbist_result_pass),
    .mbist_bank_fail   (mbist_bank_fail),
    .mbist_fail_addr   (mbist_fail_addr)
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

  // event counters
  int arm_pulses = 0;
  int readout_pulses = 0;
  int mbist_pulses = 0;
  int snapshot_pulses = 0;
  int core_writes = 0;
  int spi_writes = 0;
  int miso_misplaced = 0;
  realtime last_sck_rise = 0.0;

  always @(posedge clk) begin
    if (arm_req) begin
      arm_pulses = arm_pulses + 1;
    end
    if (readout_req) begin
      readout_pulses = readout_pulses + 1;
    end
    if (mbist_req) begin
      mbist_pulses = mbist_pulses + 1;
    end
    if (snapshot) begin
      snapshot_pulses = snapshot_pulses + 1;
    end
    if (u_registers.write_pulse) begin
      core_writes = core_writes + 1;
    end
  end

  // shadow load, the store's arm decision one cycle after the request
  logic shadow_expected = 1'b0;
  logic reset_was_high = 1'b0;
  int shadow_mismatches = 0;
  int shadow_loads = 0;
  int shadow_refusals = 0;

  always @(posedge clk) begin
    if (rst_n && reset_was_high) begin
      if (shadow_load !== shadow_expected) begin
        shadow_mismatches = shadow_mismatches + 1;
      end
      if (shadow_load === 1'b1) begin
        shadow_loads = shadow_loads + 1;
      end
      if (arm_req && !(store_state == 3'd0 && !soft_reset)) begin
        shadow_refusals = shadow_refusals + 1;
      end
    end
    shadow_expected = arm_req & (store_state == 3'd0) & ~soft_reset;
    reset_was_high = rst_n;
  end

  always @(wr_toggle) begin
    if (rst_n) begin
      spi_writes = spi_writes + 1;
    end
  end

  always @(posedge spi_sck) begin
    last_sck_rise = $realtime;
  end

  // miso moves only on sck rising edges inside a frame
  always @(spi_miso) begin
    if (!spi_cs_n && rst_n && frame_enable && ($realtime != last_sck_rise)) begin
      miso_misplaced = miso_misplaced + 1;
    end
  end

  // read handshake observation
  int answered_edge = 0;
  logic answered_seen = 1'b0;
  realtime request_time = 0.0;
  realtime ack_time = 0.0;

  always @(posedge spi_sck) begin
    if (u_spi.frame_read && !answered_seen && u_spi.read_answered) begin
      answered_seen = 1'b1;
      answered_edge = u_spi.bit_count + 1;
    end
  end

  always @(rd_toggle) begin
    request_time = $realtime;
  end

  always @(rd_ack_toggle) begin
    ack_time = $realtime;
  end

  // spi host, mode 0
  // bits[63] goes out on rising edge 1; miso sampled at edge k lands in sampled[64-k]
  logic [63:0] sampled;

  task automatic spi_frame(input int edges, input logic [63:0] bits, input int release_edge);
    sampled = 64'd0;
    answered_seen = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[63];
    #(SCK_HALF);
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      sampled[64 - edge_index] = spi_miso;
      spi_sck = 1'b1;
      #(SCK_HALF / 2.0);
      if (edge_index == release_edge) begin
        rst_n = 1'b1;
      end
      #(SCK_HALF / 2.0);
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
    spi_frame(40, {1'b0, address, value, 24'd0}, 0);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
    spi_frame(48, {1'b1, address, 56'd0}, 0);
    value = sampled[47:16];
  endtask

  // returns at rising edge number edge_index of the current frame
  task automatic wait_edge(input int edge_index);
    do begin
      @(posedge spi_sck);
    end while (u_spi.bit_count != 6'(edge_index - 1));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    #(50.0);
    rst_n = 1'b1;
    #(CS_GAP);
  endtask

  // register map
  function automatic logic is_rw(input logic [6:0] address);
    case (address)
      7'h02, 7'h04, 7'h09, 7'h10, 7'h11, 7'h12, 7'h13, 7'h14: is_rw = 1'b1;
      7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C, 7'h1D, 7'h1E, 7'h20: is_rw = 1'b1;
      default: is_rw = 1'b0;
    endcase
  endfunction

  function automatic logic is_ro(input logic [6:0] address);
    is_ro = (address == 7'h00) || (address == 7'h03) || ((address >= 7'h05) && (address <= 7'h08)) ||
            ((address >= 7'h21) && (address <= 7'h2B)) || ((address >= 7'h30) && (address <= 7'h38));
  endfunction

  function automatic logic [31:0] rw_mask(input logic [6:0] address);
    case (address)
      7'h02: rw_mask = 32'h0000_0001;
      7'h04: rw_mask = 32'h00FF_FFFF;
      7'h09: rw_mask = 32'hFFFF_FFFF;
      7'h10: rw_mask = 32'h0000_0FFF;
      7'h11: rw_mask = 32'h0000_0FFF;
      7'h12: rw_mask = 32'h0000_FFFF;
      7'h13: rw_mask = 32'h0000_FFFF;
      7'h14: rw_mask = 32'h0000_FFFF;
      7'h18: rw_mask = 32'h0000_00FF;
      7'h19: rw_mask = 32'h0000_FFFF;
      7'h1A: rw_mask = 32'h0000_FFFF;
      7'h1B: rw_mask = 32'hFFFF_FFFF;
      7'h1C: rw_mask = 32'h00FF_FFFF;
      7'h1D: rw_mask = 32'h0000_003F;
      7'h1E: rw_mask = 32'h0000_FFFF;
      7'h20: rw_mask = 32'h00FF_FFFF;
      default: rw_mask = 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] rw_reset(input logic [6:0] address);
    case (address)
      7'h12: rw_reset = 32'h4000;
      7'h14: rw_reset = 32'h4000;
      7'h18: rw_reset = 32'd1;
      7'h19: rw_reset = 32'd1;
      7'h1E: rw_reset = 32'h4000;
      default: rw_reset = 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] setting_port(input logic [6:0] address);
    case (address)
      7'h02: setting_port = {31'd0, soft_reset};
      7'h04: setting_port = {8'd0, strobe_target};
      7'h09: setting_port = u_registers.scratch;
      7'h10: setting_port = {20'd0, offset_i};
      7'h11: setting_port = {20'd0, offset_q};
      7'h12: setting_port = {16'd0, coef_a};
      7'h13: setting_port = {16'd0, coef_b};
      7'h14: setting_port = {16'd0, coef_c};
      7'h18: setting_port = {24'd0, period_m};
      7'h19: setting_port = {16'd0, period_n};
      7'h1A: setting_port = {16'd0, phase_step};
      7'h1B: setting_port = time_step;
      7'h1C: setting_port = {8'd0, bin_scale};
      7'h1D: setting_port = {26'd0, bin_shift};
      7'h1E: setting_port = {16'd0, slip_limit};
      7'h20: setting_port = {8'd0, moment_window};
      default: setting_port = 32'd0;
    endcase
  endfunction

  // value of a read-only register from the status inputs, counters excepted
  function automatic logic [31:0] status_value(input logic [6:0] address);
    case (address)
      7'h00: status_value = ID_VALUE;
      7'h03: status_value = {24'd0, u_registers.fifo_overflow, u_registers.saturated, u_registers.slip,
                             u_registers.refused, store_done, store_state};
      7'h05: status_value = {8'd0, accepted_count};
      7'h06: status_value = {8'd0, u_registers.discard_count};
      7'h07: status_value = {16'd0, u_registers.drop_count};
      7'h08: status_value = {16'd0, u_registers.slip_count};
      7'h21: status_value = {8'd0, moment_count};
      7'h22: status_value = sum_i[31:0];
      7'h23: status_value = {16'd0, sum_i[47:32]};
      7'h24: status_value = sum_q[31:0];
      7'h25: status_value = {16'd0, sum_q[47:32]};
      7'h26: status_value = sum_ii[31:0];
      7'h27: status_value = {16'd0, sum_ii[47:32]};
      7'h28: status_value = sum_qq[31:0];
      7'h29: status_value = {16'd0, sum_qq[47:32]};
      7'h2A: status_value = sum_iq[31:0];
      7'h2B: status_value = {16'd0, sum_iq[47:32]};
      7'h30: status_value = {16'd0, mbist_bank_fail, 6'd0, mbist_result_pass, mbist_result_valid};
      7'h31: status_value = {23'd0, mbist_fail_addr[8:0]};
      7'h32: status_value = {23'd0, mbist_fail_addr[17:9]};
      7'h33: status_value = {23'd0, mbist_fail_addr[26:18]};
      7'h34: status_value = {23'd0, mbist_fail_addr[35:27]};
      7'h35: status_value = {23'd0, mbist_fail_addr[44:36]};
      7'h36: status_value = {23'd0, mbist_fail_addr[53:45]};
      7'h37: status_value = {23'd0, mbist_fail_addr[62:54]};
      7'h38: status_value = {23'd0, mbist_fail_addr[71:63]};
      default: status_value = 32'd0;
    endcase
  endfunction

  // distinct value per register, so that aliasing shows
  function automatic logic [31:0] pattern(input logic [6:0] address, input int seed);
    pattern = {address, 1'b1, address ^ 7'h55, 1'b0, 8'(seed), 8'(seed * 37 + 11)};
  endfunction

  task automatic check_rw_registers(input string name, input int seed, input logic expect_reset);
    logic [31:0] value;
    logic [31:0] expected;
    for (int address = 0; address < 128; address++) begin
      if (is_rw(7'(address))) begin
        spi_read(7'(address), value);
        expected = expect_reset ? rw_reset(7'(address)) : (pattern(7'(address), seed) & rw_mask(7'(address)));
        check(name, value, expected);
      end
    end
  endtask

  task automatic write_rw_registers(input int seed);
    for (int address = 0; address < 128; address++) begin
      if (is_rw(7'(address))) begin
        spi_write(7'(address), pattern(7'(address), seed));
      end
    end
  endtask

  task automatic set_status_inputs();
    store_state = 3'd5;
    store_done = 1'b1;
    accepted_count = 24'hA1B2C3;
    moment_count = 24'h13579B;
    sum_i = 48'h1111_2222_3333;
    sum_q = 48'h4444_5555_6666;
    sum_ii = 48'h7777_8888_9999;
    sum_qq = 48'hAAAA_BBBB_CCCC;
    sum_iq = 48'hDDDD_EEEE_FFFF;
    mbist_result_valid = 1'b1;
    mbist_result_pass = 1'b0;
    mbist_bank_fail = 8'hA5;
    mbist_fail_addr = {9'h101, 9'h0F2, 9'h0E3, 9'h0D4, 9'h0C5, 9'h1B6, 9'h1A7, 9'h198};
  endtask

  typedef enum {
    EVENT_REFUSED,
    EVENT_SATURATED,
    EVENT_DISCARD,
    EVENT_DROP,
    EVENT_SLIP,
    EVENT_ARM_ACCEPT
  } event_kind_t;

  task automatic set_event(input event_kind_t kind, input logic level);
    case (kind)
      EVENT_REFUSED: refused_pulse = level;
      EVENT_SATURATED: saturated_pulse = level;
      EVENT_DISCARD: discard_pulse = level;
      EVENT_DROP: drop_pulse = level;
      EVENT_SLIP: slip_pulse = level;
      default: arm_accept = level;
    endcase
  endtask

  task automatic pulse(input event_kind_t kind, input int count);
    repeat (count) begin
      @(posedge clk);
      #1;
      set_event(kind, 1'b1);
      @(posedge clk);
      #1;
      set_event(kind, 1'b0);
    end
  endtask

  // tests
  logic [31:0] value;
  int writes_before;
  int core_writes_before;
  logic [63:0] frame_bits;
  int pulses_before;
  int coincident;
  int merged_runs;
  int split_runs;
  int latest_answer;
  realtime longest_ack;
  logic [31:0] setting_before;
  logic [31:0] setting_written;

  initial begin
    void'($value$plusargs("break=%s", break_name));
    $timeformat(-9, 3, " ns", 0);

    // power-on reset and the first frame after it
    // the reset edges come after time zero, so that every flop sees them
    #(1.0);
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    #(100.0);
    rst_n = 1'b1;
    #(CS_GAP);
    spi_read(ADDR_ID, value);
    check("first_frame_after_reset", value, ID_VALUE);

    // reset values
    for (int address = 0; address < 128; address++) begin
      spi_read(7'(address), value);
      if (is_rw(7'(address))) begin
        check("reset_value", value, rw_reset(7'(address)));
      end else begin
        check("reset_value", value, (address == 0) ? ID_VALUE : 32'd0);
      end
    end
    check("frame_enable_set", {31'd0, frame_enable}, 32'd1);

    // every read-write register, all ones, all zeros and a distinct pattern
    for (int address = 0; address < 128; address++) begin
      if (is_rw(7'(address))) begin
        spi_write(7'(address), 32'hFFFF_FFFF);
        spi_read(7'(address), value);
        check("rw_ones", value, rw_mask(7'(address)));
        check("setting_port", setting_port(7'(address)), rw_mask(7'(address)));
        spi_write(7'(address), 32'd0);
        spi_read(7'(address), value);
        check("rw_zeros", value, 32'd0);
        check("setting_port", setting_port(7'(address)), 32'd0);
      end
    end
    write_rw_registers(1);
    check_rw_registers("rw_pattern", 1, 1'b0);
    for (int address = 0; address < 128; address++) begin
      if (is_rw(7'(address))) begin
        check("setting_port", setting_port(7'(address)), pattern(7'(address), 1) & rw_mask(7'(address)));
      end
    end
    check("spi_writes_issued", spi_writes, core_writes);

    // read-only registers follow their inputs and ignore writes
    set_status_inputs();
    for (int address = 0; address < 128; address++) begin
      if (is_ro(7'(address))) begin
        spi_read(7'(address), value);
        check("ro_value", value, status_value(7'(address)));
      end
    end
    pulses_before = arm_pulses + readout_pulses + mbist_pulses + snapshot_pulses;
    for (int address = 0; address < 128; address++) begin
      if (is_ro(7'(address))) begin
        spi_write(7'(address), 32'hFFFF_FFFF);
      end
    end
    for (int address = 0; address < 128; address++) begin
      if (is_ro(7'(address))) begin
        spi_read(7'(address), value);
        check("ro_write_ignored", value, status_value(7'(address)));
      end
    end
    check_rw_registers("ro_write_ignored", 1, 1'b0);
    check("ro_write_no_command", arm_pulses + readout_pulses + mbist_pulses + snapshot_pulses, pulses_before);

    // unmapped addresses read zero and ignore writes
    for (int address = 0; address < 128; address++) begin
      if (!is_rw(7'(address)) && !is_ro(7'(address)) && (address != 1)) begin
        spi_read(7'(address), value);
        check("unmapped_read_zero", value, 32'd0);
        spi_write(7'(address), 32'hFFFF_FFFF);
      end
    end
    check_rw_registers("unmapped_write_ignored", 1, 1'b0);
    check("unmapped_write_no_command", arm_pulses + readout_pulses + mbist_pulses + snapshot_pulses, pulses_before);
    spi_read(ADDR_COMMAND, value);
    check("command_reads_zero", value, 32'd0);

    // command pulses, one core cycle each
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      pulses_before = arm_pulses + readout_pulses + mbist_pulses + snapshot_pulses;
      spi_write(ADDR_COMMAND, 32'd1 << bit_index);
      core_cycles(10);
      check("command_pulse", arm_pulses + readout_pulses + mbist_pulses + snapshot_pulses, pulses_before + 1);
      check("command_pulse_target", (bit_index == 0) ? arm_pulses : (bit_index == 1) ? readout_pulses :
                                    (bit_index == 2) ? mbist_pulses : snapshot_pulses, 1);
    end
    spi_write(ADDR_COMMAND, 32'h1F);
    core_cycles(10);
    check("command_all", {arm_pulses[7:0], readout_pulses[7:0], mbist_pulses[7:0], snapshot_pulses[7:0]},
          32'h0202_0202);
    spi_write(ADDR_COMMAND, 32'hFFFF_FFE0);
    core_cycles(10);
    check("command_other_bits", {arm_pulses[7:0], readout_pulses[7:0], mbist_pulses[7:0], snapshot_pulses[7:0]},
          32'h0202_0202);

    // arm pin edge detection
    arm_pulses = 0;
    arm_pin = 1'b1;
    #(1000.0);
    check("arm_pin_edge", arm_pulses, 1);
    arm_pin = 1'b0;
    #(200.0);
    check("arm_pin_fall", arm_pulses, 1);
    arm_pin = 1'b1;
    #(200.0);
    arm_pin = 1'b0;
    #(200.0);
    check("arm_pin_second_edge", arm_pulses, 2);

    // arm pin and COMMAND.ARM in one cycle count once
    merged_runs = 0;
    split_runs = 0;
    for (int step = 0; step < 24; step++) begin
      arm_pulses = 0;
      coincident = 0;
      fork
        spi_write(ADDR_COMMAND, 32'd1);
        begin
          wait_edge(39);
          #(step * CORE_HALF);
          arm_pin = 1'b1;
        end
        begin
          wait_edge(39);
          repeat (40) begin
            @(posedge clk);
            if (u_registers.arm_rise && u_registers.command_write && wr_data[0]) begin
              coincident = 1;
            end
          end
        end
      join
      arm_pin = 1'b0;
      core_cycles(10);
      if (coincident != 0) begin
        merged_runs = merged_runs + 1;
      end else begin
        split_runs = split_runs + 1;
      end
      check("arm_merge", arm_pulses, (coincident != 0) ? 1 : 2);
    end
    check("arm_merge_covered", {16'(merged_runs != 0), 16'(split_runs != 0)}, 32'h0001_0001);

    // sticky status bits
    spi_write(ADDR_COMMAND, 32'h10);
    spi_read(ADDR_STATUS, value);
    check("status_clear", value, 32'h0000_000D);
    pulse(EVENT_REFUSED, 1);
    spi_read(ADDR_STATUS, value);
    check("status_refused", value, 32'h0000_001D);
    pulse(EVENT_SLIP, 1);
    spi_read(ADDR_STATUS, value);
    check("status_slip_outside_acquire", value, 32'h0000_001D);
    store_state = 3'd2;
    store_done = 1'b0;
    spi_read(ADDR_STATUS, value);
    check("status_state", value, 32'h0000_0012);
    pulse(EVENT_SLIP, 1);
    spi_read(ADDR_STATUS, value);
    check("status_slip", value, 32'h0000_0032);
    pulse(EVENT_SATURATED, 1);
    spi_read(ADDR_STATUS, value);
    check("status_saturated", value, 32'h0000_0072);
    pulse(EVENT_DROP, 1);
    spi_read(ADDR_STATUS, value);
    check("status_overflow", value, 32'h0000_00F2);
    spi_write(ADDR_COMMAND, 32'h10);
    spi_read(ADDR_STATUS, value);
    check("status_clear", value, 32'h0000_0002);

    // counters
    pulse(EVENT_DISCARD, 5);
    pulse(EVENT_DROP, 3);
    pulse(EVENT_SLIP, 4);
    spi_read(ADDR_STROBE_DISCARDED, value);
    check("discard_count", value, 32'd5);
    spi_read(ADDR_FIFO_DROPPED, value);
    check("drop_count", value, 32'd3);
    spi_read(ADDR_SLIP_COUNT, value);
    check("slip_count", value, 32'd4);
    pulse(EVENT_ARM_ACCEPT, 1);
    spi_read(ADDR_SLIP_COUNT, value);
    check("slip_count_arm_clear", value, 32'd0);
    spi_read(ADDR_STROBE_DISCARDED, value);
    check("arm_keeps_discard", value, 32'd5);
    spi_write(ADDR_COMMAND, 32'h10);
    spi_read(ADDR_STROBE_DISCARDED, value);
    check("counter_clear", value, 32'd0);
    spi_read(ADDR_FIFO_DROPPED, value);
    check("counter_clear", value, 32'd0);

    // saturation, counters preset close to full
    @(posedge clk);
    #1;
    force u_registers.discard_count = 24'hFF_FFFD;
    force u_registers.drop_count = 16'hFFFD;
    force u_registers.slip_count = 16'hFFFD;
    @(posedge clk);
    #1;
    release u_registers.discard_count;
    release u_registers.drop_count;
    release u_registers.slip_count;
    pulse(EVENT_DISCARD, 4);
    pulse(EVENT_DROP, 4);
    pulse(EVENT_SLIP, 4);
    spi_read(ADDR_STROBE_DISCARDED, value);
    check("counter_saturate", value, 32'h00FF_FFFF);
    spi_read(ADDR_FIFO_DROPPED, value);
    check("counter_saturate", value, 32'h0000_FFFF);
    spi_read(ADDR_SLIP_COUNT, value);
    check("counter_saturate", value, 32'h0000_FFFF);

    // an event in the cycle of the clear is kept
    fork
      spi_write(ADDR_COMMAND, 32'h10);
      begin
        @(posedge u_registers.clear_status);
        #1;
        slip_pulse = 1'b1;
        @(posedge clk);
        #1;
        slip_pulse = 1'b0;
      end
    join
    spi_read(ADDR_SLIP_COUNT, value);
    check("clear_keeps_event", value, 32'd1);
    spi_read(ADDR_STATUS, value);
    check("clear_keeps_event", value & 32'h20, 32'h20);

    // soft reset bit
    spi_write(ADDR_CONTROL, 32'd1);
    core_cycles(2);
    check("soft_reset_output", {31'd0, soft_reset}, 32'd1);
    spi_write(ADDR_CONTROL, 32'd0);
    core_cycles(2);
    check("soft_reset_output", {31'd0, soft_reset}, 32'd0);

    // read handshake at 20 MHz, swept over the core clock phase
    // the answer must be synchronized by edge 11, five sck periods ahead of its use at edge 16
    latest_answer = 0;
    longest_ack = 0.0;
    for (int step = 0; step < 32; step++) begin
      #(0.37);
      spi_write(ADDR_SCRATCH, 32'h0F0F_0000 + step);
      spi_read(ADDR_SCRATCH, value);
      check("handshake_data", value, 32'h0F0F_0000 + step);
      check("handshake_margin", {31'd0, answered_seen && (answered_edge <= 11)}, 32'd1);
      check("ack_latency", {31'd0, (ack_time - request_time) < (4.0 * 2.0 * CORE_HALF)}, 32'd1);
      if (answered_edge > latest_answer) begin
        latest_answer = answered_edge;
      end
      if ((ack_time - request_time) > longest_ack) begin
        longest_ack = ack_time - request_time;
      end
    end
    $display("read handshake: acknowledge after %0.1f ns at most, answer synchronized by sck edge %0d", longest_ack,
             latest_answer);
    check("miso_on_rising_edge", miso_misplaced, 0);

    // miso is zero outside the data bits
    spi_write(ADDR_SCRATCH, 32'hFFFF_FFFF);
    spi_frame(56, {1'b1, ADDR_SCRATCH, 56'd0}, 0);
    check("miso_before_data", {16'd0, sampled[63:48]}, 32'd0);
    check("miso_data", sampled[47:16], 32'hFFFF_FFFF);
    check("miso_after_data", {24'd0, sampled[15:8]}, 32'd0);
    spi_frame(40, {1'b0, ADDR_SCRATCH, 32'hFFFF_FFFF, 24'd0}, 0);
    check("miso_write_frame", {31'd0, |sampled[63:24]}, 32'd0);

    // a core that does not answer in time reads zero
    spi_write(ADDR_SCRATCH, 32'h1234_5678);
    @(negedge clk);
    clk_run = 1'b0;
    spi_read(ADDR_SCRATCH, value);
    check("unanswered_reads_zero", value, 32'd0);
    clk_run = 1'b1;
    #(100.0);
    spi_read(ADDR_SCRATCH, value);
    check("answer_after_restart", value, 32'h1234_5678);

    // frames cut short issue nothing
    spi_write(ADDR_SCRATCH, 32'hAAAA_0001);
    writes_before = spi_writes;
    spi_frame(8, {1'b0, ADDR_SCRATCH, 32'h5555_0008, 24'd0}, 0);
    spi_frame(20, {1'b0, ADDR_SCRATCH, 32'h5555_0014, 24'd0}, 0);
    spi_frame(39, {1'b0, ADDR_SCRATCH, 32'h5555_0027, 24'd0}, 0);
    spi_frame(1, {1'b0, ADDR_SCRATCH, 32'h5555_0001, 24'd0}, 0);
    check("cut_write_nothing", spi_writes, writes_before);
    spi_read(ADDR_SCRATCH, value);
    check("cut_write_nothing", value, 32'hAAAA_0001);

    // A write crosses by its toggle, so each setting port keeps its old value for two core clock edges after
    // edge 40 and has the new one by the fifth. Taking the held address and data earlier would sample them
    // before the synchronizer has made them safe in the core domain.
    for (int address = 0; address < 128; address++) begin
      if (is_rw(7'(address)) && 7'(address) != ADDR_CONTROL) begin
        setting_before = setting_port(7'(address));
        setting_written = ~setting_before & rw_mask(7'(address));
        fork
          spi_write(7'(address), setting_written);
          begin
            wait_edge(40);
            core_cycles(2);
            check("write_held_until_crossed", setting_port(7'(address)), setting_before);
            core_cycles(3);
            check("write_taken_by_fifth_edge", setting_port(7'(address)), setting_written);
          end
        join
      end
    end

    // further edges after the 40th are ignored
    writes_before = spi_writes;
    spi_frame(48, {1'b0, ADDR_SCRATCH, 32'hC0DE_0030, 8'hFF, 16'd0}, 0);
    check("long_write_once", spi_writes, writes_before + 1);
    spi_read(ADDR_SCRATCH, value);
    check("long_write_value", value, 32'hC0DE_0030);

    // cut read frames, then a full read
    spi_frame(12, {1'b1, ADDR_ID, 56'd0}, 0);
    spi_frame(30, {1'b1, ADDR_STATUS, 56'd0}, 0);
    spi_read(ADDR_SCRATCH, value);
    check("read_after_cut", value, 32'hC0DE_0030);
    check("cut_read_nothing_written", spi_writes, writes_before + 1);

    // spi_cs_n high in the middle of a frame starts a new frame
    writes_before = spi_writes;
    fork
      spi_frame(48, {1'b0, ADDR_SCRATCH, 32'hBAD0_0001, 8'd0, 1'b0, ADDR_SCRATCH, 8'h00}, 0);
      begin
        wait_edge(20);
        #(SCK_HALF + 5.0);
        spi_cs_n = 1'b1;
        #(10.0);
        spi_cs_n = 1'b0;
      end
    join
    check("cs_high_mid_frame", spi_writes, writes_before);
    spi_read(ADDR_SCRATCH, value);
    check("cs_high_mid_frame", value, 32'hC0DE_0030);
    fork
      spi_frame(48, {1'b1, ADDR_SCRATCH, 56'd0}, 0);
      begin
        wait_edge(17);
        #(1.0);
        check("miso_mid_read", {31'd0, spi_miso}, 32'd1);
        #(SCK_HALF);
        spi_cs_n = 1'b1;
        #(1.0);
        check("miso_cs_high", {31'd0, spi_miso}, 32'd0);
        #(10.0);
        spi_cs_n = 1'b0;
      end
    join
    spi_write(ADDR_SCRATCH, 32'h600D_0002);
    spi_read(ADDR_SCRATCH, value);
    check("frame_after_cs_cut", value, 32'h600D_0002);

    // rst_n released inside a frame: the rest of the frame is ignored
    // the bits after the release edge form a complete write of SCRATCH
    for (int release_edge = 1; release_edge <= 24; release_edge = release_edge + ((release_edge < 8) ? 1 : 8)) begin
      write_rw_registers(2);
      rst_n = 1'b0;
      #(50.0);
      writes_before = spi_writes;
      core_writes_before = core_writes;
      frame_bits = ({1'b1, 7'h7F, 56'd0} & ~({64{1'b1}} >> release_edge)) |
                   ({1'b0, ADDR_SCRATCH, 32'hDEAD_BEEF, 24'd0} >> release_edge);
      spi_frame(48, frame_bits, release_edge);
      check("reset_frame_no_write", spi_writes, writes_before);
      check("reset_frame_no_write", core_writes, core_writes_before);
      check("reset_frame_miso", {31'd0, |sampled[63:16]}, 32'd0);
      spi_read(ADDR_ID, value);
      check("first_frame_after_reset", value, ID_VALUE);
      check_rw_registers("reset_frame_registers", 0, 1'b1);
    end

    // reset pulse inside a write frame, released before the frame ends
    write_rw_registers(3);
    writes_before = spi_writes;
    fork
      spi_frame(40, {1'b0, ADDR_SCRATCH, 32'hFEED_0040, 24'd0}, 0);
      begin
        wait_edge(30);
        #(5.0);
        rst_n = 1'b0;
        #(40.0);
        rst_n = 1'b1;
      end
    join
    check("reset_in_write_frame", spi_writes, writes_before);
    spi_write(ADDR_SCRATCH, 32'h0000_F1F1);
    spi_read(ADDR_SCRATCH, value);
    check("first_write_after_reset", value, 32'h0000_F1F1);

    // first frame after a reset released with spi_cs_n high
    apply_reset();
    spi_write(ADDR_SCRATCH, 32'h0000_A5A5);
    spi_read(ADDR_SCRATCH, value);
    check("first_write_after_reset", value, 32'h0000_A5A5);
    apply_reset();
    spi_read(ADDR_ID, value);
    check("first_frame_after_reset", value, ID_VALUE);

    // test mode holds frames enabled
    rst_n = 1'b0;
    test_mode = 1'b1;
    #(20.0);
    check("test_mode_frame_enable", {31'd0, frame_enable}, 32'd1);
    test_mode = 1'b0;
    #(1.0);
    check("test_mode_frame_enable", {31'd0, frame_enable}, 32'd0);
    rst_n = 1'b1;
    #(CS_GAP);
    spi_read(ADDR_ID, value);
    check("first_frame_after_reset", value, ID_VALUE);

    // the shadow load followed every arm request, taken and refused
    store_state = 3'd0;
    spi_write(ADDR_CONTROL, 32'd0);
    spi_write(ADDR_COMMAND, 32'h1);
    store_state = 3'd1;
    spi_write(ADDR_COMMAND, 32'h1);
    repeat (4) @(posedge clk);
    check("shadow_load_decision", shadow_mismatches, 0);
    check("shadow_load_seen", {16'(shadow_loads != 0), 16'(shadow_refusals != 0)}, 32'h0001_0001);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(20_000_000.0);
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
