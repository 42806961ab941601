module tbc_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_clk,
  input  logic        rd_phase,
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  output logic        rec_ready,
  output logic        rd_valid,
  output logic [7:0]  rd_data
);

  logic [63:0] shift_data;
  logic [3:0]  byte_count;
  logic        update;
  logic        last_byte;
  logic        serial_valid;
  logic [7:0]  serial_byte;

  // serializer
  // The serializer moves only on core edges where rd_clk rises. The port
  // registers load on the falling edges in between, so their input is stable
  // for a whole core cycle on both sides. The store's record register is the
  // second buffer and is taken in the same slot as the last byte leaves.
  assign update = ~rd_phase;
  assign last_byte = byte_count <= 4'd1;
  assign rec_ready = update & last_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_data <= '0;
      byte_count <= '0;
    end else begin
      if (update) begin
        if (!last_byte) begin
          shift_data <= {shift_data[55:0], 8'd0};
          byte_count <= byte_count - 4'd1;
        end else if (rec_valid) begin
          shift_data <= rec_data;
          byte_count <= 4'd8;
        end else begin
          byte_count <= 4'd0;
        end
      end
    end
  end

  assign serial_valid = byte_count != 4'd0;
  assign serial_byte = shift_data[63:56];

  // port registers
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      rd_valid <= serial_valid;
      rd_data <= serial_valid ? serial_byte : 8'd0;
    end
  end

endmodule
