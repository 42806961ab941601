module prairie_tbc (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        arm,
  output wire        done,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        strobe_clk,
  input  wire        strobe_valid,
  input  wire [13:0] strobe_sample,
  input  wire [11:0] strobe_i,
  input  wire [11:0] strobe_q,
  output wire        rd_clk,
  output wire        rd_valid,
  output wire [7:0]  rd_data
);

  wire clk_p2c;
  wire rst_n_p2c;
  wire arm_p2c;
  wire done_c2p;
  wire test_mode_p2c;
  wire scan_en_p2c;
  wire spi_sck_p2c;
  wire spi_cs_n_p2c;
  wire spi_mosi_p2c;
  wire spi_miso_c2p;
  wire strobe_clk_p2c;
  wire strobe_valid_p2c;
  wire [13:0] strobe_sample_p2c;
  wire [11:0] strobe_i_p2c;
  wire [11:0] strobe_q_p2c;
  wire rd_clk_c2p;
  wire rd_valid_c2p;
  wire [7:0] rd_data_c2p;

  // north edge
  sg13g2_IOPadIn u_pad_strobe_i_0 (
    .pad(strobe_i[0]),
    .p2c(strobe_i_p2c[0])
  );

  sg13g2_IOPadIn u_pad_strobe_i_1 (
    .pad(strobe_i[1]),
    .p2c(strobe_i_p2c[1])
  );

  sg13g2_IOPadIn u_pad_strobe_i_2 (
    .pad(strobe_i[2]),
    .p2c(strobe_i_p2c[2])
  );

  sg13g2_IOPadIn u_pad_strobe_i_3 (
    .pad(strobe_i[3]),
    .p2c(strobe_i_p2c[3])
  );

  sg13g2_IOPadIn u_pad_strobe_i_4 (
    .pad(strobe_i[4]),
    .p2c(strobe_i_p2c[4])
  );

  sg13g2_IOPadIn u_pad_strobe_i_5 (
    .pad(strobe_i[5]),
    .p2c(strobe_i_p2c[5])
  );

  sg13g2_IOPadIn u_pad_strobe_i_6 (
    .pad(strobe_i[6]),
    .p2c(strobe_i_p2c[6])
  );

  sg13g2_IOPadIn u_pad_strobe_i_7 (
    .pad(strobe_i[7]),
    .p2c(strobe_i_p2c[7])
  );

  sg13g2_IOPadIn u_pad_strobe_i_8 (
    .pad(strobe_i[8]),
    .p2c(strobe_i_p2c[8])
  );

  sg13g2_IOPadIn u_pad_strobe_i_9 (
    .pad(strobe_i[9]),
    .p2c(strobe_i_p2c[9])
  );

  sg13g2_IOPadIn u_pad_strobe_i_10 (
    .pad(strobe_i[10]),
    .p2c(strobe_i_p2c[10])
  );

  sg13g2_IOPadIn u_pad_strobe_i_11 (
    .pad(strobe_i[11]),
    .p2c(strobe_i_p2c[11])
  );

  sg13g2_IOPadIn u_pad_strobe_q_0 (
    .pad(strobe_q[0]),
    .p2c(strobe_q_p2c[0])
  );

  sg13g2_IOPadIn u_pad_strobe_q_1 (
    .pad(strobe_q[1]),
    .p2c(strobe_q_p2c[1])
  );

  sg13g2_IOPadIn u_pad_strobe_q_2 (
    .pad(strobe_q[2]),
    .p2c(strobe_q_p2c[2])
  );

  sg13g2_IOPadIn u_pad_strobe_q_3 (
    .pad(strobe_q[3]),
    .p2c(strobe_q_p2c[3])
  );

  sg13g2_IOPadIn u_pad_strobe_q_4 (
    .pad(strobe_q[4]),
    .p2c(strobe_q_p2c[4])
  );

  sg13g2_IOPadIn u_pad_strobe_q_5 (
    .pad(strobe_q[5]),
    .p2c(strobe_q_p2c[5])
  );

  sg13g2_IOPadIn u_pad_strobe_q_6 (
    .pad(strobe_q[6]),
    .p2c(strobe_q_p2c[6])
  );

  sg13g2_IOPadIn u_pad_strobe_q_7 (
    .pad(strobe_q[7]),
    .p2c(strobe_q_p2c[7])
  );

  sg13g2_IOPadIn u_pad_strobe_q_8 (
    .pad(strobe_q[8]),
    .p2c(strobe_q_p2c[8])
  );

  sg13g2_IOPadIn u_pad_strobe_q_9 (
    .pad(strobe_q[9]),
    .p2c(strobe_q_p2c[9])
  );

  sg13g2_IOPadIn u_pad_strobe_q_10 (
    .pad(strobe_q[10]),
    .p2c(strobe_q_p2c[10])
  );

  sg13g2_IOPadIn u_pad_strobe_q_11 (
    .pad(strobe_q[11]),
    .p2c(strobe_q_p2c[11])
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();

  // west edge
  sg13g2_IOPadIn u_pad_strobe_sample_0 (
    .pad(strobe_sample[0]),
    .p2c(strobe_sample_p2c[0])
  );

  sg13g2_IOPadIn u_pad_strobe_sample_1 (
    .pad(strobe_sample[1]),
    .p2c(strobe_sample_p2c[1])
  );

  sg13g2_IOPadIn u_pad_strobe_sample_2 (
    .pad(strobe_sample[2]),
    .p2c(strobe_sample_p2c[2])
  );

  sg13g2_IOPadIn u_pad_strobe_sample_3 (
    .pad(strobe_sample[3]),
    .p2c(strobe_sample_p2c[3])
  );

  sg13g2_IOPadIn u_pad_strobe_sample_4 (
    .pad(strobe_sample[4]),
    .p2c(strobe_sample_p2c[4])
  );

  sg13g2_IOPadIn u_pad_strobe_sample_5 (
    .pad(strobe_sample[5]),
    .p2c(strobe_sample_p2c[5])
  );

  sg13g2_IOPadIn u_pad_strobe_sample_6 (
    .pad(strobe_sample[6]),
    .p2c(strobe_sample_p2c[6])
  );

  sg13g2_IOPadIn u_pad_strobe_sample_7 (
    .pad(strobe_sample[7]),
    .p2c(strobe_sample_p2c[7])
  );

  sg13g2_IOPadIn u_pad_strobe_sample_8 (
    .pad(strobe_sample[8]),
    .p2c(strobe_sample_p2c[8])
  );

  sg13g2_IOPadIn u_pad_strobe_sample_9 (
    .pad(strobe_sample[9]),
    .p2c(strobe_sample_p2c[9])
  );

  sg13g2_IOPadIn u_pad_strobe_sample_10 (
    .pad(strobe_sample[10]),
    .p2c(strobe_sample_p2c[10])
  );

  sg13g2_IOPadIn u_pad_strobe_sample_11 (
    .pad(strobe_sample[11]),
    .p2c(strobe_sample_p2c[11])
  );

  sg13g2_IOPadIn u_pad_strobe_sample_12 (
    .pad(strobe_sample[12]),
    .p2c(strobe_sample_p2c[12])
  );

  sg13g2_IOPadIn u_pad_strobe_sample_13 (
    .pad(strobe_sample[13]),
    .p2c(strobe_sample_p2c[13])
  );

  sg13g2_IOPadIn u_pad_strobe_clk (
    .pad(strobe_clk),
    .p2c(strobe_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_strobe_valid (
    .pad(strobe_valid),
    .p2c(strobe_valid_p2c)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();

  // south edge
  sg13g2_IOPadIn u_pad_clk (
    .pad(clk),
    .p2c(clk_p2c)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_p2c)
  );

  sg13g2_IOPadIn u_pad_arm (
    .pad(arm),
    .p2c(arm_p2c)
  );

  sg13g2_IOPadOut16mA u_pad_done (
    .pad(done),
    .c2p(done_c2p)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_p2c)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_p2c)
  );

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad(spi_sck),
    .p2c(spi_sck_p2c)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_n_p2c)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_p2c)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_c2p)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();

  // east edge
  sg13g2_IOPadOut16mA u_pad_rd_clk (
    .pad(rd_clk),
    .c2p(rd_clk_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_rd_valid (
    .pad(rd_valid),
    .c2p(rd_valid_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_0 (
    .pad(rd_data[0]),
    .c2p(rd_data_c2p[0])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_1 (
    .pad(rd_data[1]),
    .c2p(rd_data_c2p[1])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_2 (
    .pad(rd_data[2]),
    .c2p(rd_data_c2p[2])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_3 (
    .pad(rd_data[3]),
    .c2p(rd_data_c2p[3])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_4 (
    .pad(rd_data[4]),
    .c2p(rd_data_c2p[4])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_5 (
    .pad(rd_data[5]),
    .c2p(rd_data_c2p[5])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_6 (
    .pad(rd_data[6]),
    .c2p(rd_data_c2p[6])
  );

  sg13g2_IOPadOut16mA u_pad_rd_data_7 (
    .pad(rd_data[7]),
    .c2p(rd_data_c2p[7])
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();

  tbc_core u_core (
    .clk          (clk_p2c),
    .rst_n        (rst_n_p2c),
    .arm          (arm_p2c),
    .done         (done_c2p),
    .test_mode    (test_mode_p2c),
    .scan_en      (scan_en_p2c),
    .spi_sck      (spi_sck_p2c),
    .spi_cs_n     (spi_cs_n_p2c),
    .spi_mosi     (spi_mosi_p2c),
    .spi_miso     (spi_miso_c2p),
    .strobe_clk   (strobe_clk_p2c),
    .strobe_valid (strobe_valid_p2c),
    .strobe_sample(strobe_sample_p2c),
    .strobe_i     (strobe_i_p2c),
    .strobe_q     (strobe_q_p2c),
    .rd_clk       (rd_clk_c2p),
    .rd_valid     (rd_valid_c2p),
    .rd_data      (rd_data_c2p)
  );

endmodule
