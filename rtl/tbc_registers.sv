module tbc_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // spi slave
  input  logic        spi_cs_n,
  output logic        frame_enable,
  input  logic        wr_toggle,
  input  logic [6:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_toggle,
  input  logic [6:0]  rd_addr,
  output logic        rd_ack_toggle,
  output logic [31:0] rd_data,

  // commands
  input  logic        arm_pin,
  output logic        arm_req,
  output logic        readout_req,
  output logic        mbist_req,
  output logic        snapshot,
  output logic        soft_reset,
  output logic        shadow_load,

  // settings
  output logic [23:0] strobe_target,
  output logic [11:0] offset_i,
  output logic [11:0] offset_q,
  output logic [15:0] coef_a,
  output logic [15:0] coef_b,
  output logic [15:0] coef_c,
  output logic [7:0]  period_m,
  output logic [15:0] period_n,
  output logic [15:0] phase_step,
  output logic [31:0] time_step,
  output logic [23:0] bin_scale,
  output logic [5:0]  bin_shift,
  output logic [15:0] slip_limit,
  output logic [23:0] moment_window,

  // status
  input  logic [2:0]  store_state,
  input  logic        store_done,
  input  logic        arm_accept,
  input  logic        refused_pulse,
  input  logic        saturated_pulse,
  input  logic        discard_pulse,
  input  logic        drop_pulse,
  input  logic        slip_pulse,
  input  logic [23:0] accepted_count,
  input  logic [23:0] moment_count,
  input  logic [47:0] sum_i,
  input  logic [47:0] sum_q,
  input  logic [47:0] sum_ii,
  input  logic [47:0] sum_qq,
  input  logic [47:0] sum_iq,
  input  logic        mbist_result_valid,
  input  logic        mbist_result_pass,
  input  logic [7:0]  mbist_bank_fail,
  input  logic [71:0] mbist_fail_addr
);

  localparam logic [31:0] ID_VALUE = 32'h5442_4301;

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
  localparam logic [6:0] ADDR_SUM_I_HI = 7'h23;
  localparam logic [6:0] ADDR_SUM_Q_LO = 7'h24;
  localparam logic [6:0] ADDR_SUM_Q_HI = 7'h25;
  localparam logic [6:0] ADDR_SUM_II_LO = 7'h26;
  localparam logic [6:0] ADDR_SUM_II_HI = 7'h27;
  localparam logic [6:0] ADDR_SUM_QQ_LO = 7'h28;
  localparam logic [6:0] ADDR_SUM_QQ_HI = 7'h29;
  localparam logic [6:0] ADDR_SUM_IQ_LO = 7'h2A;
  localparam logic [6:0] ADDR_SUM_IQ_HI = 7'h2B;
  localparam logic [6:0] ADDR_MBIST_RESULT = 7'h30;
  localparam logic [6:0] ADDR_MBIST_FAIL_ADDR0 = 7'h31;
  localparam logic [6:0] ADDR_MBIST_FAIL_ADDR1 = 7'h32;
  localparam logic [6:0] ADDR_MBIST_FAIL_ADDR2 = 7'h33;
  localparam logic [6:0] ADDR_MBIST_FAIL_ADDR3 = 7'h34;
  localparam logic [6:0] ADDR_MBIST_FAIL_ADDR4 = 7'h35;
  localparam logic [6:0] ADDR_MBIST_FAIL_ADDR5 = 7'h36;
  localparam logic [6:0] ADDR_MBIST_FAIL_ADDR6 = 7'h37;
  localparam logic [6:0] ADDR_MBIST_FAIL_ADDR7 = 7'h38;

  logic        cs_sync;
  logic        frame_seen;
  logic        wr_sync;
  logic        wr_seen;
  logic        write_pulse;
  logic        command_write;
  logic        rd_sync;
  logic        read_pulse;
  logic [31:0] read_value;
  logic        read_stage;
  logic [6:0]  read_address;
  logic        arm_sync;
  logic        arm_seen;
  logic        arm_rise;
  logic        clear_status;
  logic        refused;
  logic        slip;
  logic        slip_event;
  logic        saturated;
  logic        fifo_overflow;
  logic [23:0] discard_count;
  logic [15:0] drop_count;
  logic [15:0] slip_count;
  logic [31:0] scratch;

  // spi frame enable
  // frames stay blocked after reset until spi_cs_n has been seen high, so that a reset
  // released inside a frame cannot turn the rest of it into a write
  tbc_synchronizer #(
    .WIDTH(1)
  ) u_cs_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (spi_cs_n),
    .q    (cs_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen <= 1'b0;
    end else if (cs_sync) begin
      frame_seen <= 1'b1;
    end
  end

  // test mode keeps the frame reset on the pins alone
  assign frame_enable = frame_seen | test_mode;

  // write request
  tbc_synchronizer #(
    .WIDTH(1)
  ) u_wr_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (wr_toggle),
    .q    (wr_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_seen <= 1'b0;
    end else begin
      wr_seen <= wr_sync;
    end
  end

  assign write_pulse = wr_sync ^ wr_seen;
  assign command_write = write_pulse & (wr_addr == ADDR_COMMAND);

  // read request and answer
  tbc_synchronizer #(
    .WIDTH(1)
  ) u_rd_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (rd_toggle),
    .q    (rd_sync)
  );

  assign read_pulse = (rd_sync ^ rd_ack_toggle) & ~read_stage;

  // the held address is taken into the core first, so the read multiplexer
  // starts from a core register and not from the spi domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      read_address <= 7'd0;
    end else begin
      read_stage <= read_pulse;
      if (read_pulse) begin
        read_address <= rd_addr;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= 32'd0;
      rd_ack_toggle <= 1'b0;
    end else if (read_stage) begin
      rd_data <= read_value;
      rd_ack_toggle <= rd_sync;
    end
  end

  // arm pin
  // the synchronizer starts high, so an arm held high through reset is not an edge
  tbc_synchronizer #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_arm_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (arm_pin),
    .q    (arm_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_seen <= 1'b1;
    end else begin
      arm_seen <= arm_sync;
    end
  end

  assign arm_rise = arm_sync & ~arm_seen;

  // command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_req <= 1'b0;
      readout_req <= 1'b0;
      mbist_req <= 1'b0;
      snapshot <= 1'b0;
      clear_status <= 1'b0;
    end else begin
      arm_req <= arm_rise | (command_write & wr_data[0]);
      readout_req <= command_write & wr_data[1];
      mbist_req <= command_write & wr_data[2];
      snapshot <= command_write & wr_data[3];
      clear_status <= command_write & wr_data[4];
    end
  end

  // shadow load for the datapath
  // The store accepts an arm in idle without a soft reset, and this register
  // makes the same decision from the same signals, so it pulses with the
  // store's arm_accept. Taken from here, the load reaches the I/Q correction
  // and the unwrap from the registers' scan group instead of coming back
  // from the store's, the last one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_load <= 1'b0;
    end else begin
      shadow_load <= arm_req & (store_state == 3'd0) & ~soft_reset;
    end
  end

  // read-write registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
      strobe_target <= 24'd0;
      scratch <= 32'd0;
      offset_i <= 12'd0;
      offset_q <= 12'd0;
      coef_a <= 16'h4000;
      coef_b <= 16'd0;
      coef_c <= 16'h4000;
      period_m <= 8'd1;
      period_n <= 16'd1;
      phase_step <= 16'd0;
      time_step <= 32'd0;
      bin_scale <= 24'd0;
      bin_shift <= 6'd0;
      slip_limit <= 16'h4000;
      moment_window <= 24'd0;
    end else if (write_pulse) begin
      case (wr_addr)
        ADDR_CONTROL: soft_reset <= wr_data[0];
        ADDR_STROBE_TARGET: strobe_target <= wr_data[23:0];
        ADDR_SCRATCH: scratch <= wr_data;
        ADDR_OFFSET_I: offset_i <= wr_data[11:0];
        ADDR_OFFSET_Q: offset_q <= wr_data[11:0];
        ADDR_COEF_A: coef_a <= wr_data[15:0];
        ADDR_COEF_B: coef_b <= wr_data[15:0];
        ADDR_COEF_C: coef_c <= wr_data[15:0];
        ADDR_PERIOD_M: period_m <= wr_data[7:0];
        ADDR_PERIOD_N: period_n <= wr_data[15:0];
        ADDR_PHASE_STEP: phase_step <= wr_data[15:0];
        ADDR_TIME_STEP: time_step <= wr_data;
        ADDR_BIN_SCALE: bin_scale <= wr_data[23:0];
        ADDR_BIN_SHIFT: bin_shift <= wr_data[5:0];
        ADDR_SLIP_LIMIT: slip_limit <= wr_data[15:0];
        ADDR_MOMENT_WINDOW: moment_window <= wr_data[23:0];
        default: ;
      endcase
    end
  end

  // slips count only in acquire
  assign slip_event = slip_pulse & (store_state == 3'd2);

  // sticky status
  // an event in the cycle of a clear is kept, so that nothing after the host's clear is lost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
      slip <= 1'b0;
      saturated <= 1'b0;
      fifo_overflow <= 1'b0;
    end else if (clear_status) begin
      refused <= refused_pulse;
      slip <= slip_event;
      saturated <= saturated_pulse;
      fifo_overflow <= drop_pulse;
    end else begin
      refused <= refused | refused_pulse;
      slip <= slip | slip_event;
      saturated <= saturated | saturated_pulse;
      fifo_overflow <= fifo_overflow | drop_pulse;
    end
  end

  // saturating counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= 24'd0;
    end else if (clear_status) begin
      discard_count <= {23'd0, discard_pulse};
    end else if (discard_pulse & (discard_count != 24'hFF_FFFF)) begin
      discard_count <= discard_count + 24'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (clear_status) begin
      drop_count <= {15'd0, drop_pulse};
    end else if (drop_pulse & (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_count <= 16'd0;
    end else if (clear_status | arm_accept) begin
      slip_count <= {15'd0, slip_event};
    end else if (slip_event & (slip_count != 16'hFFFF)) begin
      slip_count <= slip_count + 16'd1;
    end
  end

  // read multiplexer
  always_comb begin
    case (read_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {31'd0, soft_reset};
      ADDR_STATUS: read_value = {24'd0, fifo_overflow, saturated, slip, refused, store_done, store_state};
      ADDR_STROBE_TARGET: read_value = {8'd0, strobe_target};
      ADDR_STROBE_ACCEPTED: read_value = {8'd0, accepted_count};
      ADDR_STROBE_DISCARDED: read_value = {8'd0, discard_count};
      ADDR_FIFO_DROPPED: read_value = {16'd0, drop_count};
      ADDR_SLIP_COUNT: read_value = {16'd0, slip_count};
      ADDR_SCRATCH: read_value = scratch;
      ADDR_OFFSET_I: read_value = {20'd0, offset_i};
      ADDR_OFFSET_Q: read_value = {20'd0, offset_q};
      ADDR_COEF_A: read_value = {16'd0, coef_a};
      ADDR_COEF_B: read_value = {16'd0, coef_b};
      ADDR_COEF_C: read_value = {16'd0, coef_c};
      ADDR_PERIOD_M: read_value = {24'd0, period_m};
      ADDR_PERIOD_N: read_value = {16'd0, period_n};
      ADDR_PHASE_STEP: read_value = {16'd0, phase_step};
      ADDR_TIME_STEP: read_value = time_step;
      ADDR_BIN_SCALE: read_value = {8'd0, bin_scale};
      ADDR_BIN_SHIFT: read_value = {26'd0, bin_shift};
      ADDR_SLIP_LIMIT: read_value = {16'd0, slip_limit};
      ADDR_MOMENT_WINDOW: read_value = {8'd0, moment_window};
      ADDR_MOMENT_COUNT: read_value = {8'd0, moment_count};
      ADDR_SUM_I_LO: read_value = sum_i[31:0];
      ADDR_SUM_I_HI: read_value = {16'd0, sum_i[47:32]};
      ADDR_SUM_Q_LO: read_value = sum_q[31:0];
      ADDR_SUM_Q_HI: read_value = {16'd0, sum_q[47:32]};
      ADDR_SUM_II_LO: read_value = sum_ii[31:0];
      ADDR_SUM_II_HI: read_value = {16'd0, sum_ii[47:32]};
      ADDR_SUM_QQ_LO: read_value = sum_qq[31:0];
      ADDR_SUM_QQ_HI: read_value = {16'd0, sum_qq[47:32]};
      ADDR_SUM_IQ_LO: read_value = sum_iq[31:0];
      ADDR_SUM_IQ_HI: read_value = {16'd0, sum_iq[47:32]};
      ADDR_MBIST_RESULT: read_value = {16'd0, mbist_bank_fail, 6'd0, mbist_result_pass, mbist_result_valid};
      ADDR_MBIST_FAIL_ADDR0: read_value = {23'd0, mbist_fail_addr[8:0]};
      ADDR_MBIST_FAIL_ADDR1: read_value = {23'd0, mbist_fail_addr[17:9]};
      ADDR_MBIST_FAIL_ADDR2: read_value = {23'd0, mbist_fail_addr[26:18]};
      ADDR_MBIST_FAIL_ADDR3: read_value = {23'd0, mbist_fail_addr[35:27]};
      ADDR_MBIST_FAIL_ADDR4: read_value = {23'd0, mbist_fail_addr[44:36]};
      ADDR_MBIST_FAIL_ADDR5: read_value = {23'd0, mbist_fail_addr[53:45]};
      ADDR_MBIST_FAIL_ADDR6: read_value = {23'd0, mbist_fail_addr[62:54]};
      ADDR_MBIST_FAIL_ADDR7: read_value = {23'd0, mbist_fail_addr[71:63]};
      default: read_value = 32'd0;
    endcase
  end

endmodule
