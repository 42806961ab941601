`timescale 1ns/1ps

module tbc_store_tb;

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_CLEAR   = 3'd1;
  localparam logic [2:0] STATE_ACQUIRE = 3'd2;
  localparam logic [2:0] STATE_READOUT = 3'd3;
  localparam logic [2:0] STATE_BIST    = 3'd4;

  localparam int RECORDS = 4096;
  localparam int BYTES = RECORDS * 8;

  // clocks and reset
  logic clk;
  logic rst_n;
  logic rd_divider;
  logic port_clk;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_divider <= 1'b0;
    end else begin
      rd_divider <= ~rd_divider;
    end
  end

  assign port_clk = ~rd_divider;

  // store ports
  logic            in_valid;
  logic [11:0]     in_bin;
  logic [13:0]     in_sample;
  logic            arm_req;
  logic            readout_req;
  logic            mbist_req;
  logic            acq_abort;
  logic [23:0]     strobe_target;
  logic            test_mode;
  logic            scan_en;
  logic            arm_accept;
  logic [2:0]      state;
  logic            done;
  logic            refused_pulse;
  logic            saturated_pulse;
  logic            discard_pulse;
  logic [23:0]     accepted_count;
  logic            rec_valid;
  logic [63:0]     rec_data;
  logic            rec_ready;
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
  logic            rd_valid;
  logic [7:0]      rd_data;

  tbc_store dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_bin          (in_bin),
    .in_sample       (in_sample),
    .arm_req         (arm_req),
    .readout_req     (readout_req),
    .mbist_req       (mbist_req),
    .acq_abort       (acq_abort),
    .strobe_target   (strobe_target),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .arm_accept      (arm_accept),
    .state           (state),
    .done            (done),
    .refused_pulse   (refused_pulse),
    .saturated_pulse (saturated_pulse),
    .discard_pulse   (discard_pulse),
    .accepted_count  (accepted_count),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (rec_ready),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bank_dout       (bank_dout)
  );

  tbc_mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (bist_start),
    .bank_dout    (bank_dout),
    .busy         (bist_busy),
    .done_pulse   (bist_done),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .result_valid (mbist_result_valid),
    .result_pass  (mbist_result_pass),
    .bank_fail    (mbist_bank_fail),
    .fail_addr    (mbist_fail_addr)
  );

  tbc_readout u_readout (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_clk  (port_clk),
    .rd_phase  (rd_divider),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_ready (rec_ready),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data)
  );

  // bank pins
  logic [7:0]   pin_men;
  logic [7:0]   pin_wen;
  logic [7:0]   pin_ren;
  logic [7:0]   pin_bist_en;
  logic [7:0]   pin_bist_men;
  logic [8*9-1:0]  pin_addr;
  logic [8*64-1:0] pin_din;

`define TAP_BANK(k) \
  assign pin_men[k] = dut.u_bank``k.u_sram.A_MEN; \
  assign pin_wen[k] = dut.u_bank``k.u_sram.A_WEN; \
  assign pin_ren[k] = dut.u_bank``k.u_sram.A_REN; \
  assign pin_bist_en[k] = dut.u_bank``k.u_sram.A_BIST_EN; \
  assign pin_bist_men[k] = dut.u_bank``k.u_sram.A_BIST_MEN; \
  assign pin_addr[k*9 +: 9] = dut.u_bank``k.u_sram.A_ADDR; \
  assign pin_din[k*64 +: 64] = dut.u_bank``k.u_sram.A_DIN;

  `TAP_BANK(0)
  `TAP_BANK(1)
  `TAP_BANK(2)
  `TAP_BANK(3)
  `TAP_BANK(4)
  `TAP_BANK(5)
  `TAP_BANK(6)
  `TAP_BANK(7)

  // direct access to the macro arrays
  function automatic logic [63:0] sram_word(input int bank, input int word);
    case (bank)
      0: return dut.u_bank0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
      1: return dut.u_bank1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
      2: return dut.u_bank2.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
      3: return dut.u_bank3.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
      4: return dut.u_bank4.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
      5: return dut.u_bank5.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
      6: return dut.u_bank6.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
      default: return dut.u_bank7.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
    endcase
  endfunction

  task automatic sram_put(input int bank, input int word, input logic [63:0] data);
    case (bank)
      0: dut.u_bank0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word] = data;
      1: dut.u_bank1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word] = data;
      2: dut.u_bank2.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word] = data;
      3: dut.u_bank3.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word] = data;
      4: dut.u_bank4.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word] = data;
      5: dut.u_bank5.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word] = data;
      6: dut.u_bank6.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word] = data;
      default: dut.u_bank7.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word] = data;
    endcase
  endtask

  // bookkeeping
  function automatic bit has_unknown(input logic [1023:0] value);
    return (^value) === 1'bx;
  endfunction

  string test_name;
  int    errors;
  int    test_errors_start;
  int    tests_passed;
  int    tests_failed;

  task automatic fail(input string message);
    errors++;
    if (errors < 100) begin
      $display("ERROR [%s] %t: %s", test_name, $time, message);
    end
  endtask

  task automatic test_begin(input string name);
    test_name = name;
    test_errors_start = errors;
  endtask

  task automatic test_end();
    if (errors == test_errors_start) begin
      tests_passed++;
      $display("PASS %s", test_name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d errors)", test_name, errors - test_errors_start);
    end
  endtask

  // reference model of the store words
  logic [63:0] model [0:RECORDS-1];
  int          model_saturations;

  task automatic model_fill_zero();
    for (int bin = 0; bin < RECORDS; bin++) begin
      model[bin] = 64'd0;
    end
  endtask

  task automatic model_hit(input logic [11:0] bin, input logic [13:0] sample);
    logic [39:0] sum;
    logic [23:0] count;
    sum = model[bin][63:24];
    count = model[bin][23:0];
    if (count == 24'hFFFFFF) begin
      model_saturations++;
    end else begin
      model[bin] = {sum + {{26{sample[13]}}, sample}, count + 24'd1};
    end
  endtask

  task automatic check_memory(input string what);
    int shown;
    shown = 0;
    for (int bin = 0; bin < RECORDS; bin++) begin
      if (sram_word(bin % 8, bin / 8) !== model[bin]) begin
        if (shown < 5) begin
          fail($sformatf("%s: bin %0d holds %h, expected %h", what, bin, sram_word(bin % 8, bin / 8), model[bin]));
        end else begin
          errors++;
        end
        shown++;
      end
    end
  endtask

  task automatic fill_memory_random();
    for (int bin = 0; bin < RECORDS; bin++) begin
      sram_put(bin % 8, bin / 8, {$urandom, $urandom});
    end
  endtask

  task automatic copy_memory_to_model();
    for (int bin = 0; bin < RECORDS; bin++) begin
      model[bin] = sram_word(bin % 8, bin / 8);
    end
  endtask

  // edge numbering, the next rising edge has number edge_number
  int edge_number;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  // event counters
  int count_arm_accept;
  int count_refused;
  int count_discard;
  int count_saturated;
  int count_bist_start;
  int count_bist_done;
  int count_bist_en_changes;
  int bist_start_edge;
  int bist_done_edge;
  int done_rise_edge;
  logic done_previous;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (arm_accept === 1'b1) count_arm_accept++;
      if (refused_pulse === 1'b1) count_refused++;
      if (discard_pulse === 1'b1) count_discard++;
      if (saturated_pulse === 1'b1) count_saturated++;
      if (bist_start === 1'b1) begin
        count_bist_start++;
        bist_start_edge = edge_number - 1;
      end
      if (bist_done === 1'b1) begin
        count_bist_done++;
        bist_done_edge = edge_number - 1;
      end
      if ((done === 1'b1) && (done_previous !== 1'b1)) begin
        done_rise_edge = edge_number - 1;
      end
    end
    done_previous = done;
  end

  // macro pin rules
  // Sampled mid-cycle, so each sample is what the macro sees at the next edge.
  logic [7:0] previous_bist_en;
  logic [7:0] previous_men;
  logic [7:0] previous_bist_men;
  logic [7:0] functional_reads;
  logic [7:0] functional_writes;
  int         last_functional_write_edge;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (has_unknown({pin_men, pin_bist_men, pin_bist_en})) begin
        fail("bank enable unknown");
      end
      for (int bank = 0; bank < 8; bank++) begin
        if (pin_bist_en[bank] !== previous_bist_en[bank]) begin
          count_bist_en_changes++;
          if ((previous_men[bank] !== 1'b0) || (previous_bist_men[bank] !== 1'b0) || (pin_men[bank] !== 1'b0) || (pin_bist_men[bank] !== 1'b0)) begin
            fail($sformatf("bank %0d A_BIST_EN changed without A_MEN and A_BIST_MEN low on each side", bank));
          end
        end
      end
      functional_reads = pin_men & pin_ren & ~pin_bist_en;
      functional_writes = pin_men & pin_wen & ~pin_bist_en;
      if ((functional_reads != 8'd0) && (dut.next_edge_even !== 1'b1)) begin
        fail("bank read on an odd edge");
      end
      if ((functional_writes != 8'd0) && (dut.clear_run !== 1'b1) && (dut.next_edge_even !== 1'b0)) begin
        fail("bank write on an even edge");
      end
      if ((functional_writes != 8'd0) && (functional_writes != 8'hFF)) begin
        last_functional_write_edge = edge_number;
      end
      if ((test_mode === 1'b1) && ((pin_men != 8'd0) || (pin_bist_men != 8'd0))) begin
        fail("bank accessed in test mode");
      end
    end
    previous_bist_en = pin_bist_en;
    previous_men = pin_men;
    previous_bist_men = pin_bist_men;
  end

  // clear runs
  int clear_run_length;
  int clear_runs;
  int clear_last_length;
  int clear_first_edge;
  int clear_last_edge;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      clear_run_length = 0;
    end else if ((pin_men == 8'hFF) && (pin_wen == 8'hFF) && (pin_bist_en == 8'd0)) begin
      if (clear_run_length == 0) begin
        clear_first_edge = edge_number;
        if (dut.next_edge_even !== 1'b1) begin
          fail("clear starts on an odd edge");
        end
      end
      for (int bank = 0; bank < 8; bank++) begin
        if (pin_addr[bank*9 +: 9] != clear_run_length[8:0]) begin
          fail($sformatf("clear of bank %0d at word %0d, expected %0d", bank, pin_addr[bank*9 +: 9], clear_run_length));
        end
        if (pin_din[bank*64 +: 64] != 64'd0) begin
          fail("clear writes a nonzero word");
        end
      end
      clear_last_edge = edge_number;
      clear_run_length++;
    end else if (clear_run_length != 0) begin
      clear_last_length = clear_run_length;
      clear_runs++;
      clear_run_length = 0;
    end
  end

  // strobe schedule
  // Every strobe sent during a checked sequence books its read and its write
  // at the edges the schedule gives, and the pins must match them exactly.
  bit          schedule_check;
  logic [12:0] booked_read [0:63];
  logic [12:0] booked_write [0:63];
  int          last_read_edge;
  int          last_write_edge;
  int          last_bin;
  int          expected_forwards;
  int          observed_forwards;
  int          first_capture_edge;
  int          first_write_edge;

  task automatic schedule_reset();
    for (int slot = 0; slot < 64; slot++) begin
      booked_read[slot] = '0;
      booked_write[slot] = '0;
    end
    last_read_edge = -10;
    last_write_edge = -10;
    last_bin = -1;
    expected_forwards = 0;
    observed_forwards = 0;
    first_capture_edge = -1;
    first_write_edge = -1;
  endtask

  task automatic book_strobe(input logic [11:0] bin);
    int capture_edge;
    int read_edge;
    int write_edge;
    capture_edge = edge_number;
    if (dut.next_edge_even === 1'b1) begin
      read_edge = capture_edge + 2;
    end else begin
      read_edge = capture_edge + 1;
    end
    write_edge = read_edge + 3;
    booked_read[read_edge % 64] = {1'b1, bin};
    booked_write[write_edge % 64] = {1'b1, bin};
    if ((read_edge == last_read_edge + 2) && (bin == last_bin)) begin
      expected_forwards++;
    end
    if (first_capture_edge < 0) begin
      first_capture_edge = capture_edge;
      first_write_edge = write_edge;
    end
    last_read_edge = read_edge;
    last_write_edge = write_edge;
    last_bin = bin;
  endtask

  task automatic check_booked(input logic [12:0] booking, input logic [7:0] access, input string kind);
    int bank;
    int word;
    bank = booking[2:0];
    word = booking[11:3];
    if (booking[12]) begin
      if (access != (8'd1 << bank)) begin
        fail($sformatf("%s of bin %0d expected at edge %0d, banks %b accessed", kind, booking[11:0], edge_number, access));
      end else if (pin_addr[bank*9 +: 9] != word[8:0]) begin
        fail($sformatf("%s of bin %0d at word %0d", kind, booking[11:0], pin_addr[bank*9 +: 9]));
      end
    end else if (access != 8'd0) begin
      fail($sformatf("unbooked %s at edge %0d, banks %b", kind, edge_number, access));
    end
  endtask

  always @(negedge clk) begin
    if ((rst_n === 1'b1) && schedule_check) begin
      check_booked(booked_read[edge_number % 64], pin_men & pin_ren & ~pin_bist_en, "read");
      check_booked(booked_write[edge_number % 64], pin_men & pin_wen & ~pin_bist_en, "write");
      booked_read[edge_number % 64] = '0;
      booked_write[edge_number % 64] = '0;
      if ((dut.merge_strobe === 1'b1) && (dut.merge_forward === 1'b1)) begin
        observed_forwards++;
      end
    end
  end

  // readout receiver, sampling on the rd_clk rising edge
  logic [7:0] received [0:BYTES-1];
  int         received_count;
  int         received_gaps;
  bit         receiver_on;

  always @(posedge rd_divider) begin
    if (receiver_on) begin
      if (rd_valid === 1'b1) begin
        if (received_count < BYTES) begin
          received[received_count] = rd_data;
        end
        received_count++;
      end else if ((received_count > 0) && (received_count < BYTES)) begin
        received_gaps++;
      end
    end
  end

  // serializer and port register edges
  logic [8:0] previous_serial;
  logic [8:0] previous_port;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (({u_readout.serial_valid, u_readout.serial_byte} !== previous_serial) && (rd_divider !== 1'b1)) begin
        fail("serializer output moved on a falling rd_clk edge");
      end
      if (({rd_valid, rd_data} !== previous_port) && (rd_divider !== 1'b0)) begin
        fail("port register moved on a rising rd_clk edge");
      end
    end
    previous_serial = {u_readout.serial_valid, u_readout.serial_byte};
    previous_port = {rd_valid, rd_data};
  end

  // stuck-at faults for the memory test
  int   fault_count;
  int   fault_bank [0:7];
  int   fault_word [0:7];
  int   fault_bit [0:7];
  logic fault_value [0:7];
  bit   faults_on;

  task automatic apply_faults();
    logic [63:0] word_value;
    for (int fault = 0; fault < fault_count; fault++) begin
      word_value = sram_word(fault_bank[fault], fault_word[fault]);
      word_value[fault_bit[fault]] = fault_value[fault];
      sram_put(fault_bank[fault], fault_word[fault], word_value);
    end
  endtask

  always @(negedge clk) begin
    if (faults_on) begin
      apply_faults();
    end
  end

  // march c- reference, first failing word of each bank in test order
  logic [7:0] reference_fail;
  logic [8:0] reference_addr [0:7];

  function automatic logic [63:0] march_pattern(input bit checkerboard, input int word, input bit value);
    logic [63:0] background;
    if (!checkerboard) begin
      background = 64'd0;
    end else if (word % 2 == 1) begin
      background = {16{4'hA}};
    end else begin
      background = {16{4'h5}};
    end
    return background ^ {64{value}};
  endfunction

  task automatic march_reference();
    logic [63:0] stored [0:7];
    int          word;
    int          read_value;
    int          write_value;
    logic [63:0] actual;
    reference_fail = 8'd0;
    for (int bank = 0; bank < 8; bank++) begin
      reference_addr[bank] = 9'd0;
    end
    for (int checkerboard = 0; checkerboard < 2; checkerboard++) begin
      for (int element = 0; element < 6; element++) begin
        case (element)
          0: begin read_value = -1; write_value = 0; end
          1: begin read_value = 0; write_value = 1; end
          2: begin read_value = 1; write_value = 0; end
          3: begin read_value = 0; write_value = 1; end
          4: begin read_value = 1; write_value = 0; end
          default: begin read_value = 0; write_value = -1; end
        endcase
        for (int step = 0; step < 512; step++) begin
          word = ((element == 3) || (element == 4)) ? 511 - step : step;
          for (int fault = 0; fault < fault_count; fault++) begin
            if (fault_word[fault] == word) begin
              if (read_value >= 0) begin
                actual = stored[fault];
                actual[fault_bit[fault]] = fault_value[fault];
                if ((actual != march_pattern(checkerboard, word, read_value)) && !reference_fail[fault_bank[fault]]) begin
                  reference_fail[fault_bank[fault]] = 1'b1;
                  reference_addr[fault_bank[fault]] = word;
                end
              end
              if (write_value >= 0) begin
                stored[fault] = march_pattern(checkerboard, word, write_value);
              end
            end
          end
        end
      end
    end
  endtask

  // stimulus
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_parity(input bit even);
    while (dut.next_edge_even !== even) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_state(input logic [2:0] value, input int limit);
    int waited;
    waited = 0;
    while ((state !== value) && (waited < limit)) begin
      @(negedge clk);
      waited++;
    end
    if (state !== value) begin
      fail($sformatf("state %0d not reached, state is %0d", value, state));
    end
  endtask

  task automatic wait_done(input int limit);
    int waited;
    waited = 0;
    while ((done !== 1'b1) && (waited < limit)) begin
      @(negedge clk);
      waited++;
    end
    if (done !== 1'b1) begin
      fail("DONE not raised");
    end
  endtask

  // one strobe, then one empty cycle, ending on a falling edge
  task automatic strobe(input logic [11:0] bin, input logic [13:0] sample, input bit counted);
    in_valid = 1'b1;
    in_bin = bin;
    in_sample = sample;
    if (schedule_check) begin
      book_strobe(bin);
    end
    if (counted) begin
      model_hit(bin, sample);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_bin = $urandom;
    in_sample = $urandom;
    @(negedge clk);
  endtask

  task automatic request_arm(input int target);
    strobe_target = target;
    arm_req = 1'b1;
    @(negedge clk);
    arm_req = 1'b0;
  endtask

  task automatic request_readout();
    readout_req = 1'b1;
    @(negedge clk);
    readout_req = 1'b0;
  endtask

  task automatic request_mbist();
    mbist_req = 1'b1;
    @(negedge clk);
    mbist_req = 1'b0;
  endtask

  task automatic start_acquisition(input int target);
    int accepts_before;
    accepts_before = count_arm_accept;
    request_arm(target);
    wait_state(STATE_ACQUIRE, 600);
    if (count_arm_accept != accepts_before + 1) begin
      fail("arm not accepted");
    end
    model_fill_zero();
    model_saturations = 0;
  endtask

  task automatic finish_acquisition(input int target);
    wait_done(200);
    if (state !== STATE_IDLE) begin
      fail("state not idle after DONE");
    end
    if (accepted_count !== target) begin
      fail($sformatf("accepted count %0d, expected %0d", accepted_count, target));
    end
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    cycles(3);
    rst_n = 1'b1;
    cycles(2);
  endtask

  function automatic logic [13:0] random_sample();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) begin
      return 14'h2000;
    end else if (pick == 1) begin
      return 14'h1FFF;
    end else begin
      return $urandom;
    end
  endfunction

  // tests
  localparam logic [11:0] BIN_A = 12'd1234;
  localparam logic [11:0] BIN_B = 12'd777;
  localparam logic [11:0] BIN_A_WORD = BIN_A + 12'd8;

  logic [11:0] sequence_bins [0:31];
  int          sequence_gaps [0:31];
  int          sequence_length;

  task automatic run_sequence(input string name, input bit first_even);
    if (first_even) begin
      test_begin($sformatf("rmw %s, first strobe held for alignment", name));
    end else begin
      test_begin($sformatf("rmw %s, first strobe aligned", name));
    end
    start_acquisition(sequence_length);
    schedule_reset();
    schedule_check = 1'b1;
    wait_parity(first_even);
    for (int index = 0; index < sequence_length; index++) begin
      strobe(sequence_bins[index], random_sample(), 1'b1);
      cycles(sequence_gaps[index]);
    end
    finish_acquisition(sequence_length);
    cycles(4);
    schedule_check = 1'b0;
    for (int slot = 0; slot < 64; slot++) begin
      if (booked_read[slot][12] || booked_write[slot][12]) begin
        fail("booked bank access never seen");
      end
    end
    if (observed_forwards != expected_forwards) begin
      fail($sformatf("%0d forwarded strobes, expected %0d", observed_forwards, expected_forwards));
    end
    if (done_rise_edge != last_write_edge + 1) begin
      fail($sformatf("DONE rose at edge %0d, last write at %0d", done_rise_edge, last_write_edge));
    end
    $display("  strobe captured at edge %0d, written at %0d, %0d forwarded", first_capture_edge, first_write_edge, observed_forwards);
    check_memory("after sequence");
    test_end();
  endtask

  task automatic set_sequence(input int length);
    sequence_length = length;
    for (int index = 0; index < 32; index++) begin
      sequence_gaps[index] = 0;
    end
  endtask

  task automatic test_sequences();
    for (int first_even = 0; first_even < 2; first_even++) begin
      set_sequence(3);
      sequence_bins[0] = BIN_A;
      sequence_bins[1] = BIN_A;
      sequence_bins[2] = BIN_A;
      run_sequence("A,A,A", first_even);

      set_sequence(3);
      sequence_bins[0] = BIN_A;
      sequence_bins[1] = BIN_B;
      sequence_bins[2] = BIN_A;
      run_sequence("A,B,A", first_even);

      set_sequence(3);
      sequence_bins[0] = BIN_A;
      sequence_bins[1] = BIN_A_WORD;
      sequence_bins[2] = BIN_A;
      run_sequence("A,B,A with B in the bank of A", first_even);

      set_sequence(2);
      sequence_bins[0] = BIN_A;
      sequence_bins[1] = BIN_A;
      sequence_gaps[0] = 2;
      run_sequence("A,idle,A", first_even);

      set_sequence(3);
      sequence_bins[0] = BIN_A;
      sequence_bins[1] = BIN_B;
      sequence_bins[2] = BIN_B;
      run_sequence("A,B,B", first_even);

      set_sequence(16);
      for (int index = 0; index < 16; index++) begin
        sequence_bins[index] = 12'd2000 + (index % 8);
      end
      run_sequence("all banks in turn", first_even);

      set_sequence(7);
      sequence_bins[0] = 12'd5;
      sequence_bins[1] = 12'd13;
      sequence_bins[2] = 12'd21;
      sequence_bins[3] = 12'd4093;
      sequence_bins[4] = 12'd5;
      sequence_bins[5] = 12'd5;
      sequence_bins[6] = 12'd13;
      run_sequence("same bank other words", first_even);

      set_sequence(5);
      for (int index = 0; index < 5; index++) begin
        sequence_bins[index] = BIN_A;
        sequence_gaps[index] = 1;
      end
      run_sequence("A,A,A,A three cycles apart", first_even);
    end
  endtask

  task automatic test_random();
    logic [11:0] pool [0:7];
    logic [11:0] bin;
    int          target;
    test_begin("rmw random bins and spacing");
    pool[0] = BIN_A;
    pool[1] = BIN_A_WORD;
    pool[2] = BIN_B;
    pool[3] = 12'd0;
    pool[4] = 12'd4095;
    pool[5] = 12'd4087;
    target = 3000;
    start_acquisition(target);
    schedule_reset();
    schedule_check = 1'b1;
    for (int index = 0; index < target; index++) begin
      if ($urandom_range(0, 3) == 0) begin
        bin = $urandom;
      end else begin
        bin = pool[$urandom_range(0, 5)];
      end
      strobe(bin, random_sample(), 1'b1);
      cycles($urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0);
    end
    finish_acquisition(target);
    cycles(4);
    schedule_check = 1'b0;
    if (observed_forwards != expected_forwards) begin
      fail($sformatf("%0d forwarded strobes, expected %0d", observed_forwards, expected_forwards));
    end
    $display("  %0d strobes, %0d forwarded", target, observed_forwards);
    check_memory("after random run");
    test_end();
  endtask

  task automatic test_saturation();
    logic [11:0] bin;
    logic [63:0] preload;
    int          saturated_before;
    test_begin("count saturation");
    bin = 12'd3001;
    preload = {-40'sd123456, 24'hFFFFFE};
    start_acquisition(6);
    sram_put(bin % 8, bin / 8, preload);
    model[bin] = preload;
    saturated_before = count_saturated;
    schedule_reset();
    schedule_check = 1'b1;
    strobe(bin, 14'h1FFF, 1'b1);
    strobe(bin, 14'h2000, 1'b1);
    strobe(bin, 14'h0001, 1'b1);
    cycles(2);
    strobe(bin, 14'h0005, 1'b1);
    strobe(bin + 12'd1, 14'h0007, 1'b1);
    strobe(bin, 14'h0003, 1'b1);
    finish_acquisition(6);
    cycles(4);
    schedule_check = 1'b0;
    if (count_saturated - saturated_before != model_saturations) begin
      fail($sformatf("%0d saturated hits, expected %0d", count_saturated - saturated_before, model_saturations));
    end
    if (model[bin][23:0] != 24'hFFFFFF) begin
      fail("reference count not saturated");
    end
    check_memory("after saturation");
    test_end();
  endtask

  task automatic test_sum_boundaries();
    logic [39:0] base;
    logic [63:0] preload;
    logic [11:0] bin;
    int          bin_count;
    test_begin("sum carry and borrow across every upper bit");
    bin_count = 0;
    start_acquisition(26 * 2 * 3);
    for (int position = 14; position < 40; position++) begin
      for (int side = 0; side < 2; side++) begin
        base = 40'd1 << position;
        if (side == 1) begin
          base = -base;
        end
        base = base + 40'd3 - 40'd6 * side;
        bin = 12'd100 + bin_count * 9;
        preload = {base, 24'd7};
        sram_put(bin % 8, bin / 8, preload);
        model[bin] = preload;
        bin_count++;
      end
    end
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < bin_count; index++) begin
        bin = 12'd100 + index * 9;
        if ((index + round) % 2 == 0) begin
          strobe(bin, 14'h2000, 1'b1);
        end else begin
          strobe(bin, 14'h1FFF, 1'b1);
        end
      end
    end
    finish_acquisition(26 * 2 * 3);
    check_memory("after boundary sums");
    test_end();
  endtask

  task automatic receive_records(input string what);
    logic [63:0] record;
    int          shown;
    received_count = 0;
    received_gaps = 0;
    receiver_on = 1'b1;
    request_readout();
    if (state !== STATE_READOUT) begin
      fail("readout not started");
    end
    wait_state(STATE_IDLE, BYTES * 2 + 200);
    cycles(40);
    receiver_on = 1'b0;
    if (received_count != BYTES) begin
      fail($sformatf("%s: %0d bytes received, expected %0d", what, received_count, BYTES));
    end
    if (received_gaps != 0) begin
      fail($sformatf("%s: %0d gaps in the record stream", what, received_gaps));
    end
    shown = 0;
    for (int bin = 0; bin < RECORDS; bin++) begin
      for (int index = 0; index < 8; index++) begin
        record[63 - 8*index -: 8] = received[bin*8 + index];
      end
      if (record !== model[bin]) begin
        if (shown < 5) begin
          fail($sformatf("%s: record %0d is %h, expected %h", what, bin, record, model[bin]));
        end
        shown++;
      end
    end
    if (done !== 1'b1) begin
      fail("DONE cleared by readout");
    end
  endtask

  task automatic test_readout();
    test_begin("readout of all records, byte order and stream");
    receive_records("first readout");
    receive_records("second readout");
    test_end();
  endtask

  task automatic test_refusals();
    int refused_before;
    int accepts_before;
    int starts_before;
    int accepted_before;

    test_begin("readout refused before DONE");
    apply_reset();
    refused_before = count_refused;
    request_readout();
    cycles(20);
    if (count_refused != refused_before + 1) begin
      fail("readout before DONE not refused");
    end
    if ((state !== STATE_IDLE) || (rec_valid !== 1'b0)) begin
      fail("refused readout changed the store");
    end
    test_end();

    test_begin("arm, readout and MBIST refused during acquisition");
    start_acquisition(60);
    for (int index = 0; index < 30; index++) begin
      strobe($urandom_range(0, 63), random_sample(), 1'b1);
    end
    cycles(4);
    refused_before = count_refused;
    accepts_before = count_arm_accept;
    starts_before = count_bist_start;
    accepted_before = accepted_count;
    request_arm(5);
    cycles(2);
    if (count_refused != refused_before + 1) begin
      fail("arm during acquisition not refused");
    end
    request_mbist();
    cycles(2);
    if (count_refused != refused_before + 2) begin
      fail("MBIST during acquisition not refused");
    end
    request_readout();
    cycles(2);
    if (count_refused != refused_before + 3) begin
      fail("readout during acquisition not refused");
    end
    if ((count_arm_accept != accepts_before) || (count_bist_start != starts_before) || (bist_busy !== 1'b0)) begin
      fail("refused request started something");
    end
    if ((state !== STATE_ACQUIRE) || (accepted_count != accepted_before) || (done !== 1'b0)) begin
      fail("refused request changed the acquisition");
    end
    for (int index = 0; index < 30; index++) begin
      strobe($urandom_range(0, 63), random_sample(), 1'b1);
    end
    finish_acquisition(60);
    check_memory("records after refusals");
    test_end();

    test_begin("MBIST, arm and readout refused during clear");
    refused_before = count_refused;
    starts_before = count_bist_start;
    request_arm(8);
    cycles(5);
    if ((state !== STATE_CLEAR) || (dut.clear_run !== 1'b1)) begin
      fail("clear not running");
    end
    request_mbist();
    cycles(1);
    request_arm(3);
    cycles(1);
    request_readout();
    cycles(2);
    if (count_refused != refused_before + 3) begin
      fail($sformatf("%0d refusals during clear, expected 3", count_refused - refused_before));
    end
    if ((state !== STATE_CLEAR) || (count_bist_start != starts_before)) begin
      fail("refused request changed the clear");
    end
    wait_state(STATE_ACQUIRE, 600);
    if (clear_last_length != 512) begin
      fail($sformatf("clear ran %0d cycles", clear_last_length));
    end
    model_fill_zero();
    for (int index = 0; index < 8; index++) begin
      strobe($urandom, random_sample(), 1'b1);
    end
    finish_acquisition(8);
    check_memory("records after refusals in clear");
    test_end();

    test_begin("arm wins over MBIST in one cycle");
    refused_before = count_refused;
    accepts_before = count_arm_accept;
    starts_before = count_bist_start;
    strobe_target = 0;
    arm_req = 1'b1;
    mbist_req = 1'b1;
    @(negedge clk);
    arm_req = 1'b0;
    mbist_req = 1'b0;
    cycles(2);
    if ((count_arm_accept != accepts_before + 1) || (count_refused != refused_before + 1) || (count_bist_start != starts_before)) begin
      fail("arm and MBIST in one cycle not resolved to arm");
    end
    wait_done(700);
    test_end();
  endtask

  task automatic test_clear();
    int runs_before;
    test_begin("clear of all banks and target 0");
    fill_memory_random();
    runs_before = clear_runs;
    request_arm(0);
    wait_done(700);
    cycles(2);
    if (clear_runs != runs_before + 1) begin
      fail("no clear run seen");
    end
    if (clear_last_length != 512) begin
      fail($sformatf("clear ran %0d cycles", clear_last_length));
    end
    if (done_rise_edge != clear_last_edge + 1) begin
      fail($sformatf("DONE at edge %0d, clear ended at %0d", done_rise_edge, clear_last_edge));
    end
    if (accepted_count !== 24'd0) begin
      fail("accepted count not cleared");
    end
    model_fill_zero();
    check_memory("after clear");
    test_end();

    test_begin("clear after abort waits for the write in flight");
    start_acquisition(10);
    schedule_reset();
    schedule_check = 1'b1;
    strobe(12'd3, 14'd100, 1'b1);
    schedule_check = 1'b0;
    while (edge_number <= last_read_edge) begin
      @(negedge clk);
    end
    acq_abort = 1'b1;
    @(negedge clk);
    acq_abort = 1'b0;
    if ((state !== STATE_IDLE) || (done !== 1'b0)) begin
      fail("abort did not return to idle");
    end
    request_arm(0);
    wait_done(700);
    if (last_functional_write_edge != last_write_edge) begin
      fail($sformatf("write in flight at edge %0d, expected %0d", last_functional_write_edge, last_write_edge));
    end
    if (clear_first_edge <= last_write_edge) begin
      fail($sformatf("clear started at edge %0d, before the write at %0d", clear_first_edge, last_write_edge));
    end
    model_fill_zero();
    check_memory("after clear behind a write");
    test_end();
  endtask

  task automatic test_abort();
    int discard_before;
    int accepted_before;
    int refused_before;
    int abort_edge;
    test_begin("abort during acquisition");
    start_acquisition(100);
    for (int index = 0; index < 10; index++) begin
      strobe($urandom, random_sample(), 1'b1);
    end
    cycles(6);
    accepted_before = accepted_count;
    acq_abort = 1'b1;
    @(negedge clk);
    if ((state !== STATE_IDLE) || (done !== 1'b0)) begin
      fail("abort did not return to idle with DONE low");
    end
    discard_before = count_discard;
    for (int index = 0; index < 4; index++) begin
      strobe($urandom, random_sample(), 1'b0);
    end
    cycles(3);
    if (count_discard != discard_before) begin
      fail("strobe reached the store with its input stage in reset");
    end
    acq_abort = 1'b0;
    strobe($urandom, random_sample(), 1'b0);
    cycles(3);
    if (count_discard != discard_before + 1) begin
      fail("strobe in the first cycle after abort not discarded");
    end
    if (accepted_count != accepted_before) begin
      fail("accepted count moved after abort");
    end
    refused_before = count_refused;
    request_readout();
    cycles(2);
    if (count_refused != refused_before + 1) begin
      fail("readout after abort not refused");
    end
    check_memory("records written before abort");
    test_end();

    test_begin("abort during clear");
    request_arm(4);
    cycles(100);
    abort_edge = edge_number;
    acq_abort = 1'b1;
    @(negedge clk);
    acq_abort = 1'b0;
    if ((state !== STATE_IDLE) || (done !== 1'b0) || (dut.clear_run !== 1'b0)) begin
      fail("abort did not stop the clear");
    end
    cycles(4);
    if (clear_last_length != abort_edge - clear_first_edge + 1) begin
      fail($sformatf("aborted clear ran %0d cycles, abort at edge %0d", clear_last_length, abort_edge));
    end
    start_acquisition(4);
    for (int index = 0; index < 4; index++) begin
      strobe($urandom, random_sample(), 1'b1);
    end
    finish_acquisition(4);
    check_memory("after arm behind an aborted clear");
    test_end();
  endtask

  task automatic test_mbist_clean();
    int changes_before;
    int cycles_taken;
    test_begin("MBIST on clean banks");
    fill_memory_random();
    changes_before = count_bist_en_changes;
    request_mbist();
    if ((state !== STATE_BIST) || (done !== 1'b0)) begin
      fail("MBIST not started");
    end
    wait_state(STATE_IDLE, 11000);
    cycles(4);
    cycles_taken = bist_done_edge - bist_start_edge;
    $display("  march took %0d cycles", cycles_taken);
    if ((cycles_taken < 10240) || (cycles_taken > 10250)) begin
      fail($sformatf("march took %0d cycles", cycles_taken));
    end
    if ((mbist_result_valid !== 1'b1) || (mbist_result_pass !== 1'b1) || (mbist_bank_fail !== 8'd0) || (mbist_fail_addr !== '0)) begin
      fail($sformatf("MBIST result valid %b pass %b banks %b", mbist_result_valid, mbist_result_pass, mbist_bank_fail));
    end
    if (count_bist_en_changes != changes_before + 16) begin
      fail($sformatf("%0d A_BIST_EN changes, expected 16", count_bist_en_changes - changes_before));
    end
    for (int bin = 0; bin < RECORDS; bin++) begin
      model[bin] = march_pattern(1'b1, bin / 8, 1'b0);
    end
    check_memory("after MBIST");
    test_end();
  endtask

  task automatic test_mbist_fault();
    test_begin("MBIST fault detection");
    fault_count = 3;
    fault_bank[0] = 5;
    fault_word[0] = 300;
    fault_bit[0] = 17;
    fault_value[0] = 1'b1;
    fault_bank[1] = 5;
    fault_word[1] = 100;
    fault_bit[1] = 40;
    fault_value[1] = 1'b0;
    fault_bank[2] = 2;
    fault_word[2] = 7;
    fault_bit[2] = 63;
    fault_value[2] = 1'b0;
    march_reference();
    faults_on = 1'b1;
    request_mbist();
    wait_state(STATE_IDLE, 11000);
    faults_on = 1'b0;
    cycles(4);
    if ((mbist_result_valid !== 1'b1) || (mbist_result_pass !== 1'b0)) begin
      fail("MBIST did not report a failure");
    end
    if (mbist_bank_fail !== reference_fail) begin
      fail($sformatf("failing banks %b, expected %b", mbist_bank_fail, reference_fail));
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (mbist_fail_addr[bank*9 +: 9] !== reference_addr[bank]) begin
        fail($sformatf("bank %0d first failure at word %0d, expected %0d", bank, mbist_fail_addr[bank*9 +: 9], reference_addr[bank]));
      end
    end
    $display("  failing banks %b, bank 5 at word %0d, bank 2 at word %0d", mbist_bank_fail, mbist_fail_addr[5*9 +: 9], mbist_fail_addr[2*9 +: 9]);
    test_end();
  endtask

  task automatic test_test_mode();
    test_begin("no bank access in test mode");
    fill_memory_random();
    copy_memory_to_model();
    test_mode = 1'b1;
    request_arm(2);
    wait_state(STATE_ACQUIRE, 600);
    strobe(BIN_A, 14'd11, 1'b0);
    strobe(BIN_B, 14'd12, 1'b0);
    wait_done(200);
    request_mbist();
    wait_state(STATE_IDLE, 11000);
    check_memory("after test mode");
    test_mode = 1'b0;
    apply_reset();
    test_end();
  endtask

  task automatic test_reset_in_traffic();
    int discard_before;
    test_begin("reset during acquisition and first cycle after it");
    start_acquisition(50);
    for (int index = 0; index < 10; index++) begin
      strobe($urandom, random_sample(), 1'b1);
    end
    in_valid = 1'b1;
    #2;
    rst_n = 1'b0;
    #1;
    if ((state !== STATE_IDLE) || (done !== 1'b0) || (rec_valid !== 1'b0) || (dut.clear_run !== 1'b0) || (dut.align_valid !== 1'b0)) begin
      fail("reset values not taken");
    end
    @(negedge clk);
    cycles(2);
    if ((dut.align_valid !== 1'b0) || (dut.capture_strobe !== 1'b0) || (pin_men !== 8'd0)) begin
      fail("strobe taken during reset");
    end
    rst_n = 1'b1;
    in_valid = 1'b0;
    discard_before = count_discard;
    strobe($urandom, random_sample(), 1'b0);
    cycles(2);
    if (count_discard != discard_before + 1) begin
      fail("strobe in the first cycle after reset not discarded");
    end
    start_acquisition(5);
    for (int index = 0; index < 5; index++) begin
      strobe($urandom, random_sample(), 1'b1);
    end
    finish_acquisition(5);
    check_memory("after reset in traffic");
    test_end();
  endtask

  task automatic test_reset_values();
    test_begin("outputs known after reset");
    if (has_unknown({arm_accept, state, done, refused_pulse, saturated_pulse, discard_pulse, accepted_count, rec_valid, rec_data, bist_start}) || has_unknown(bank_dout)) begin
      fail("store output unknown after reset");
    end
    if (has_unknown({bist_busy, bist_done, bist_en, bist_men, bist_wen, bist_ren, bist_addr, bist_din, mbist_result_valid, mbist_result_pass, mbist_bank_fail, mbist_fail_addr})) begin
      fail("MBIST output unknown after reset");
    end
    if (has_unknown({rec_ready, rd_valid, rd_data})) begin
      fail("readout output unknown after reset");
    end
    if ((state !== STATE_IDLE) || (done !== 1'b0)) begin
      fail("store not idle after reset");
    end
    test_end();
  endtask

  // main sequence
  initial begin
    $timeformat(-9, 0, " ns", 0);
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_bin = '0;
    in_sample = '0;
    arm_req = 1'b0;
    readout_req = 1'b0;
    mbist_req = 1'b0;
    acq_abort = 1'b0;
    strobe_target = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    receiver_on = 1'b0;
    faults_on = 1'b0;
    fault_count = 0;
    schedule_check = 1'b0;
    schedule_reset();
    cycles(4);
    rst_n = 1'b1;
    cycles(2);

    test_reset_values();
    test_sequences();
    test_saturation();
    test_sum_boundaries();
    test_random();
    test_readout();
    test_refusals();
    test_clear();
    test_abort();
    test_mbist_clean();
    test_mbist_fault();
    test_test_mode();
    test_reset_in_traffic();

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR timeout");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
