module tbc_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [11:0]      in_bin,
  input  logic [13:0]      in_sample,
  input  logic             arm_req,
  input  logic             readout_req,
  input  logic             mbist_req,
  input  logic             acq_abort,
  input  logic [23:0]      strobe_target,
  input  logic             test_mode,
  input  logic             scan_en,
  output logic             arm_accept,
  output logic [2:0]       state,
  output logic             done,
  output logic             refused_pulse,
  output logic             saturated_pulse,
  output logic             discard_pulse,
  output logic [23:0]      accepted_count,
  output logic             rec_valid,
  output logic [63:0]      rec_data,
  input  logic             rec_ready,
  output logic             bist_start,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic [63:0]      bist_din,
  output logic [8*64-1:0]  bank_dout
);

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_CLEAR   = 3'd1;
  localparam logic [2:0] STATE_ACQUIRE = 3'd2;
  localparam logic [2:0] STATE_READOUT = 3'd3;
  localparam logic [2:0] STATE_BIST    = 3'd4;

  logic        next_edge_odd;
  logic        next_edge_even;

  logic        align_valid;
  logic        align_pending;
  logic [11:0] align_bin;
  logic [13:0] align_sample;

  logic [23:0] target_shadow;
  logic        target_reached;
  logic        clear_run;
  logic [8:0]  clear_word;
  logic [11:0] record_bin;
  logic        record_last_issued;
  logic        bist_guard;

  logic        in_idle;
  logic        arm_take;
  logic        readout_take;
  logic        mbist_take;
  logic        refuse;
  logic        abort_active;
  logic        pipe_empty;
  logic        clear_start;
  logic        clear_finish;
  logic        acquire_finish;
  logic        readout_finish;
  logic        bist_finish;
  logic        bank_block;
  logic        accept;
  logic        record_busy;
  logic        record_issue;
  logic        read_any;
  logic [11:0] read_bin;
  logic        forward_match;

  logic        capture_strobe;
  logic        capture_record;
  logic        capture_forward;
  logic [2:0]  capture_bank;
  logic [8:0]  capture_word;
  logic [13:0] capture_sample;

  logic        merge_strobe;
  logic        merge_record;
  logic        merge_forward;
  logic [7:0]  select_next;
  logic [2:0]  merge_bank;
  logic [8:0]  merge_word;
  logic [13:0] merge_sample;
  logic [63:0] upper_word [4];
  logic [63:0] pair_word [4];
  logic [63:0] merge_read;
  logic [63:0] merge_old;
  logic        merge_saturated;
  logic [14:0] merge_low;
  logic [25:0] merge_high_up;
  logic [25:0] merge_high_down;
  logic [25:0] merge_high_old;
  logic [25:0] merge_high_carry;
  logic [25:0] merge_high_plain;
  logic [25:0] merge_high;
  logic [39:0] merge_sum;
  logic [23:0] merge_count;
  logic [63:0] merge_update;

  logic        write_valid;
  logic [2:0]  write_bank;
  logic [8:0]  write_word;
  logic [63:0] result;

  logic [7:0]  read_select;
  logic [7:0]  write_select;
  logic [7:0]  bank_men;
  logic [7:0]  bank_wen;
  logic [7:0]  bank_ren;
  logic [7:0]  bank_capture;
  logic [8:0]  bank_addr;
  logic [63:0] bank_din;
  logic        bist_read;

  // edge parity, reads on even edges and writes on odd edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_edge_odd <= 1'b0;
    end else begin
      next_edge_odd <= ~next_edge_odd;
    end
  end

  assign next_edge_even = ~next_edge_odd;

  // input stage
  // A strobe that would reach the bank on an odd edge is held here for one
  // cycle. Strobes are at least two cycles apart, so the hold never collides
  // with the next arrival.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_pending <= 1'b0;
      align_bin <= '0;
      align_sample <= '0;
    end else begin
      align_valid <= ~acq_abort & ((in_valid & next_edge_odd) | align_pending);
      align_pending <= ~acq_abort & in_valid & next_edge_even;
      if (in_valid & ~acq_abort) begin
        align_bin <= in_bin;
        align_sample <= in_sample;
      end
    end
  end

  // request decode
  assign in_idle = state == STATE_IDLE;
  assign arm_take = arm_req & in_idle & ~acq_abort;
  assign readout_take = readout_req & in_idle & done & ~arm_take;
  assign mbist_take = mbist_req & in_idle & ~arm_take & ~readout_take;
  assign refuse = (arm_req & ~arm_take) | (readout_req & ~readout_take) | (mbist_req & ~mbist_take);
  assign abort_active = acq_abort & ((state == STATE_CLEAR) | (state == STATE_ACQUIRE));

  // mode conditions
  assign pipe_empty = ~capture_strobe & ~merge_strobe & ~write_valid;
  assign clear_start = (state == STATE_CLEAR) & ~clear_run & pipe_empty & next_edge_odd;
  assign clear_finish = clear_run & (clear_word == 9'd511);
  assign acquire_finish = (state == STATE_ACQUIRE) & target_reached & pipe_empty;
  assign record_busy = capture_record | merge_record | rec_valid;
  assign readout_finish = (state == STATE_READOUT) & record_last_issued & ~record_busy;
  assign bist_finish = (state == STATE_BIST) & bist_done;

  // functional bank access is held off around every A_BIST_EN change
  assign bank_block = (state == STATE_BIST) | bist_busy | bist_guard;

  // read slot
  assign accept = align_valid & (state == STATE_ACQUIRE) & ~target_reached & ~acq_abort;
  assign read_any = accept | record_issue;
  assign read_bin = (state == STATE_READOUT) ? record_bin : align_bin;
  assign forward_match = merge_strobe & (merge_bank == align_bin[2:0]) & (merge_word == align_bin[11:3]);

  // read slot decisions a cycle ahead
  // Both start the bank enables, which must reach all eight banks well before
  // the edge. Accepted strobes and record reads are at least two cycles
  // apart, so a count or busy flag that changes in this cycle cannot meet a
  // read in the next one. A record read may start two cycles later than it
  // could, which the eight bytes of the record before it cover.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_reached <= 1'b0;
      record_issue <= 1'b0;
    end else begin
      target_reached <= accepted_count == target_shadow;
      record_issue <= (state == STATE_READOUT) & ~record_last_issued & ~record_busy & next_edge_odd & ~bank_block;
    end
  end

  // mode machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      done <= 1'b0;
      target_shadow <= '0;
      accepted_count <= '0;
      clear_run <= 1'b0;
      clear_word <= '0;
      record_bin <= '0;
      record_last_issued <= 1'b0;
    end else begin
      if (abort_active) begin
        state <= STATE_IDLE;
      end else if (arm_take) begin
        state <= STATE_CLEAR;
      end else if (readout_take) begin
        state <= STATE_READOUT;
      end else if (mbist_take) begin
        state <= STATE_BIST;
      end else if (clear_finish) begin
        state <= STATE_ACQUIRE;
      end else if (acquire_finish | readout_finish | bist_finish) begin
        state <= STATE_IDLE;
      end

      if (abort_active | arm_take | mbist_take) begin
        done <= 1'b0;
      end else if (acquire_finish) begin
        done <= 1'b1;
      end

      if (arm_take) begin
        target_shadow <= strobe_target;
      end

      if (arm_take) begin
        accepted_count <= '0;
      end else if (accept) begin
        accepted_count <= accepted_count + 24'd1;
      end

      if (abort_active | clear_finish) begin
        clear_run <= 1'b0;
      end else if (clear_start) begin
        clear_run <= 1'b1;
      end

      if (clear_start) begin
        clear_word <= '0;
      end else if (clear_run) begin
        clear_word <= clear_word + 9'd1;
      end

      if (readout_take) begin
        record_bin <= '0;
      end else if (record_issue) begin
        record_bin <= record_bin + 12'd1;
      end

      if (readout_take) begin
        record_last_issued <= 1'b0;
      end else if (record_issue & (record_bin == 12'd4095)) begin
        record_last_issued <= 1'b1;
      end
    end
  end

  // status pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_accept <= 1'b0;
      bist_start <= 1'b0;
      refused_pulse <= 1'b0;
      discard_pulse <= 1'b0;
      saturated_pulse <= 1'b0;
      bist_guard <= 1'b0;
    end else begin
      arm_accept <= arm_take;
      bist_start <= mbist_take;
      refused_pulse <= refuse;
      discard_pulse <= align_valid & ~accept & ~acq_abort;
      saturated_pulse <= merge_strobe & merge_saturated;
      bist_guard <= (state == STATE_BIST) | bist_busy;
    end
  end

  // read to capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_strobe <= 1'b0;
      capture_record <= 1'b0;
      capture_forward <= 1'b0;
      capture_bank <= '0;
      capture_word <= '0;
      capture_sample <= '0;
    end else begin
      capture_strobe <= accept;
      capture_record <= record_issue;
      if (read_any) begin
        capture_forward <= accept & forward_match;
        capture_bank <= read_bin[2:0];
        capture_word <= read_bin[11:3];
        capture_sample <= align_sample;
      end
    end
  end

  // capture to merge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_strobe <= 1'b0;
      merge_record <= 1'b0;
      merge_forward <= 1'b0;
      merge_bank <= '0;
      merge_word <= '0;
      merge_sample <= '0;
    end else begin
      merge_strobe <= capture_strobe;
      merge_record <= capture_record;
      merge_forward <= (capture_strobe | capture_record) & capture_forward;
      if (capture_strobe | capture_record) begin
        merge_bank <= capture_bank;
        merge_word <= capture_word;
        merge_sample <= capture_sample;
      end
    end
  end

  // one-hot bank select
  // Each bank registers its own select bit in its channel, where it drives
  // only that bank's 64 gates. One encoded select fanned out to all eight
  // banks across the die cost more than the whole adder.
  for (genvar bank = 0; bank < 8; bank++) begin : g_select
    assign select_next[bank] = (capture_strobe | capture_record) & ~capture_forward & (capture_bank == 3'(bank));
  end

  // bank mux as and-or, merged in each channel and then across the channels
  // A strobe read on the edge before the previous strobe's write sees the
  // old word, so it takes the result register instead.
  assign merge_read = (pair_word[0] | pair_word[1]) | (pair_word[2] | pair_word[3]);
  assign merge_old = merge_read | (result & {64{merge_forward}});
  assign merge_saturated = &merge_old[23:0];
  assign merge_count = merge_old[23:0] + 24'd1;

  // 40-bit sum as a 14-bit add and a step of the upper 26 bits
  // The sample is 14 bits wide, so the upper bits of the sum can only move by
  // -1, 0 or +1. Both steps are formed beside the low add, which keeps the
  // carry chain at 14 bits. They are written as prefix terms, each bit with
  // its own reduction of the bits below, because an increment and a
  // decrement behind one mux are merged back into a single adder by resource
  // sharing. The sample's sign picks both candidates early, so the carry of
  // the low add meets a single mux.
  assign merge_low = {1'b0, merge_old[37:24]} + {1'b0, merge_sample};
  assign merge_high_old = merge_old[63:38];

  always_comb begin
    for (int position = 0; position < 26; position++) begin
      merge_high_up[position] = merge_high_old[position] ^ (&(merge_high_old | ~26'((1 << position) - 1)));
      merge_high_down[position] = merge_high_old[position] ^ (&(~merge_high_old | ~26'((1 << position) - 1)));
    end
  end

  assign merge_high_carry = merge_sample[13] ? merge_high_old : merge_high_up;
  assign merge_high_plain = merge_sample[13] ? merge_high_down : merge_high_old;
  assign merge_high = merge_low[14] ? merge_high_carry : merge_high_plain;

  assign merge_sum = {merge_high, merge_low[13:0]};
  assign merge_update = (merge_saturated | merge_record) ? merge_old : {merge_sum, merge_count};

  // result register and write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
      write_valid <= 1'b0;
      write_bank <= '0;
      write_word <= '0;
    end else begin
      if (merge_strobe | merge_record) begin
        result <= merge_update;
      end
      write_valid <= merge_strobe;
      if (merge_strobe) begin
        write_bank <= merge_bank;
        write_word <= merge_word;
      end
    end
  end

  // record handoff
  // a record passes the result register unchanged, selected with the saturated word so that
  // it adds no mux behind the adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      if (merge_record) begin
        rec_valid <= 1'b1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
    end
  end

  assign rec_data = result;

  // bank controls
  assign read_select = read_any ? (8'd1 << read_bin[2:0]) : 8'd0;
  assign write_select = write_valid ? (8'd1 << write_bank) : 8'd0;

  assign bank_ren = read_select;
  assign bank_wen = write_select | {8{clear_run}};
  assign bank_men = (bank_ren | bank_wen) & {8{~bank_block}};
  assign bank_addr = clear_run ? clear_word : (write_valid ? write_word : read_bin[11:3]);
  assign bank_din = result & {64{~clear_run}};
  assign bist_read = bist_en & bist_men & bist_ren;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_capture <= '0;
    end else begin
      bank_capture <= (bank_men & bank_ren) | {8{bist_read}};
    end
  end

  // banks
  tbc_sram_bank #(
    .PAIR_MERGE(1'b1)
  ) u_bank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .men         (bank_men[0]),
    .wen         (bank_wen[0]),
    .ren         (bank_ren[0]),
    .addr        (bank_addr),
    .din         (bank_din),
    .capture     (bank_capture[0]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .select_next (select_next[0]),
    .upper_word  (upper_word[0]),
    .dout_q      (bank_dout[0*64 +: 64]),
    .mux_word    (pair_word[0])
  );

  tbc_sram_bank u_bank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .men         (bank_men[1]),
    .wen         (bank_wen[1]),
    .ren         (bank_ren[1]),
    .addr        (bank_addr),
    .din         (bank_din),
    .capture     (bank_capture[1]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .select_next (select_next[1]),
    .upper_word  ('0),
    .dout_q      (bank_dout[1*64 +: 64]),
    .mux_word    (upper_word[0])
  );

  tbc_sram_bank #(
    .PAIR_MERGE(1'b1)
  ) u_bank2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .men         (bank_men[2]),
    .wen         (bank_wen[2]),
    .ren         (bank_ren[2]),
    .addr        (bank_addr),
    .din         (bank_din),
    .capture     (bank_capture[2]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .select_next (select_next[2]),
    .upper_word  (upper_word[1]),
    .dout_q      (bank_dout[2*64 +: 64]),
    .mux_word    (pair_word[1])
  );

  tbc_sram_bank u_bank3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .men         (bank_men[3]),
    .wen         (bank_wen[3]),
    .ren         (bank_ren[3]),
    .addr        (bank_addr),
    .din         (bank_din),
    .capture     (bank_capture[3]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .select_next (select_next[3]),
    .upper_word  ('0),
    .dout_q      (bank_dout[3*64 +: 64]),
    .mux_word    (upper_word[1])
  );

  tbc_sram_bank #(
    .PAIR_MERGE(1'b1)
  ) u_bank4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .men         (bank_men[4]),
    .wen         (bank_wen[4]),
    .ren         (bank_ren[4]),
    .addr        (bank_addr),
    .din         (bank_din),
    .capture     (bank_capture[4]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .select_next (select_next[4]),
    .upper_word  (upper_word[2]),
    .dout_q      (bank_dout[4*64 +: 64]),
    .mux_word    (pair_word[2])
  );

  tbc_sram_bank u_bank5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .men         (bank_men[5]),
    .wen         (bank_wen[5]),
    .ren         (bank_ren[5]),
    .addr        (bank_addr),
    .din         (bank_din),
    .capture     (bank_capture[5]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .select_next (select_next[5]),
    .upper_word  ('0),
    .dout_q      (bank_dout[5*64 +: 64]),
    .mux_word    (upper_word[2])
  );

  tbc_sram_bank #(
    .PAIR_MERGE(1'b1)
  ) u_bank6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .men         (bank_men[6]),
    .wen         (bank_wen[6]),
    .ren         (bank_ren[6]),
    .addr        (bank_addr),
    .din         (bank_din),
    .capture     (bank_capture[6]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .select_next (select_next[6]),
    .upper_word  (upper_word[3]),
    .dout_q      (bank_dout[6*64 +: 64]),
    .mux_word    (pair_word[3])
  );

  tbc_sram_bank u_bank7 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .men         (bank_men[7]),
    .wen         (bank_wen[7]),
    .ren         (bank_ren[7]),
    .addr        (bank_addr),
    .din         (bank_din),
    .capture     (bank_capture[7]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .select_next (select_next[7]),
    .upper_word  ('0),
    .dout_q      (bank_dout[7*64 +: 64]),
    .mux_word    (upper_word[3])
  );

endmodule
