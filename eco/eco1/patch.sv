// Netlist change of release 1.1, written over nets of the 1.0 database. The insertion script
// connects each input to the 1.0 net of its name and each output to the pin that it replaces.
module eco1_patch (
  // register outputs of 1.0
  input  logic        write_sync,
  input  logic        write_seen,
  input  logic [6:0]  write_address,
  input  logic        write_data_1,
  input  logic        write_data_5,
  input  logic        read_stage,
  input  logic [6:0]  read_address,
  input  logic        valid_operand,
  input  logic        snapshot_product,

  // next-state nets of 1.0 registers
  input  logic [23:0] count_following,
  input  logic [23:0] window_next,
  input  logic        read_data_0_old,
  input  logic        read_data_1_old,
  input  logic        read_data_8_old,
  input  logic        accept_old,

  // new registers
  input  logic        auto_snapshot,
  input  logic        moments_ack,
  input  logic        moments_ready,
  input  logic        auto_take,
  output logic        auto_snapshot_next,
  output logic        moments_ack_next,
  output logic        moments_ready_next,
  output logic        auto_take_next,

  // changed next states and the snapshot enable
  output logic        read_data_0,
  output logic        read_data_1,
  output logic        read_data_8,
  output logic        accept,
  output logic        take
);

  logic write_pulse;
  logic read_id;

  // register writes
  assign write_pulse = write_sync ^ write_seen;
  assign auto_snapshot_next = write_pulse & (write_address == 7'h02) ? write_data_1 : auto_snapshot;
  assign moments_ack_next = write_pulse & (write_address == 7'h01) & write_data_5;

  // snapshots
  assign take = snapshot_product | auto_take;
  assign moments_ready_next = take | (moments_ready & ~moments_ack);
  assign auto_take_next = auto_snapshot_next & (window_next != 24'd0) & ~moments_ready_next
                          & (count_following >= window_next);
  assign accept = accept_old | (valid_operand & auto_take_next);

  // read-back: ID 0x54424302, CONTROL[1] and STATUS[8]
  assign read_id = read_stage & (read_address == 7'h00);
  assign read_data_0 = read_data_0_old & ~read_id;
  assign read_data_1 = read_data_1_old | read_id | (read_stage & (read_address == 7'h02) & auto_snapshot);
  assign read_data_8 = read_data_8_old | (read_stage & (read_address == 7'h03) & moments_ready);

endmodule
