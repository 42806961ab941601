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
  logic        write_window;
  logic        read_id;
  logic        count_ones;
  logic        full_by_window;
  logic        full_by_data;
  logic        window_full;
  logic        read_data_1_set;
  logic        read_data_8_set;
  logic        accept_set;

  // a >= b as a tree of greater and equal pairs, from the bits up
  function automatic logic at_least(input logic [23:0] a, input logic [23:0] b);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = '0;
    equal = '1;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      greater[bit_index] = a[bit_index] & ~b[bit_index];
      equal[bit_index] = ~(a[bit_index] ^ b[bit_index]);
    end
    for (int width = 1; width < 32; width = width * 2) begin
      for (int low = 0; low < 32; low = low + 2 * width) begin
        greater[low] = greater[low+width] | (equal[low+width] & greater[low]);
        equal[low] = equal[low+width] & equal[low];
      end
    end
    return greater[0] | equal[0];
  endfunction

  // a + 1 == b in 24 bits: bit i of a and b differs exactly where a carry arrives, and the carry
  // into bit i is a[i-1] & ~b[i-1] if the sum is to hold
  function automatic logic one_below(input logic [23:0] a, input logic [23:0] b);
    return &((a ^ b) ~^ {a[22:0] & ~b[22:0], 1'b1});
  endfunction

  // register writes
  assign write_pulse = write_sync ^ write_seen;
  assign auto_snapshot_next = write_pulse & (write_address == 7'h02) ? write_data[1] : auto_snapshot;
  assign moments_ack_next = write_pulse & (write_address == 7'h01) & write_data[5];

  // The window's write is decoded here, since the 1.0 write decode reaches the window
  // registers' next-state nets through its fanout to every setting, 8.8 ns after the clock.
  assign write_window = write_pulse & (write_address == 7'h20);

  // snapshots
  assign moments_ready_next = snapshot_product | auto_take | (moments_ready & ~moments_ack);

  // Without a snapshot the count's next value is the count plus an accepted strobe, and with one
  // the ready flag stops the automatic snapshot, so the compare need not wait for the snapshot
  // enable's wide fanout, which sets the count registers' own next-state nets.
  // The count is compared with the window register and with the SPI write data side by side, and
  // the write decode only selects between the results. Compared after the select, the decode
  // crossed from the south strip to the north strip ahead of a 24-bit compare and missed setup by
  // 1.754 ns (run eco1-9).
  // The count plus one reaches a value at or above the window if the count already does, unless
  // it wraps to zero, or if it equals the window. The compare is a tree, and the equality checks
  // each bit against the carry that it would need, so neither waits for a carry chain.
  assign count_ones = &count;
  assign full_by_window = (moment_window != 24'd0)
                          & (accept_register ? (at_least(count, moment_window) & ~count_ones)
                                               | one_below(count, moment_window)
                                             : at_least(count, moment_window));
  assign full_by_data = (write_data != 24'd0)
                        & (accept_register ? (at_least(count, write_data) & ~count_ones)
                                             | one_below(count, write_data)
                                           : at_least(count, write_data));
  assign window_full = write_window ? full_by_data : full_by_window;
  assign auto_take_next = auto_snapshot_next & ~moments_ready_next & window_full;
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

  // The snapshot enable drives the 1.0 enable tree of every accumulator and snapshot register
  // alone, from one gate in place of the tree's first buffer.
  sg13g2_or2_2 u_take (
    .A(snapshot_product),
    .B(auto_take),
    .X(take)
  );

endmodule
