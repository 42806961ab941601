// Netlist change of release 1.1, written over nets of the 1.0 database. The insertion script
// connects each input to the 1.0 net of its name and each output to the pin that it replaces.
module eco1_patch (
  // register outputs of 1.0
  input  logic        write_sync,
  input  logic        write_seen,
  input  logic [6:0]  write_address,
  input  logic [23:0] write_data,
  input  logic [23:0] moment_window,
  input  logic        read_stage,
  input  logic [6:0]  read_address,
  input  logic        valid_operand,
  input  logic        snapshot_product,
  input  logic        accept_register,
  input  logic [23:0] count,

  // next-state nets of 1.0 registers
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

  logic        write_pulse;
  logic        read_id;
  logic [23:0] count_following;
  logic [23:0] window_next;
  logic        read_data_1_set;
  logic        read_data_8_set;
  logic        accept_set;

  // register writes
  assign write_pulse = write_sync ^ write_seen;
  assign auto_snapshot_next = write_pulse & (write_address == 7'h02) ? write_data[1] : auto_snapshot;
  assign moments_ack_next = write_pulse & (write_address == 7'h01) & write_data[5];

  // The window's next value is decoded here, since the 1.0 write decode reaches the window
  // registers' next-state nets through its fanout to every setting, 8.8 ns after the clock.
  assign window_next = write_pulse & (write_address == 7'h20) ? write_data[23:0] : moment_window;

  // snapshots
  assign take = snapshot_product | auto_take;
  assign moments_ready_next = take | (moments_ready & ~moments_ack);

  // Without a snapshot the count's next value is the count plus an accepted strobe, and with one
  // the ready flag stops the automatic snapshot, so the compare need not wait for the snapshot
  // enable's wide fanout, which sets the count registers' own next-state nets.
  assign count_following = count + {23'd0, accept_register};
  assign auto_take_next = auto_snapshot_next & (window_next != 24'd0) & ~moments_ready_next
                          & (count_following >= window_next);
  assign accept_set = valid_operand & auto_take_next;

  // read-back: ID 0x54424302, CONTROL[1] and STATUS[8]
  assign read_id = read_stage & (read_address == 7'h00);
  assign read_data_1_set = read_id | (read_stage & (read_address == 7'h02) & auto_snapshot);
  assign read_data_8_set = read_stage & (read_address == 7'h03) & moments_ready;

  // The old next states of rd_data and accept already use up their paths' time, so each passes
  // through one gate of the kit, which synthesis keeps and the insertion places beside its register.
  sg13g2_nor2b_2 u_read_data_0 (
    .A  (read_id),
    .B_N(read_data_0_old),
    .Y  (read_data_0)
  );

  sg13g2_or2_2 u_read_data_1 (
    .A(read_data_1_old),
    .B(read_data_1_set),
    .X(read_data_1)
  );

  sg13g2_or2_2 u_read_data_8 (
    .A(read_data_8_old),
    .B(read_data_8_set),
    .X(read_data_8)
  );

  sg13g2_or2_2 u_accept (
    .A(accept_old),
    .B(accept_set),
    .X(accept)
  );

endmodule
