module tbc_spi_slave (
  input  logic        sck,
  input  logic        cs_n,
  input  logic        mosi,
  input  logic        rst_n,
  input  logic        frame_enable,
  output logic        miso,
  output logic        wr_toggle,
  output logic [6:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        rd_toggle,
  output logic [6:0]  rd_addr,
  input  logic        rd_ack_toggle,
  input  logic [31:0] rd_data
);

  logic        frame_rst_n;
  logic [5:0]  bit_count;
  logic [31:0] shift_data;
  logic        frame_read;
  logic [6:0]  frame_addr;
  logic        ack_sync;
  logic        read_answered;
  logic [31:0] answer_word;
  logic        command_edge;
  logic        answer_edge;
  logic        write_edge;
  logic        data_phase;

  // frame logic leaves reset only inside an enabled frame
  assign frame_rst_n = ~cs_n & frame_enable & rst_n;

  assign command_edge = bit_count == 6'd7;
  assign answer_edge = frame_read & (bit_count == 6'd15);
  assign write_edge = ~frame_read & (bit_count == 6'd39);
  assign data_phase = frame_read & (bit_count > 6'd15);

  // rising edge count
  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= 6'd0;
    end else if (bit_count != 6'd48) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  // command byte
  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      frame_read <= 1'b0;
      frame_addr <= 7'd0;
    end else if (command_edge) begin
      frame_read <= shift_data[6];
      frame_addr <= {shift_data[5:0], mosi};
    end
  end

  // read answer
  tbc_synchronizer #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk  (sck),
    .rst_n(rst_n),
    .d    (rd_ack_toggle),
    .q    (ack_sync)
  );

  assign read_answered = ack_sync == rd_toggle;
  assign answer_word = read_answered ? rd_data : 32'd0;

  // shift register, mosi in on writes and miso out on reads
  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_data <= 32'd0;
    end else if (answer_edge) begin
      shift_data <= {answer_word[30:0], 1'b0};
    end else if (frame_read) begin
      shift_data <= {shift_data[30:0], 1'b0};
    end else begin
      shift_data <= {shift_data[30:0], mosi};
    end
  end

  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso <= 1'b0;
    end else if (answer_edge) begin
      miso <= answer_word[31];
    end else if (data_phase) begin
      miso <= shift_data[31];
    end
  end

  // holding registers, kept across frames for the core side
  always_ff @(posedge sck or negedge rst_n) begin
    if (!rst_n) begin
      rd_toggle <= 1'b0;
      rd_addr <= 7'd0;
    end else if (command_edge & shift_data[6]) begin
      rd_toggle <= ~rd_toggle;
      rd_addr <= {shift_data[5:0], mosi};
    end
  end

  always_ff @(posedge sck or negedge rst_n) begin
    if (!rst_n) begin
      wr_toggle <= 1'b0;
      wr_addr <= 7'd0;
      wr_data <= 32'd0;
    end else if (write_edge) begin
      wr_toggle <= ~wr_toggle;
      wr_addr <= frame_addr;
      wr_data <= {shift_data[30:0], mosi};
    end
  end

endmodule
