module tbc_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arm,
  output logic        done,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        strobe_clk,
  input  logic        strobe_valid,
  input  logic [13:0] strobe_sample,
  input  logic [11:0] strobe_i,
  input  logic [11:0] strobe_q,
  output logic        rd_clk,
  output logic        rd_valid,
  output logic [7:0]  rd_data
);

  localparam int CORDIC_ITERATIONS = 12;

  // scan group cut, chosen from the synthesized flop counts
  localparam int CORDIC_HEAD_STAGES = 4;
  localparam int CORDIC_SAMPLE_HEAD_STAGES = 5;
  localparam int UNWRAP_HEAD_STAGES = 3;
  localparam int UNWRAP_TAIL_STAGES = 3;

  // clocks
  logic clk_g0;
  logic clk_g1;
  logic clk_g2;
  logic clk_g3;
  logic clk_strobe;
  logic clk_spi;
  logic clk_port;
  logic rd_phase;
  logic rd_clk_divider;

  // resets
  logic core_rst_n;
  logic acq_rst_n_in;
  logic acq_rst_n;
  logic strobe_rst_n;

  // register settings and commands
  logic        soft_reset;
  logic        shadow_load;
  logic        arm_req;
  logic        readout_req;
  logic        mbist_req;
  logic        snapshot;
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

  // spi crossing
  logic        frame_cs_n;
  logic        frame_enable;
  logic        spi_wr_toggle;
  logic [6:0]  spi_wr_addr;
  logic [31:0] spi_wr_data;
  logic        spi_rd_toggle;
  logic [6:0]  spi_rd_addr;
  logic        spi_rd_ack_toggle;
  logic [31:0] spi_rd_data;

  // front pipeline
  logic        fifo_valid;
  logic [13:0] fifo_sample;
  logic [11:0] fifo_i;
  logic [11:0] fifo_q;
  logic        drop_pulse;
  logic        iq_valid;
  logic        iq_first;
  logic [13:0] iq_sample;
  logic [17:0] iq_x;
  logic [17:0] iq_y;
  logic        cordic_valid;
  logic        cordic_first;
  logic [13:0] cordic_sample;
  logic [15:0] cordic_phase;
  logic        unwrap_valid;
  logic [11:0] unwrap_bin;
  logic [13:0] unwrap_sample;
  logic        slip_pulse;

  // moments
  logic [23:0] moment_count;
  logic [47:0] sum_i;
  logic [47:0] sum_q;
  logic [47:0] sum_ii;
  logic [47:0] sum_qq;
  logic [47:0] sum_iq;

  // store
  logic        arm_accept;
  logic [2:0]  store_state;
  logic        store_done;
  logic        refused_pulse;
  logic        saturated_pulse;
  logic        discard_pulse;
  logic [23:0] accepted_count;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready;

  // mbist
  logic            bist_start;
  logic            bist_busy;
  logic            bist_done;
  logic            bist_en;
  logic            bist_men;
  logic            bist_wen;
  logic            bist_ren;
  logic [8:0]      bist_addr;
  logic [63:0]     bist_din;
  logic [8*64-1:0] bank_dout;
  logic            mbist_result_valid;
  logic            mbist_result_pass;
  logic [7:0]      mbist_bank_fail;
  logic [8*9-1:0]  mbist_fail_addr;

  // readout port
  logic [7:0] rd_data_port;

  // the flow connects the end of scan chain k here
  (* keep *) logic [7:0] scan_out;

  assign scan_out = 8'd0;

  // clocks and test muxes
  tbc_clocking u_clocking (
    .clk_root       (clk),
    .strobe_clk_root(strobe_clk),
    .spi_sck_root   (spi_sck),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_n          (core_rst_n),
    .clk_g0         (clk_g0),
    .clk_g1         (clk_g1),
    .clk_g2         (clk_g2),
    .clk_g3         (clk_g3),
    .clk_strobe     (clk_strobe),
    .clk_spi        (clk_spi),
    .clk_port       (clk_port),
    .rd_clk         (rd_clk_divider),
    .rd_phase       (rd_phase)
  );

  // resets
  // test mode takes the acquisition reset from rst_n alone, because soft_reset is a scan flop
  assign acq_rst_n_in = rst_n & (test_mode | ~soft_reset);

  tbc_reset_sync u_reset_core (
    .clk       (clk_g3),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_n)
  );

  tbc_reset_sync u_reset_acq (
    .clk       (clk_g3),
    .rst_n     (acq_rst_n_in),
    .test_mode (test_mode),
    .rst_sync_n(acq_rst_n)
  );

  tbc_reset_sync u_reset_strobe (
    .clk       (clk_strobe),
    .rst_n     (acq_rst_n_in),
    .test_mode (test_mode),
    .rst_sync_n(strobe_rst_n)
  );

  // spi and registers
  // test mode takes the spi frame reset from rst_n alone, so that the frame flops shift with spi_cs_n at any level
  assign frame_cs_n = spi_cs_n & ~test_mode;

  tbc_spi_slave u_spi (
    .sck          (clk_spi),
    .cs_n         (frame_cs_n),
    .mosi         (spi_mosi),
    .rst_n        (rst_n),
    .frame_enable (frame_enable),
    .miso         (spi_miso),
    .wr_toggle    (spi_wr_toggle),
    .wr_addr      (spi_wr_addr),
    .wr_data      (spi_wr_data),
    .rd_toggle    (spi_rd_toggle),
    .rd_addr      (spi_rd_addr),
    .rd_ack_toggle(spi_rd_ack_toggle),
    .rd_data      (spi_rd_data)
  );

  tbc_registers u_registers (
    .clk               (clk_g2),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .spi_cs_n          (spi_cs_n),
    .frame_enable      (frame_enable),
    .wr_toggle         (spi_wr_toggle),
    .wr_addr           (spi_wr_addr),
    .wr_data           (spi_wr_data),
    .rd_toggle         (spi_rd_toggle),
    .rd_addr           (spi_rd_addr),
    .rd_ack_toggle     (spi_rd_ack_toggle),
    .rd_data           (spi_rd_data),
    .arm_pin           (arm),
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

  // front pipeline
  tbc_input_fifo u_fifo (
    .wr_clk       (clk_strobe),
    .wr_rst_n     (strobe_rst_n),
    .strobe_valid (strobe_valid),
    .strobe_sample(strobe_sample),
    .strobe_i     (strobe_i),
    .strobe_q     (strobe_q),
    .rd_clk       (clk_g3),
    .rd_rst_n     (acq_rst_n),
    .out_valid    (fifo_valid),
    .out_sample   (fifo_sample),
    .out_i        (fifo_i),
    .out_q        (fifo_q),
    .drop_pulse   (drop_pulse)
  );

  tbc_iq_correct u_iq_correct (
    .clk          (clk_g3),
    .rst_n        (acq_rst_n),
    .settings_load(shadow_load),
    .offset_i     (offset_i),
    .offset_q     (offset_q),
    .coef_a       (coef_a),
    .coef_b       (coef_b),
    .coef_c       (coef_c),
    .in_valid     (fifo_valid),
    .in_sample    (fifo_sample),
    .in_i         (fifo_i),
    .in_q         (fifo_q),
    .out_valid    (iq_valid),
    .out_first    (iq_first),
    .out_sample   (iq_sample),
    .out_x        (iq_x),
    .out_y        (iq_y)
  );

  tbc_moments u_moments (
    .clk     (clk_g1),
    .rst_n   (acq_rst_n),
    .in_valid(fifo_valid),
    .in_i    (fifo_i),
    .in_q    (fifo_q),
    .window  (moment_window),
    .snapshot(snapshot),
    .count   (moment_count),
    .sum_i   (sum_i),
    .sum_q   (sum_q),
    .sum_ii  (sum_ii),
    .sum_qq  (sum_qq),
    .sum_iq  (sum_iq)
  );

  tbc_cordic #(
    .ITERATIONS        (CORDIC_ITERATIONS),
    .HEAD_STAGES       (CORDIC_HEAD_STAGES),
    .SAMPLE_HEAD_STAGES(CORDIC_SAMPLE_HEAD_STAGES)
  ) u_cordic (
    .clk_head  (clk_g3),
    .clk       (clk_g2),
    .rst_n     (acq_rst_n),
    .in_valid  (iq_valid),
    .in_first  (iq_first),
    .in_sample (iq_sample),
    .in_x      (iq_x),
    .in_y      (iq_y),
    .out_valid (cordic_valid),
    .out_first (cordic_first),
    .out_sample(cordic_sample),
    .out_phase (cordic_phase)
  );

  tbc_unwrap #(
    .HEAD_STAGES(UNWRAP_HEAD_STAGES),
    .TAIL_STAGES(UNWRAP_TAIL_STAGES)
  ) u_unwrap (
    .clk_head     (clk_g2),
    .clk          (clk_g1),
    .clk_tail     (clk_g0),
    .rst_n        (acq_rst_n),
    .settings_load(shadow_load),
    .period_m     (period_m),
    .period_n     (period_n),
    .phase_step   (phase_step),
    .time_step    (time_step),
    .bin_scale    (bin_scale),
    .bin_shift    (bin_shift),
    .slip_limit   (slip_limit),
    .in_valid     (cordic_valid),
    .in_first     (cordic_first),
    .in_sample    (cordic_sample),
    .in_phase     (cordic_phase),
    .out_valid    (unwrap_valid),
    .out_bin      (unwrap_bin),
    .out_sample   (unwrap_sample),
    .slip_pulse   (slip_pulse)
  );

  // store, mbist and readout
  tbc_store u_store (
    .clk            (clk_g0),
    .rst_n          (core_rst_n),
    .in_valid       (unwrap_valid),
    .in_bin         (unwrap_bin),
    .in_sample      (unwrap_sample),
    .arm_req        (arm_req),
    .readout_req    (readout_req),
    .mbist_req      (mbist_req),
    .acq_abort      (soft_reset),
    .strobe_target  (strobe_target),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .arm_accept     (arm_accept),
    .state          (store_state),
    .done           (store_done),
    .refused_pulse  (refused_pulse),
    .saturated_pulse(saturated_pulse),
    .discard_pulse  (discard_pulse),
    .accepted_count (accepted_count),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bank_dout      (bank_dout)
  );

  tbc_mbist u_mbist (
    .clk         (clk_g0),
    .rst_n       (core_rst_n),
    .start       (bist_start),
    .bank_dout   (bank_dout),
    .busy        (bist_busy),
    .done_pulse  (bist_done),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .result_valid(mbist_result_valid),
    .result_pass (mbist_result_pass),
    .bank_fail   (mbist_bank_fail),
    .fail_addr   (mbist_fail_addr)
  );

  tbc_readout u_readout (
    .clk      (clk_g0),
    .rst_n    (core_rst_n),
    .port_clk (clk_port),
    .rd_phase (rd_phase),
    .rec_valid(rec_valid),
    .rec_data (rec_data),
    .rec_ready(rec_ready),
    .rd_valid (rd_valid),
    .rd_data  (rd_data_port)
  );

  assign done = store_done;

  // rd_clk passes the same cell as the data pins, so that clock and data leave the core matched
  tbc_test_mux u_mux_rd_clk (
    .a0    (rd_clk_divider),
    .a1    (1'b0),
    .select(test_mode),
    .y     (rd_clk)
  );

  // readout data pins carry the scan chain ends in test mode
  tbc_test_mux u_mux_rd_data0 (
    .a0    (rd_data_port[0]),
    .a1    (scan_out[0]),
    .select(test_mode),
    .y     (rd_data[0])
  );

  tbc_test_mux u_mux_rd_data1 (
    .a0    (rd_data_port[1]),
    .a1    (scan_out[1]),
    .select(test_mode),
    .y     (rd_data[1])
  );

  tbc_test_mux u_mux_rd_data2 (
    .a0    (rd_data_port[2]),
    .a1    (scan_out[2]),
    .select(test_mode),
    .y     (rd_data[2])
  );

  tbc_test_mux u_mux_rd_data3 (
    .a0    (rd_data_port[3]),
    .a1    (scan_out[3]),
    .select(test_mode),
    .y     (rd_data[3])
  );

  tbc_test_mux u_mux_rd_data4 (
    .a0    (rd_data_port[4]),
    .a1    (scan_out[4]),
    .select(test_mode),
    .y     (rd_data[4])
  );

  tbc_test_mux u_mux_rd_data5 (
    .a0    (rd_data_port[5]),
    .a1    (scan_out[5]),
    .select(test_mode),
    .y     (rd_data[5])
  );

  tbc_test_mux u_mux_rd_data6 (
    .a0    (rd_data_port[6]),
    .a1    (scan_out[6]),
    .select(test_mode),
    .y     (rd_data[6])
  );

  tbc_test_mux u_mux_rd_data7 (
    .a0    (rd_data_port[7]),
    .a1    (scan_out[7]),
    .select(test_mode),
    .y     (rd_data[7])
  );

endmodule
