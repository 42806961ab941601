module tbc_input_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        strobe_valid,
  input  logic [13:0] strobe_sample,
  input  logic [11:0] strobe_i,
  input  logic [11:0] strobe_q,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        out_valid,
  output logic [13:0] out_sample,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        drop_pulse
);

  localparam int DEPTH = 16;
  localparam int ADDR_WIDTH = 4;
  localparam int DATA_WIDTH = 38;

  logic                  capture_valid;
  logic [DATA_WIDTH-1:0] capture_data;
  logic [ADDR_WIDTH:0]   write_binary;
  logic [ADDR_WIDTH:0]   write_binary_next;
  logic [ADDR_WIDTH:0]   write_gray;
  logic [ADDR_WIDTH:0]   write_gray_sync;
  logic                  full;
  logic                  write_enable;
  logic                  drop_toggle;
  logic [DATA_WIDTH-1:0] memory [DEPTH];
  logic [ADDR_WIDTH:0]   read_binary;
  logic [ADDR_WIDTH:0]   read_binary_next;
  logic [ADDR_WIDTH:0]   read_gray;
  logic [ADDR_WIDTH:0]   read_gray_sync;
  logic                  empty;
  logic                  pop;
  logic                  drop_toggle_sync;
  logic                  drop_toggle_seen;

  // strobe capture
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      capture_valid <= 1'b0;
      capture_data <= '0;
    end else begin
      capture_valid <= strobe_valid;
      capture_data <= {strobe_sample, strobe_i, strobe_q};
    end
  end

  // write pointer
  assign full = write_gray == {~read_gray_sync[ADDR_WIDTH:ADDR_WIDTH-1], read_gray_sync[ADDR_WIDTH-2:0]};
  assign write_enable = capture_valid & ~full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // a strobe that finds the fifo full is dropped and flips the toggle
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      drop_toggle <= 1'b0;
    end else if (capture_valid & full) begin
      drop_toggle <= ~drop_toggle;
    end
  end

  // storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        memory[entry] <= '0;
      end else if (write_enable && write_binary[ADDR_WIDTH-1:0] == ADDR_WIDTH'(entry)) begin
        memory[entry] <= capture_data;
      end
    end
  end

  // pointer crossings
  tbc_synchronizer #(
    .WIDTH(ADDR_WIDTH + 1)
  ) u_read_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(read_gray),
    .q(read_gray_sync)
  );

  tbc_synchronizer #(
    .WIDTH(ADDR_WIDTH + 1)
  ) u_write_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(write_gray),
    .q(write_gray_sync)
  );

  // read pointer, at most one pop every other cycle
  assign empty = read_gray == write_gray_sync;
  assign pop = ~empty & ~out_valid;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // output register
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      out_valid <= 1'b0;
      out_sample <= '0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= pop;
      if (pop) begin
        out_sample <= memory[read_binary[ADDR_WIDTH-1:0]][37:24];
        out_i <= memory[read_binary[ADDR_WIDTH-1:0]][23:12];
        out_q <= memory[read_binary[ADDR_WIDTH-1:0]][11:0];
      end
    end
  end

  // drop report
  tbc_synchronizer #(
    .WIDTH(1)
  ) u_drop_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(drop_toggle),
    .q(drop_toggle_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      drop_toggle_seen <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      drop_toggle_seen <= drop_toggle_sync;
      drop_pulse <= drop_toggle_sync ^ drop_toggle_seen;
    end
  end

endmodule
