  // bin mapping with M = 1, N = 1, F = 0, K = 2^16 and s = 20, so bin = t >> 4, for a constant reference phase
  localparam logic [31:0] LINE_TIME_STEP = 32'd12;
  localparam logic [13:0] LINE_SAMPLE = -14'sd3001;
  localparam logic [11:0] LINE_I = 12'd1000;
  localparam logic [11:0] LINE_Q = 12'd500;

  task automatic configure_line(input logic [31:0] target);
    spi_write(ADDR_STROBE_TARGET, target);
    spi_write(ADDR_PERIOD_M, 32'd1);
    spi_write(ADDR_PERIOD_N, 32'd1);
    spi_write(ADDR_PHASE_STEP, 32'd0);
    spi_write(ADDR_TIME_STEP, LINE_TIME_STEP);
    spi_write(ADDR_BIN_SCALE, 32'h0001_0000);
    spi_write(ADDR_BIN_SHIFT, 32'd20);
    source_word = {2'b10, LINE_SAMPLE, LINE_I, LINE_Q};
  endtask

  // records after `count` accepted strobes of the constant line, the first of them the unwrap's first
  task automatic expect_line_records(input int count);
    longint t;
    int bin;
    logic [39:0] sum;
    logic [23:0] hits;
    for (int k = 0; k < RECORDS; k++)
      case_records[k] = 64'd0;
    t = 0;
    for (int k = 0; k < count; k++) begin
      if (k > 0)
        t = t + longint'(LINE_TIME_STEP);
      if (t >= 65536)
        t = t - 65536;
      bin = int'(t >> 4) & 12'hFFF;
      hits = case_records[bin][23:0] + 24'd1;
      sum = 40'(signed'(hits)) * 40'(signed'(LINE_SAMPLE));
      case_records[bin] = {sum, hits};
    end
  endtask

  // records of `count` accepted strobes of a constant reference with time step `step`, the first at t = 0
  task automatic expect_stepped_records(input int count, input logic [13:0] sample, input longint step,
                                        input longint period_n, input longint scale, input int shift);
    longint full;
    longint t;
    int bin;
    full = period_n <<< 16;
    for (int k = 0; k < RECORDS; k++)
      case_records[k] = 64'd0;
    t = 0;
    for (int k = 0; k < count; k++) begin
      if (k > 0)
        t = t + step;
      if (t >= full)
        t = t - full;
      bin = int'(((t * scale) >> shift) & 64'hFFF);
      case_records[bin] = {case_records[bin][63:24] + 40'(signed'(sample)), case_records[bin][23:0] + 24'd1};
    end
  endtask

  // bit-exact front pipeline for generated strobes, whose CORDIC_ITERATIONS must follow the design's default
  localparam int CORDIC_ITERATIONS = 12;

  function automatic longint wrap_bits(input longint value, input int bits);
    longint field;
    field = value & ((64'sd1 <<< bits) - 1);
    if (field >= (64'sd1 <<< (bits - 1)))
      field = field - (64'sd1 <<< bits);
    return field;
  endfunction

  function automatic longint saturate_bits(input longint value, input int bits);
    if (value > (64'sd1 <<< (bits - 1)) - 1)
      return (64'sd1 <<< (bits - 1)) - 1;
    if (value < -(64'sd1 <<< (bits - 1)))
      return -(64'sd1 <<< (bits - 1));
    return value;
  endfunction

  function automatic longint angle_step(input int index);
    return longint'($floor($atan(2.0 ** (-index)) / (2.0 * 3.141592653589793) * 1048576.0 + 0.5));
  endfunction

  function automatic longint reference_phase(input logic [11:0] raw_i, input logic [11:0] raw_q,
                                             input logic [31:0] settings [0:4]);
    longint di;
    longint dq;
    longint x;
    longint y;
    longint z;
    longint next_x;
    di = longint'(signed'(raw_i)) - longint'(signed'(settings[0][11:0]));
    dq = longint'(signed'(raw_q)) - longint'(signed'(settings[1][11:0]));
    x = saturate_bits((longint'(signed'(settings[2][15:0])) * di) >>> 10, 18);
    y = saturate_bits((longint'(signed'(settings[3][15:0])) * di + longint'(signed'(settings[4][15:0])) * dq) >>> 10, 18);
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 64'sd1 <<< 19;
    end
    x = wrap_bits(x, 20);
    y = wrap_bits(y, 20);
    for (int k = 0; k < CORDIC_ITERATIONS; k++) begin
      if (y >= 0) begin
        next_x = x + (y >>> k);
        y = y - (x >>> k);
        z = z + angle_step(k);
      end
      else begin
        next_x = x - (y >>> k);
        y = y + (x >>> k);
        z = z - angle_step(k);
      end
      x = wrap_bits(next_x, 20);
      y = wrap_bits(y, 20);
    end
    z = z & 64'hF_FFFF;
    return ((z + 8) & 64'hF_FFFF) >> 4;
  endfunction

  // settings of the phase run: correction strong enough to saturate y, M = N = 3 so that u folds
  logic [31:0] phase_settings [0:4];
  localparam logic [31:0] PHASE_M = 32'd3;
  localparam logic [31:0] PHASE_N = 32'd3;
  localparam logic [31:0] PHASE_F = 32'h4321;
  localparam logic [31:0] PHASE_D = 32'h0002_8000;
  localparam logic [31:0] PHASE_SLIP_LIMIT = 32'h3000;
  localparam int PHASE_STROBES = 3000;
  localparam int PHASE_SPAN = 4000;

  // reference of the restart check, chosen so that one step of I moves its phase by 41 units
  localparam logic [11:0] RESTART_I = 12'd120;
  localparam logic [11:0] RESTART_Q = -12'sd50;
  localparam logic [31:0] RESTART_STROBES = 32'd400;

  // unwrap increments and slips of generated strobes, from their reference phases
  longint pattern_increment [0:PHASE_SPAN-1];
  bit pattern_slip [0:PHASE_SPAN-1];

  task automatic pattern_steps(input int count);
    longint full;
    longint phase;
    longint previous;
    longint residual;
    longint u;
    logic [39:0] word;
    full = longint'(PHASE_N) <<< 16;
    previous = 0;
    for (int k = 0; k < count; k++) begin
      word = pattern_word(k);
      phase = reference_phase(word[23:12], word[11:0], phase_settings);
      residual = wrap_bits(phase - previous - longint'(PHASE_F), 16);
      u = longint'(PHASE_D) + longint'(PHASE_M) * residual;
      if (u < 0)
        u = u + full;
      else if (u >= full)
        u = u - full;
      pattern_increment[k] = u;
      pattern_slip[k] = residual > longint'(PHASE_SLIP_LIMIT) || -residual > longint'(PHASE_SLIP_LIMIT);
      previous = phase;
    end
  endtask

  // records of strobes first .. first + count - 1 when strobe restart restarted the unwrap
  task automatic pattern_records(input int restart, input int first, input int count, input logic [31:0] scale,
                                 input logic [31:0] shift);
    longint full;
    longint t;
    int bin;
    logic [39:0] word;
    logic [39:0] sum;
    full = longint'(PHASE_N) <<< 16;
    for (int k = 0; k < RECORDS; k++)
      case_records[k] = 64'd0;
    t = 0;
    for (int k = restart; k < first + count; k++) begin
      if (k > restart)
        t = t + pattern_increment[k];
      if (t >= full)
        t = t - full;
      if (k >= first) begin
        word = pattern_word(k);
        bin = int'(((t * longint'(scale)) >> shift) & 64'hFFF);
        sum = case_records[bin][63:24] + 40'(signed'(word[37:24]));
        case_records[bin] = {sum, case_records[bin][23:0] + 24'd1};
      end
    end
  endtask

  // arm while strobes flow: those that reach the store before acquire are discarded, and the first strobe into
  // the I/Q correction after the acceptance restarts the unwrap
  task automatic run_phase();
    logic [31:0] scale;
    logic [31:0] shift;
    logic [31:0] first;
    logic [31:0] slips;
    int sent_at_arm;
    int edges;
    int certain;
    int free_slips;
    int restart;
    bit matched;
    phase_settings = '{32'hC18, 32'h384, 32'h7000, 32'h8000, 32'h7FFF};
    shift = 0;
    scale = 0;
    for (int candidate = 63; candidate >= 0; candidate--) begin
      if (((64'd1 << candidate) / (64'd16 * 64'(PHASE_N))) < 64'd1 << 24) begin
        shift = 32'(candidate);
        scale = 32'((64'd1 << candidate) / (64'd16 * 64'(PHASE_N)));
        break;
      end
    end
    spi_write(ADDR_OFFSET_I, phase_settings[0]);
    spi_write(ADDR_OFFSET_Q, phase_settings[1]);
    spi_write(ADDR_COEF_A, phase_settings[2]);
    spi_write(ADDR_COEF_B, phase_settings[3]);
    spi_write(ADDR_COEF_C, phase_settings[4]);
    spi_write(ADDR_PERIOD_M, PHASE_M);
    spi_write(ADDR_PERIOD_N, PHASE_N);
    spi_write(ADDR_PHASE_STEP, PHASE_F);
    spi_write(ADDR_TIME_STEP, PHASE_D);
    spi_write(ADDR_BIN_SCALE, scale);
    spi_write(ADDR_BIN_SHIFT, shift);
    spi_write(ADDR_SLIP_LIMIT, PHASE_SLIP_LIMIT);
    spi_write(ADDR_STROBE_TARGET, PHASE_STROBES);
    pattern_steps(PHASE_SPAN);

    start_strobes(3, PHASE_SPAN, 0);
    idle_cycles(200);
    edges = spi_edge40_count;
    fork
      command(CMD_ARM);
      begin
        wait (spi_edge40_count != edges);
        sent_at_arm = source_sent;
      end
    join
    wait_state(STATE_ACQUIRE, 20, "phase");
    spi_read(ADDR_STROBE_DISCARDED, first);
    if (int'(first) < sent_at_arm || int'(first) > sent_at_arm + 400)
      fail($sformatf("phase: %0d strobes discarded before acquire, arm written at strobe %0d", first, sent_at_arm));

    // the source stops 200 strobes after the target, which are discarded
    if (int'(first) + PHASE_STROBES + 200 > PHASE_SPAN)
      fail("phase: too few generated strobes");
    else
      source_limit = int'(first) + PHASE_STROBES + 200;
    wait_done_pin(strobe_time_ns(PHASE_SPAN, 0) + 20000.0, "phase");
    wait_strobes_sent(strobe_time_ns(PHASE_SPAN, 0) + 20000.0);
    idle_cycles(100);
    expect_register(ADDR_STROBE_ACCEPTED, PHASE_STROBES, "phase: STROBE_ACCEPTED");
    expect_register(ADDR_STROBE_DISCARDED, first + 32'd200, "phase: STROBE_DISCARDED");

    // slips count only in acquire; strobes are over two core cycles apart, so at most two reach the store within two
    // cycles of the start of acquire (the last discarded and the first accepted) and two within two cycles of its
    // end (the two after the last accepted), and their slips may go either way
    certain = 0;
    for (int k = int'(first) + 1; k < int'(first) + PHASE_STROBES; k++)
      certain += int'(pattern_slip[k]);
    free_slips = int'(pattern_slip[int'(first) - 1]) + int'(pattern_slip[first]) +
                 int'(pattern_slip[int'(first) + PHASE_STROBES]) + int'(pattern_slip[int'(first) + PHASE_STROBES + 1]);
    spi_read(ADDR_SLIP_COUNT, slips);
    if (int'(slips) < certain || int'(slips) > certain + free_slips)
      fail($sformatf("phase: SLIP_COUNT %0d, expected %0d to %0d", slips, certain, certain + free_slips));
    expect_status(STATE_IDLE, 1'b1, 32'hF0, (certain > 0) ? STATUS_SLIP : 32'd0, "phase after the acquisition");

    // strobes during the readout are discarded and leave the records alone
    fork
      readout_records("phase");
      begin
        idle_cycles(3000);
        start_strobes(3, 100, 0);
      end
    join
    expect_register(ADDR_STROBE_DISCARDED, first + 32'd300, "phase: STROBE_DISCARDED after strobes in the readout");

    // the restart lies within a few strobes of the arm write
    matched = 1'b0;
    restart = 0;
    for (int candidate = sent_at_arm - 8; candidate <= sent_at_arm + 12 && !matched; candidate++) begin
      pattern_records(candidate, int'(first), PHASE_STROBES, scale, shift);
      matched = 1'b1;
      for (int k = 0; k < RECORDS && matched; k++)
        matched = got_records[k] === case_records[k];
      restart = candidate;
    end
    if (matched)
      note($sformatf("phase: unwrap restarted at strobe %0d, arm written at strobe %0d, first accepted %0d",
                     restart, sent_at_arm, first));
    else begin
      fail($sformatf("phase: no restart near strobe %0d gives the records", sent_at_arm));
      for (int candidate = 0; candidate <= int'(first); candidate++) begin
        pattern_records(candidate, int'(first), PHASE_STROBES, scale, shift);
        matched = 1'b1;
        for (int k = 0; k < RECORDS && matched; k++)
          matched = got_records[k] === case_records[k];
        if (matched)
          note($sformatf("phase: the records are those of a restart at strobe %0d", candidate));
      end
    end

    // A strobe that enters the I/Q correction in the cycle of the shadow load takes the new offsets and
    // restarts the unwrap. Strobes every two core cycles meet that cycle at one of the two arm pin parities.
    // The reference is constant and D is 0, so every accepted strobe lands in bin 0 and a wrong restart
    // phase moves them all.
    spi_write(ADDR_OFFSET_I, 32'd0);
    spi_write(ADDR_OFFSET_Q, 32'd0);
    spi_write(ADDR_COEF_A, 32'h4000);
    spi_write(ADDR_COEF_B, 32'd0);
    spi_write(ADDR_COEF_C, 32'h4000);
    spi_write(ADDR_PERIOD_M, 32'd1);
    spi_write(ADDR_PERIOD_N, 32'd1);
    spi_write(ADDR_PHASE_STEP, 32'd0);
    spi_write(ADDR_TIME_STEP, 32'd0);
    spi_write(ADDR_BIN_SCALE, 32'h0001_0000);
    spi_write(ADDR_BIN_SHIFT, 32'd16);
    spi_write(ADDR_STROBE_TARGET, RESTART_STROBES);
    source_word = {2'b10, LINE_SAMPLE, RESTART_I, RESTART_Q};
    strobe_half_ns = period_ns;
    start_strobes(2, -1, 0);
    idle_cycles(100);
    for (int parity = 0; parity < 2; parity++) begin
      command(CMD_CLEAR_STATUS);
      @(posedge clk);
      #1;
      while (core_cycles % 2 != longint'(parity)) begin
        @(posedge clk);
        #1;
      end
      arm = 1'b1;
      idle_cycles(6);
      arm = 1'b0;
      wait_done_pin(strobe_time_ns(RESTART_STROBES, 0) + 20000.0, "phase restart on the shadow load");
      expect_status(STATE_IDLE, 1'b1, STATUS_REFUSED, 32'd0, $sformatf("phase restart, arm at parity %0d", parity));
      expect_register(ADDR_STROBE_ACCEPTED, RESTART_STROBES, "phase restart: STROBE_ACCEPTED");
      readout_records($sformatf("phase restart, arm at parity %0d", parity));
      expect_stepped_records(RESTART_STROBES, LINE_SAMPLE, 0, 1, 64'h1_0000, 16);
      compare_records($sformatf("phase restart, arm at parity %0d", parity));
    end
    stop_strobes();
    strobe_half_ns = STROBE_55_NS / 2.0;
  endtask

  // settings of the rearm run. The first acquisition has M = 1 and N = 65,535 with D five units short of the
  // period, so that t falls from the top of the period by about five units a strobe and is near 59,000 units when
  // the second arm lands. The second has M = 66, N = 511 and D = 510 units. Both take the I/Q as it comes and
  // a slip limit above any residual, so the generated strobes, whose phases are random, never slip.
  localparam int REARM_SPAN = 4500;
  localparam int REARM_FIRST_TARGET = 1000;
  localparam int REARM_ARM_AT = 1200;
  localparam int REARM_TARGET = 2000;
  localparam int REARM_ROUNDS = 8;
  localparam longint REARM_FIRST_M = 1;
  localparam longint REARM_FIRST_N = 65535;
  localparam longint REARM_FIRST_F = 16'h2A5F;
  localparam longint REARM_FIRST_D = (65535 - 5) << 16;
  localparam longint REARM_M = 66;
  localparam longint REARM_N = 511;
  localparam longint REARM_F = 16'h1234;
  localparam longint REARM_D = 510 << 16;
  localparam longint REARM_SLIP_LIMIT = 16'hFFFF;

  longint rearm_phase [0:REARM_SPAN-1];

  // time of strobe last after a restart at strobe restart, under the given settings
  function automatic longint rearm_time(input int restart, input int last, input longint m, input longint n,
                                        input longint f, input longint d);
    longint full;
    longint t;
    longint u;
    full = n <<< 16;
    t = 0;
    for (int k = restart + 1; k <= last; k++) begin
      u = d + m * wrap_bits(rearm_phase[k] - rearm_phase[k - 1] - f, 16);
      if (u < 0)
        u = u + full;
      else if (u >= full)
        u = u - full;
      t = t + u;
      if (t >= full)
        t = t - full;
    end
    return t;
  endfunction

  // records of strobes first .. first + count - 1 of the second acquisition, after a restart at strobe restart
  task automatic rearm_records(input int restart, input int first, input int count, input longint scale,
                               input int shift);
    longint full;
    longint t;
    longint u;
    int bin;
    logic [39:0] word;
    full = REARM_N <<< 16;
    for (int k = 0; k < RECORDS; k++)
      case_records[k] = 64'd0;
    t = 0;
    for (int k = restart; k < first + count; k++) begin
      if (k > restart) begin
        u = REARM_D + REARM_M * wrap_bits(rearm_phase[k] - rearm_phase[k - 1] - REARM_F, 16);
        if (u < 0)
          u = u + full;
        else if (u >= full)
          u = u - full;
        t = t + u;
        if (t >= full)
          t = t - full;
      end
      if (k >= first) begin
        word = pattern_word(k);
        bin = int'(((t * scale) >> shift) & 64'hFFF);
        case_records[bin] = {case_records[bin][63:24] + 40'(signed'(word[37:24])), case_records[bin][23:0] + 24'd1};
      end
    end
  endtask

  function automatic bit records_match();
    for (int k = 0; k < RECORDS; k++)
      if (got_records[k] !== case_records[k])
        return 1'b0;
    return 1'b1;
  endfunction

  // an arm with a smaller N while strobes flow, after an acquisition that left t far above the new period. Each
  // round moves the arm write by an eighth of the strobe spacing, so that the acceptance meets strobes at
  // different stages of the front pipeline, among them loop updates in flight and strobes between the I/Q
  // correction and the unwrap. Every record of the second acquisition must be that of a restart at the first
  // strobe into the I/Q correction after the acceptance. That acceptance follows the write's 40th SCK edge by a
  // few core cycles, and a strobe enters the I/Q correction a few core cycles after it is driven, so the restart
  // lies within three strobes of the one driven at that edge. Strobes then inside the CORDIC or the unwrap are
  // more than three strobes older.
  task automatic run_rearm();
    logic [31:0] discarded;
    logic [31:0] first;
    longint scale;
    int shift;
    longint first_scale;
    int first_shift;
    longint carried;
    int sent_at_arm;
    int edges;
    int restart;
    int match_count;
    logic [39:0] word;
    string what;
    phase_settings = '{32'h0, 32'h0, 32'h4000, 32'h0, 32'h4000};
    for (int k = 0; k < REARM_SPAN; k++) begin
      word = pattern_word(k);
      rearm_phase[k] = reference_phase(word[23:12], word[11:0], phase_settings);
    end
    scale = 0;
    shift = 0;
    first_scale = 0;
    first_shift = 0;
    for (int candidate = 63; candidate >= 0; candidate--) begin
      if (scale == 0 && ((64'd1 << candidate) / (64'd16 * 64'(REARM_N))) < 64'd1 << 24) begin
        shift = candidate;
        scale = longint'((64'd1 << candidate) / (64'd16 * 64'(REARM_N)));
      end
      if (first_scale == 0 && ((64'd1 << candidate) / (64'd16 * 64'(REARM_FIRST_N))) < 64'd1 << 24) begin
        first_shift = candidate;
        first_scale = longint'((64'd1 << candidate) / (64'd16 * 64'(REARM_FIRST_N)));
      end
    end
    for (int k = 0; k < 5; k++)
      spi_write(ADDR_OFFSET_I + 7'(k), phase_settings[k]);

    for (int round = 0; round < REARM_ROUNDS; round++) begin
      what = $sformatf("rearm round %0d", round);

      // the first acquisition, armed with no strobes flowing
      command(CMD_CLEAR_STATUS);
      spi_write(ADDR_PERIOD_M, 32'(REARM_FIRST_M));
      spi_write(ADDR_PERIOD_N, 32'(REARM_FIRST_N));
      spi_write(ADDR_PHASE_STEP, 32'(REARM_FIRST_F));
      spi_write(ADDR_TIME_STEP, 32'(REARM_FIRST_D));
      spi_write(ADDR_BIN_SCALE, 32'(first_scale));
      spi_write(ADDR_BIN_SHIFT, 32'(first_shift));
      spi_write(ADDR_SLIP_LIMIT, 32'(REARM_SLIP_LIMIT));
      spi_write(ADDR_STROBE_TARGET, REARM_FIRST_TARGET);
      arm_and_wait_acquire(1'b0, what);
      start_strobes(3, REARM_SPAN, 0);

      // the second acquisition's settings, written while the first runs
      spi_write(ADDR_PERIOD_M, 32'(REARM_M));
      spi_write(ADDR_PERIOD_N, 32'(REARM_N));
      spi_write(ADDR_PHASE_STEP, 32'(REARM_F));
      spi_write(ADDR_TIME_STEP, 32'(REARM_D));
      spi_write(ADDR_BIN_SCALE, 32'(scale));
      spi_write(ADDR_BIN_SHIFT, 32'(shift));
      spi_write(ADDR_STROBE_TARGET, REARM_TARGET);
      wait_done_pin(strobe_time_ns(REARM_FIRST_TARGET, 0) + 20000.0, what);
      expect_register(ADDR_STROBE_ACCEPTED, REARM_FIRST_TARGET, {what, ": STROBE_ACCEPTED of the first acquisition"});

      // the second arm, while strobes flow
      while (source_sent < REARM_ARM_AT)
        @(negedge strobe_clk);
      #(real'(round) * STROBE_55_NS / real'(REARM_ROUNDS));
      edges = spi_edge40_count;
      fork
        command(CMD_ARM);
        begin
          wait (spi_edge40_count != edges);
          sent_at_arm = source_sent;
        end
      join
      wait_state(STATE_ACQUIRE, 20, what);
      spi_read(ADDR_STROBE_DISCARDED, discarded);
      first = discarded + 32'(REARM_FIRST_TARGET);
      if (int'(first) + REARM_TARGET + 200 > REARM_SPAN) begin
        fail($sformatf("%s: first accepted strobe %0d leaves too few generated strobes", what, first));
        stop_strobes();
        return;
      end
      source_limit = int'(first) + REARM_TARGET + 200;
      wait_done_pin(strobe_time_ns(REARM_SPAN, 0) + 20000.0, what);
      wait_strobes_sent(strobe_time_ns(REARM_SPAN, 0) + 20000.0);
      idle_cycles(100);
      expect_status(STATE_IDLE, 1'b1, 32'hF0, 32'd0, {what, " after the second acquisition"});
      expect_register(ADDR_STROBE_ACCEPTED, REARM_TARGET, {what, ": STROBE_ACCEPTED"});
      expect_register(ADDR_STROBE_DISCARDED, discarded + 32'd200, {what, ": STROBE_DISCARDED"});
      expect_register(ADDR_FIFO_DROPPED, 32'd0, {what, ": FIFO_DROPPED"});
      expect_register(ADDR_SLIP_COUNT, 32'd0, {what, ": SLIP_COUNT"});
      readout_records(what);

      // exactly one restart near the arm gives the records, and it is within three strobes of the arm write
      match_count = 0;
      restart = -1;
      for (int candidate = sent_at_arm - 12; candidate <= sent_at_arm + 12; candidate++) begin
        rearm_records(candidate, int'(first), REARM_TARGET, scale, shift);
        if (records_match()) begin
          match_count++;
          restart = candidate;
        end
      end
      if (match_count != 1 || restart < sent_at_arm - 3 || restart > sent_at_arm + 3) begin
        fail($sformatf("%s: %0d restarts within 12 strobes of strobe %0d give the records, the last at %0d",
                       what, match_count, sent_at_arm, restart));
        rearm_records(sent_at_arm, int'(first), REARM_TARGET, scale, shift);
        compare_records(what);
      end

      // t as the first acquisition's settings would have carried it to the restart
      carried = rearm_time(0, restart < 0 ? sent_at_arm : restart, REARM_FIRST_M, REARM_FIRST_N, REARM_FIRST_F,
                           REARM_FIRST_D);
      if (carried < (longint'(50000) <<< 16))
        fail($sformatf("%s: t was only %0d units at the arm", what, carried >>> 16));
      note($sformatf("%s: restart at strobe %0d, arm written at strobe %0d, first accepted %0d, t %0.1f units before",
                     what, restart, sent_at_arm, first, real'(carried) / 65536.0));
    end
  endtask

  task automatic run_workload();
    run_case("workload", 1'b0, 0);
  endtask

  // strobes at 70 MS/s against one accumulated every two core cycles
  task automatic run_saturate();
    localparam int TARGET = 6000;
    localparam int WINDOW = 8000;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] dropped;
    logic [31:0] accepted;
    logic [31:0] discarded;
    longint start_cycle;
    longint hits;
    real figure;
    int mismatches;
    configure_line(TARGET);
    command(CMD_ARM);
    wait_state(STATE_ACQUIRE, 20, "saturate arm");
    strobe_half_ns = STROBE_70_NS / 2.0;
    start_strobes(2, -1, 0);
    idle_cycles(400);

    // both reads start one nanosecond after a core clock edge, so their synchronizer delays are equal
    @(posedge clk);
    #1;
    start_cycle = core_cycles;
    spi_read(ADDR_STROBE_ACCEPTED, first);
    while (core_cycles < start_cycle + WINDOW) begin
      @(posedge clk);
      #1;
    end
    spi_read(ADDR_STROBE_ACCEPTED, second);
    if (second <= first || done === 1'b1) begin
      fail($sformatf("saturate: STROBE_ACCEPTED went from %0d to %0d in the window", first, second));
      figure = 99.0;
    end
    else begin
      figure = real'(WINDOW) / real'(second - first);
    end
    $display("FIGURE cycles_per_strobe %0.3f", figure);
    if (figure > 2.0)
      fail($sformatf("saturate: %0.4f core cycles per accepted strobe, above 2.0", figure));

    wait_done_pin(real'(TARGET) * 4.0 * period_ns, "saturate");
    stop_strobes();
    strobe_half_ns = STROBE_55_NS / 2.0;
    idle_cycles(200);
    expect_status(STATE_IDLE, 1'b1, 32'hF0, STATUS_FIFO_OVERFLOW, "saturate after the acquisition");
    spi_read(ADDR_STROBE_ACCEPTED, accepted);
    spi_read(ADDR_FIFO_DROPPED, dropped);
    spi_read(ADDR_STROBE_DISCARDED, discarded);
    check_value("saturate: STROBE_ACCEPTED", accepted, TARGET);
    check_value("saturate: FIFO_DROPPED + STROBE_ACCEPTED + STROBE_DISCARDED", dropped + accepted + discarded, source_sent);
    // 70 MS/s offered against 57.5 MS/s taken leaves about 18% dropped
    if (real'(dropped) < 0.12 * real'(source_sent) || real'(dropped) > 0.24 * real'(source_sent))
      fail($sformatf("saturate: FIFO_DROPPED %0d of %0d strobes, outside 12 to 24%%", dropped, source_sent));
    note($sformatf("saturate: %0d sent, %0d accepted, %0d dropped, %0d discarded", source_sent, accepted, dropped, discarded));

    readout_records("saturate");
    hits = 0;
    for (int k = 0; k < RECORDS; k++)
      hits += longint'(got_records[k][23:0]);
    check_value("saturate: sum of record hit counts", 64'(hits), 64'(accepted));
    expect_line_records(TARGET);
    compare_records("saturate");
  endtask

  task automatic run_unwrap();
    run_case("dr1_low", 1'b0, 0);
    reset_chip();
    run_case("dr1_high", 1'b1, 0);
    reset_chip();
    run_case_with("dr1_advance", 1'b0, 0, CMD_READOUT | CMD_MBIST);
    reset_chip();
    run_case("m66", 1'b1, 0);
    reset_chip();
    run_case("wide", 1'b0, 0);
    reset_chip();
    run_odd_scale();
  endtask

  // bin scaling with the low scale bits 0, 1 and 3 set, over times spread across a period of 16 units
  localparam int ODD_SCALE_STROBES = 1500;
  localparam longint ODD_SCALE_N = 16;
  localparam longint ODD_SCALE_D = 32'h0001_2345;
  localparam longint ODD_SCALE_K = 24'h00_000B;
  localparam int ODD_SCALE_S = 12;

  task automatic run_odd_scale();
    spi_write(ADDR_STROBE_TARGET, ODD_SCALE_STROBES);
    spi_write(ADDR_PERIOD_M, 32'd1);
    spi_write(ADDR_PERIOD_N, 32'(ODD_SCALE_N));
    spi_write(ADDR_PHASE_STEP, 32'd0);
    spi_write(ADDR_TIME_STEP, 32'(ODD_SCALE_D));
    spi_write(ADDR_BIN_SCALE, 32'(ODD_SCALE_K));
    spi_write(ADDR_BIN_SHIFT, 32'(ODD_SCALE_S));
    source_word = {2'b10, LINE_SAMPLE, LINE_I, LINE_Q};
    arm_and_wait_acquire(1'b0, "odd scale");
    start_strobes(2, ODD_SCALE_STROBES, 0);
    wait_done_pin(strobe_time_ns(ODD_SCALE_STROBES, 0) + 20000.0, "odd scale");
    wait_strobes_sent(20000.0);
    idle_cycles(200);
    expect_status(STATE_IDLE, 1'b1, 32'hF0, 32'd0, "odd scale after the acquisition");
    expect_register(ADDR_STROBE_ACCEPTED, ODD_SCALE_STROBES, "odd scale: STROBE_ACCEPTED");
    readout_records("odd scale");
    expect_stepped_records(ODD_SCALE_STROBES, LINE_SAMPLE, ODD_SCALE_D, ODD_SCALE_N, ODD_SCALE_K, ODD_SCALE_S);
    compare_records("odd scale");
  endtask

  // refused requests leave the state and the running acquisition alone
  task automatic expect_refused(input int state, input int state_after, input string what);
    expect_status(state, 1'b0, STATUS_REFUSED, STATUS_REFUSED, what);
    command(CMD_CLEAR_STATUS);
    expect_status(state_after, 1'b0, STATUS_REFUSED, 32'd0, {what, ", after CLEAR_STATUS"});
  endtask

  task automatic run_modes();
    logic [31:0] accepted_before;
    logic [31:0] accepted_after;
    int gap;

    // readout with no finished acquisition
    command(CMD_READOUT);
    expect_refused(STATE_IDLE, STATE_IDLE, "readout before any acquisition");

    load_case("dr1_low");
    apply_config();

    // MBIST during the clear, which ends about 4.5 us after the arm write
    command(CMD_ARM);
    command(CMD_MBIST);
    expect_refused(STATE_CLEAR, STATE_ACQUIRE, "MBIST during the clear");
    wait_state(STATE_ACQUIRE, 20, "modes arm");

    // requests during the acquisition, with the strobes slowed to span about 60 us
    gap = int'(60000.0 / (real'(case_strobe_count) * STROBE_55_NS));
    start_strobes(1, case_strobe_count, gap);
    spi_read(ADDR_STROBE_ACCEPTED, accepted_before);
    arm_by_pin();
    expect_refused(STATE_ACQUIRE, STATE_ACQUIRE, "arm pin during the acquisition");
    command(CMD_ARM);
    expect_refused(STATE_ACQUIRE, STATE_ACQUIRE, "COMMAND.ARM during the acquisition");
    command(CMD_READOUT);
    expect_refused(STATE_ACQUIRE, STATE_ACQUIRE, "readout during the acquisition");
    command(CMD_MBIST);
    expect_refused(STATE_ACQUIRE, STATE_ACQUIRE, "MBIST during the acquisition");
    command(CMD_SNAPSHOT);
    expect_status(STATE_ACQUIRE, 1'b0, STATUS_REFUSED, 32'd0, "SNAPSHOT during the acquisition");
    // settings written during the acquisition wait for the next arm
    spi_write(ADDR_STROBE_TARGET, 32'd5);
    spi_write(ADDR_OFFSET_I, 32'h123);
    spi_write(ADDR_OFFSET_Q, 32'h321);
    spi_write(ADDR_COEF_A, 32'h2000);
    spi_write(ADDR_COEF_B, 32'h1000);
    spi_write(ADDR_COEF_C, 32'h3000);
    spi_write(ADDR_PERIOD_M, 32'd3);
    spi_write(ADDR_PERIOD_N, 32'd1000);
    spi_write(ADDR_PHASE_STEP, 32'h1111);
    spi_write(ADDR_TIME_STEP, 32'h0222_0000);
    spi_write(ADDR_BIN_SCALE, 32'h00_1234);
    spi_write(ADDR_BIN_SHIFT, 32'd17);
    spi_write(ADDR_SLIP_LIMIT, 32'h0010);
    expect_register(ADDR_TIME_STEP, 32'h0222_0000, "TIME_STEP written during the acquisition");
    spi_read(ADDR_STROBE_ACCEPTED, accepted_after);
    if (accepted_after <= accepted_before || accepted_after >= case_strobe_count)
      fail($sformatf("modes: the refusals were not made inside the acquisition (STROBE_ACCEPTED %0d then %0d)",
                     accepted_before, accepted_after));

    wait_done_pin(strobe_time_ns(case_strobe_count, gap) + 20000.0, "modes");
    wait_strobes_sent(strobe_time_ns(case_strobe_count, gap) + 20000.0);
    idle_cycles(200);
    expect_status(STATE_IDLE, 1'b1, 32'h80, 32'h0, "modes after the acquisition");
    check_case_expect("modes", 1'b0);
    readout_records("modes");
    compare_records("modes");

    // a target of 0 ends the acquisition right after the clear, and an arm pin edge in the clear is refused
    spi_write(ADDR_STROBE_TARGET, 32'd0);
    command(CMD_ARM);
    idle_cycles(4);
    if (done !== 1'b0)
      fail("modes: done still high after an arm of a finished acquisition");
    arm_by_pin();
    expect_status(STATE_CLEAR, 1'b0, STATUS_REFUSED, STATUS_REFUSED, "arm pin during the clear");
    command(CMD_CLEAR_STATUS);
    wait_done_pin(2000.0 * period_ns, "target of 0");
    expect_status(STATE_IDLE, 1'b1, 32'hD0, 32'd0, "after an acquisition with a target of 0");
    expect_register(ADDR_STROBE_ACCEPTED, 32'd0, "STROBE_ACCEPTED after a target of 0");

    // ARM, READOUT and MBIST in one write: the arm is taken and the others refused
    spi_write(ADDR_STROBE_TARGET, 32'd1000);
    command(CMD_ARM | CMD_READOUT | CMD_MBIST);
    expect_status(STATE_CLEAR, 1'b0, STATUS_REFUSED, STATUS_REFUSED, "ARM, READOUT and MBIST in one write");
    command(CMD_CLEAR_STATUS);
    wait_state(STATE_ACQUIRE, 20, "modes second arm");
    command(CMD_READOUT);
    expect_refused(STATE_ACQUIRE, STATE_ACQUIRE, "readout during the second acquisition");
  endtask

  // register map
  function automatic void register_info(input logic [6:0] addr, output bit mapped, output bit writable,
                                        output logic [31:0] mask, output logic [31:0] reset_value);
    mapped = 1'b1;
    writable = 1'b0;
    mask = 32'hFFFF_FFFF;
    reset_value = 32'd0;
    case (addr)
      ADDR_ID: reset_value = ID_VALUE;
      ADDR_COMMAND: mask = 32'd0;
      ADDR_CONTROL: begin writable = 1'b1; mask = 32'h1; end
      ADDR_STATUS, ADDR_STROBE_ACCEPTED, ADDR_STROBE_DISCARDED, ADDR_FIFO_DROPPED, ADDR_SLIP_COUNT: ;
      ADDR_STROBE_TARGET: begin writable = 1'b1; mask = 32'hFF_FFFF; end
      ADDR_SCRATCH: writable = 1'b1;
      ADDR_OFFSET_I, ADDR_OFFSET_Q: begin writable = 1'b1; mask = 32'hFFF; end
      ADDR_COEF_A, ADDR_COEF_C: begin writable = 1'b1; mask = 32'hFFFF; reset_value = 32'h4000; end
      ADDR_COEF_B: begin writable = 1'b1; mask = 32'hFFFF; end
      ADDR_PERIOD_M: begin writable = 1'b1; mask = 32'hFF; reset_value = 32'd1; end
      ADDR_PERIOD_N: begin writable = 1'b1; mask = 32'hFFFF; reset_value = 32'd1; end
      ADDR_PHASE_STEP: begin writable = 1'b1; mask = 32'hFFFF; end
      ADDR_TIME_STEP: writable = 1'b1;
      ADDR_BIN_SCALE: begin writable = 1'b1; mask = 32'hFF_FFFF; end
      ADDR_BIN_SHIFT: begin writable = 1'b1; mask = 32'h3F; end
      ADDR_SLIP_LIMIT: begin writable = 1'b1; mask = 32'hFFFF; reset_value = 32'h4000; end
      ADDR_MOMENT_WINDOW: begin writable = 1'b1; mask = 32'hFF_FFFF; end
      default: mapped = (addr >= ADDR_MOMENT_COUNT && addr <= ADDR_SUM_IQ_HI) ||
                        (addr >= ADDR_MBIST_RESULT && addr <= ADDR_MBIST_FAIL_ADDR7);
    endcase
  endfunction

  function automatic logic [31:0] test_pattern(input logic [6:0] addr);
    logic [31:0] hash;
    hash = {25'd0, addr} * 32'h9E37_79B1 + 32'h7F4A_7C15;
    return hash ^ {hash[15:0], hash[31:16]};
  endfunction

  // unmapped addresses inside the map, and some that differ from a mapped one only in bit 6
  function automatic bit probed_address(input logic [6:0] addr);
    bit mapped;
    bit writable;
    logic [31:0] mask;
    logic [31:0] reset_value;
    register_info(addr, mapped, writable, mask, reset_value);
    if (addr < 7'h40)
      return 1'b1;
    return addr inside {7'h40, 7'h41, 7'h42, 7'h43, 7'h44, 7'h49, 7'h50, 7'h5B, 7'h60, 7'h61, 7'h70, 7'h7F};
  endfunction

  task automatic check_all_registers(input bit use_patterns, input bit complement, input string what);
    bit mapped;
    bit writable;
    logic [31:0] mask;
    logic [31:0] reset_value;
    logic [31:0] expected;
    for (int a = 0; a < 128; a++) begin
      if (!probed_address(7'(a)))
        continue;
      register_info(7'(a), mapped, writable, mask, reset_value);
      expected = reset_value;
      if (!mapped)
        expected = 32'd0;
      else if (7'(a) == ADDR_CONTROL)
        expected = 32'd0;
      else if (writable && use_patterns)
        expected = (complement ? ~test_pattern(7'(a)) : test_pattern(7'(a))) & mask;
      expect_register(7'(a), expected, what);
    end
  endtask

  task automatic write_all_registers(input bit complement);
    bit mapped;
    bit writable;
    logic [31:0] mask;
    logic [31:0] reset_value;
    logic [31:0] pattern;
    for (int a = 0; a < 128; a++) begin
      register_info(7'(a), mapped, writable, mask, reset_value);
      if (!mapped || !writable)
        continue;
      pattern = complement ? ~test_pattern(7'(a)) : test_pattern(7'(a));
      // soft reset stays off, so the datapath is not held while the map is checked
      if (7'(a) == ADDR_CONTROL)
        pattern = 32'hFFFF_FFFE;
      spi_write(7'(a), pattern);
    end
  endtask

  task automatic run_regmap();
    logic [47:0] miso_bits;
    logic [31:0] data;

    // reset values everywhere, unmapped addresses read 0
    check_all_registers(1'b0, 1'b0, "reset value");

    // every read-write register, both patterns, then the whole map to catch aliases
    write_all_registers(1'b0);
    check_all_registers(1'b1, 1'b0, "pattern");
    write_all_registers(1'b1);
    check_all_registers(1'b1, 1'b1, "complement pattern");
    spi_write(ADDR_CONTROL, 32'h1);
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL.SOFT_RESET set");
    spi_write(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL.SOFT_RESET cleared");

    // writes to read-only and unmapped addresses change nothing
    for (int a = 0; a < 128; a++) begin
      bit mapped;
      bit writable;
      logic [31:0] mask;
      logic [31:0] reset_value;
      if (!probed_address(7'(a)) || 7'(a) == ADDR_COMMAND)
        continue;
      register_info(7'(a), mapped, writable, mask, reset_value);
      if (!writable)
        spi_write(7'(a), 32'hFFFF_FFFF);
    end
    spi_write(ADDR_CONTROL, 32'h0);
    check_all_registers(1'b1, 1'b1, "after writes to read-only and unmapped addresses");
    expect_status(STATE_IDLE, 1'b0, 32'hF0, 32'h0, "after writes to read-only and unmapped addresses");

    // a write frame cut short issues nothing, and the next frame is whole
    spi_write(ADDR_SCRATCH, 32'h1111_1111);
    spi_frame(39, {1'b0, ADDR_SCRATCH, 32'h2222_2222, 8'h00}, miso_bits);
    expect_register(ADDR_SCRATCH, 32'h1111_1111, "SCRATCH after a write frame of 39 edges");
    spi_frame(8, {1'b0, ADDR_SCRATCH, 32'h2222_2222, 8'h00}, miso_bits);
    spi_frame(20, {1'b0, ADDR_SCRATCH, 32'h2222_2222, 8'h00}, miso_bits);
    expect_register(ADDR_SCRATCH, 32'h1111_1111, "SCRATCH after write frames of 8 and 20 edges");

    // edges after the 40th are ignored
    spi_frame(48, {1'b0, ADDR_SCRATCH, 32'h3333_3333, 8'hFF}, miso_bits);
    expect_register(ADDR_SCRATCH, 32'h3333_3333, "SCRATCH after a write frame of 48 edges");
    spi_frame(44, {1'b0, ADDR_SCRATCH, 32'h4444_4444, 8'h00}, miso_bits);
    expect_register(ADDR_SCRATCH, 32'h4444_4444, "SCRATCH after a write frame of 44 edges");

    // spi_cs_n high in the data bits of a read
    spi_frame(30, {1'b1, ADDR_ID, 8'h00, 32'h0}, miso_bits);
    check_value("first 14 data bits of a cut read of ID", miso_bits[31:18], ID_VALUE[31:18]);
    expect_register(ADDR_ID, ID_VALUE, "ID in the frame after a cut read");
    spi_frame(12, {1'b1, ADDR_SCRATCH, 8'h00, 32'h0}, miso_bits);
    expect_register(ADDR_SCRATCH, 32'h4444_4444, "SCRATCH in the frame after a read cut in its dummy byte");

    // rst_n pulsed in the first byte of a read of ID, whose later bits read as a write of SCRATCH from edge 5
    fork
      spi_frame(48, {4'b1000, 1'b0, ADDR_SCRATCH, 32'hDEAD_BEEF, 4'h0}, miso_bits);
      begin
        #(2.0 * SPI_HALF_NS * 2.0 + 10.0);
        rst_n = 1'b0;
        readout_open = 1'b0;
        #(2.0 * SPI_HALF_NS * 2.0);
        rst_n = 1'b1;
      end
    join
    check_value("spi_miso through a read frame with rst_n pulsed in its first byte", miso_bits, 48'd0);
    expect_register(ADDR_SCRATCH, 32'd0, "SCRATCH in the frame after rst_n inside a read frame");
    check_all_registers(1'b0, 1'b0, "reset value after rst_n inside a read frame");
    spi_write(ADDR_SCRATCH, 32'h5555_AAAA);
    expect_register(ADDR_SCRATCH, 32'h5555_AAAA, "SCRATCH written after rst_n inside a read frame");
  endtask

  // rst_n low for about `cycles` core cycles, asserted between core clock edges and released between strobe
  // clock edges, so that the strobe clock edges after the release are counted without a race
  task automatic pulse_reset(input int cycles, input bit arm_through);
    @(posedge clk);
    #(clk_half_ns / 2.0);
    rst_n = 1'b0;
    readout_open = 1'b0;
    idle_cycles(cycles / 2);
    if (arm_through)
      arm = 1'b1;
    idle_cycles(cycles - cycles / 2);
    @(negedge strobe_clk);
    #2.0;
    rst_n = 1'b1;
  endtask

  // strobe count at the pins when SOFT_RESET = 0 is written: at edge 40, and two strobe clock edges after the
  // register has surely changed (five core cycles after edge 40)
  int soft_release_first = 0;
  int soft_release_last = 0;

  task automatic write_soft_reset_off();
    int edges;
    edges = spi_edge40_count;
    fork
      spi_write(ADDR_CONTROL, 32'h0);
      begin
        wait (spi_edge40_count != edges);
        soft_release_first = strobes_sampled;
        #(5.0 * period_ns);
        @(posedge strobe_clk);
        @(posedge strobe_clk);
        #1;
        soft_release_last = strobes_sampled;
      end
    join
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] accepted;
    logic [31:0] discarded;
    logic [47:0] miso_bits;
    logic [47:0] moments [0:5];
    int edges;

    // rst_n alone, with strobes flowing into a running acquisition and arm raised while it is low
    spi_write(ADDR_SCRATCH, 32'h1234_5678);
    configure_line(32'hFF_FFFF);
    command(CMD_ARM);
    wait_state(STATE_ACQUIRE, 20, "resets first arm");
    start_strobes(2, -1, 0);
    idle_cycles(1000);
    spi_read(ADDR_STROBE_ACCEPTED, accepted);
    if (accepted == 0)
      fail("resets: no strobe accepted before rst_n");
    pulse_reset(20, 1'b1);

    // the first frame 100 ns after rst_n rises; arm held high through the reset has not armed
    #(CS_HIGH_NS);
    spi_read(ADDR_SCRATCH, data);
    check_value("SCRATCH in the first frame after rst_n", data, 32'd0);
    expect_status(STATE_IDLE, 1'b0, 32'hF0, 32'd0, "after rst_n in mid-traffic, with arm held high");
    expect_register(ADDR_STROBE_ACCEPTED, 32'd0, "STROBE_ACCEPTED after rst_n");
    expect_register(ADDR_TIME_STEP, 32'd0, "TIME_STEP after rst_n");
    stop_strobes();
    idle_cycles(100);
    // strobes on the first two strobe clock edges after rst_n rises are ignored, later ones reach the idle store
    expect_register(ADDR_STROBE_DISCARDED, 32'(strobes_after_reset), "STROBE_DISCARDED after rst_n in mid-traffic");
    expect_register(ADDR_FIFO_DROPPED, 32'd0, "FIFO_DROPPED after rst_n");

    // arm is seen once it has been low; with the reset target of 0 the acquisition ends after the clear
    arm = 1'b0;
    idle_cycles(4);
    arm_by_pin();
    wait_done_pin(2000.0 * period_ns, "arm pin after it went low");
    expect_status(STATE_IDLE, 1'b1, 32'hF0, 32'd0, "after an arm pin edge following rst_n");

    // arm pin edge 45 ns after rst_n rises, with strobes flowing through the release
    start_strobes(2, -1, 0);
    pulse_reset(20, 1'b0);
    #45.0;
    arm = 1'b1;
    idle_cycles(6);
    arm = 1'b0;
    stop_strobes();
    wait_done_pin(2000.0 * period_ns, "arm pin 45 ns after rst_n");
    idle_cycles(100);
    expect_status(STATE_IDLE, 1'b1, 32'hF0, 32'd0, "after an arm pin edge 45 ns after rst_n");
    expect_register(ADDR_STROBE_DISCARDED, 32'(strobes_after_reset), "STROBE_DISCARDED after a second rst_n");

    // SOFT_RESET at several phases of the strobe flow: strobes in the acquisition path are lost uncounted
    configure_line(32'hFF_FFFF);
    for (int trial = 0; trial < 8; trial++) begin
      command(CMD_CLEAR_STATUS);
      command(CMD_ARM);
      wait_state(STATE_ACQUIRE, 20, "resets SOFT_RESET trial");
      start_strobes(2, -1, 0);
      idle_cycles(100 + trial);
      spi_write(ADDR_CONTROL, 32'h1);
      expect_register(ADDR_STROBE_DISCARDED, 32'd0, $sformatf("STROBE_DISCARDED after SOFT_RESET, trial %0d", trial));
      stop_strobes();
      spi_write(ADDR_CONTROL, 32'h0);
    end

    // SOFT_RESET alone, with strobes flowing into a running acquisition
    spi_write(ADDR_SCRATCH, 32'h1234_5678);
    spi_write(ADDR_MOMENT_WINDOW, 32'hFF_FFFF);
    configure_line(32'hFF_FFFF);
    command(CMD_CLEAR_STATUS);
    command(CMD_ARM);
    wait_state(STATE_ACQUIRE, 20, "resets second arm");
    start_strobes(2, -1, 0);
    idle_cycles(1000);
    command(CMD_SNAPSHOT);
    spi_read(ADDR_MOMENT_COUNT, data);
    if (data == 0)
      fail("resets: MOMENT_COUNT 0 after strobes");
    spi_write(ADDR_CONTROL, 32'h1);
    expect_status(STATE_IDLE, 1'b0, 32'hF0, 32'd0, "in SOFT_RESET after an acquisition");
    spi_read(ADDR_STROBE_ACCEPTED, accepted);
    if (accepted == 0)
      fail("resets: no strobe accepted before SOFT_RESET");
    expect_register(ADDR_STROBE_DISCARDED, 32'd0, "STROBE_DISCARDED in SOFT_RESET");
    expect_register(ADDR_FIFO_DROPPED, 32'd0, "FIFO_DROPPED in SOFT_RESET");
    expect_register(ADDR_STROBE_ACCEPTED, accepted, "STROBE_ACCEPTED held in SOFT_RESET");
    expect_register(ADDR_SCRATCH, 32'h1234_5678, "SCRATCH in SOFT_RESET");
    expect_register(ADDR_TIME_STEP, LINE_TIME_STEP, "TIME_STEP in SOFT_RESET");
    expect_register(ADDR_MOMENT_WINDOW, 32'hFF_FFFF, "MOMENT_WINDOW in SOFT_RESET");
    read_moments(moments);
    for (int m = 0; m < 6; m++)
      check_value($sformatf("moment snapshot register %0d in SOFT_RESET", m), 64'(moments[m]), 64'd0);
    command(CMD_ARM);
    expect_status(STATE_IDLE, 1'b0, STATUS_REFUSED, STATUS_REFUSED, "arm in SOFT_RESET");
    expect_register(ADDR_STROBE_ACCEPTED, accepted, "STROBE_ACCEPTED after an arm in SOFT_RESET");
    command(CMD_CLEAR_STATUS);

    // strobes from the third strobe clock edge after SOFT_RESET ends reach the idle store and are discarded
    write_soft_reset_off();
    idle_cycles(200);
    stop_strobes();
    idle_cycles(100);
    spi_read(ADDR_STROBE_DISCARDED, discarded);
    if (int'(discarded) < strobes_sampled - soft_release_last || int'(discarded) > strobes_sampled - soft_release_first - 2)
      fail($sformatf("resets: %0d strobes discarded after SOFT_RESET ended, expected %0d to %0d", discarded,
                     strobes_sampled - soft_release_last, strobes_sampled - soft_release_first - 2));
    expect_register(ADDR_FIFO_DROPPED, 32'd0, "FIFO_DROPPED after SOFT_RESET");

    // COMMAND.ARM in the first frame after SOFT_RESET ends, with a target of 0
    spi_write(ADDR_STROBE_TARGET, 32'd0);
    spi_write(ADDR_CONTROL, 32'h1);
    spi_write(ADDR_CONTROL, 32'h0);
    command(CMD_ARM);
    wait_done_pin(2000.0 * period_ns, "arm in the first frame after SOFT_RESET");
    expect_status(STATE_IDLE, 1'b1, 32'hF0, 32'd0, "after an arm in the first frame after SOFT_RESET");

    // arm pin edge as SOFT_RESET ends, then a whole acquisition
    configure_line(32'd3000);
    spi_write(ADDR_CONTROL, 32'h1);
    edges = spi_edge40_count;
    fork
      spi_write(ADDR_CONTROL, 32'h0);
      begin
        wait (spi_edge40_count != edges);
        #(5.0 * period_ns);
        arm = 1'b1;
        idle_cycles(6);
        arm = 1'b0;
      end
    join
    expect_status(STATE_CLEAR, 1'b0, STATUS_REFUSED, 32'd0, "arm pin as SOFT_RESET ends");
    wait_state(STATE_ACQUIRE, 20, "resets line arm");
    start_strobes(2, 3000, 0);
    wait_done_pin(strobe_time_ns(3000, 0) + 20000.0, "resets line acquisition");
    wait_strobes_sent(20000.0);
    idle_cycles(100);
    expect_register(ADDR_STROBE_ACCEPTED, 32'd3000, "STROBE_ACCEPTED of the line acquisition");

    // SOFT_RESET during a readout, with strobes flowing and other requests refused, leaves the readout whole
    expect_line_records(3000);
    fork
      readout_records("readout through SOFT_RESET");
      begin
        idle_cycles(5000);
        start_strobes(2, -1, 0);
        spi_write(ADDR_CONTROL, 32'h1);
        expect_status(STATE_READOUT, 1'b1, 32'hF0, 32'd0, "SOFT_RESET during a readout");
        command(CMD_READOUT);
        expect_status(STATE_READOUT, 1'b1, 32'hF0, STATUS_REFUSED, "READOUT during a readout");
        command(CMD_CLEAR_STATUS);
        command(CMD_ARM);
        expect_status(STATE_READOUT, 1'b1, 32'hF0, STATUS_REFUSED, "arm during a readout");
        command(CMD_CLEAR_STATUS);
        command(CMD_MBIST);
        expect_status(STATE_READOUT, 1'b1, 32'hF0, STATUS_REFUSED, "MBIST during a readout");
        command(CMD_CLEAR_STATUS);
        spi_write(ADDR_CONTROL, 32'h0);
        stop_strobes();
      end
    join
    compare_records("readout through SOFT_RESET");
    expect_status(STATE_IDLE, 1'b1, 32'hF0, 32'd0, "after the readout through SOFT_RESET");

    // rst_n during a readout stops the port at once
    record_count = 0;
    byte_count = 0;
    readout_open = 1'b1;
    command(CMD_READOUT);
    while (record_count < 100)
      @(posedge clk);
    pulse_reset(20, 1'b0);
    idle_cycles(2000);
    if (record_count > 101)
      fail($sformatf("resets: %0d records after rst_n during a readout", record_count));
    command(CMD_READOUT);
    expect_status(STATE_IDLE, 1'b0, STATUS_REFUSED, STATUS_REFUSED, "readout after rst_n ended a readout");
    command(CMD_CLEAR_STATUS);

    // spi_cs_n alone in a write frame, then a write in the first frame after it
    spi_write(ADDR_SCRATCH, 32'hCAFE_0001);
    spi_frame(30, {1'b0, ADDR_SCRATCH, 32'hCAFE_0002, 8'h00}, miso_bits);
    spi_write(ADDR_SCRATCH, 32'hCAFE_0003);
    expect_register(ADDR_SCRATCH, 32'hCAFE_0003, "SCRATCH written in the first frame after a cut write");
    spi_frame(36, {1'b1, ADDR_SCRATCH, 8'h00, 32'h0}, miso_bits);
    check_value("data bits of a read cut after edge 36", miso_bits[31:12], 20'hCAFE0);
    expect_register(ADDR_SCRATCH, 32'hCAFE_0003, "SCRATCH read in the first frame after a cut read");

    // rst_n inside a write frame: nothing is written, and the first frame after works
    fork
      spi_frame(40, {1'b0, ADDR_SCRATCH, 32'h0BAD_0BAD, 8'h00}, miso_bits);
      begin
        #(20.0 * SPI_HALF_NS * 2.0);
        rst_n = 1'b0;
        #(10.0 * SPI_HALF_NS * 2.0);
        rst_n = 1'b1;
      end
    join
    expect_register(ADDR_SCRATCH, 32'd0, "SCRATCH after rst_n inside a write frame");
    spi_write(ADDR_SCRATCH, 32'h600D_600D);
    expect_register(ADDR_SCRATCH, 32'h600D_600D, "SCRATCH written after rst_n inside a write frame");
  endtask

  // polls STATUS until idle and checks the MBIST took about 10,240 core cycles from its command
  task automatic wait_mbist(input string what);
    logic [31:0] status;
    real start;
    real asked;
    real previous;
    start = $realtime - CS_HIGH_NS - SPI_HALF_NS;
    previous = start;
    for (int k = 0; k < 80; k++) begin
      asked = $realtime;
      read_status(status);
      if (status[2:0] == 3'(STATE_IDLE)) begin
        // the state was sampled between edges 8 and 16 of this read, and was BIST in the one before
        if ((asked + 16.0 * 2.0 * SPI_HALF_NS - start) / period_ns < 0.98 * 10240.0 ||
            (previous + 8.0 * 2.0 * SPI_HALF_NS - start) / period_ns > 1.02 * 10240.0)
          fail($sformatf("%s: MBIST ended between %0.0f and %0.0f core cycles, not about 10,240", what,
                         (previous + 8.0 * 2.0 * SPI_HALF_NS - start) / period_ns,
                         (asked + 16.0 * 2.0 * SPI_HALF_NS - start) / period_ns));
        return;
      end
      if (status[2:0] != 3'(STATE_BIST))
        fail($sformatf("%s: STATUS.STATE %0d during MBIST", what, status[2:0]));
      previous = asked;
    end
    fail($sformatf("%s: MBIST did not end", what));
  endtask

  task automatic run_mbist();
    expect_register(ADDR_MBIST_RESULT, 32'd0, "MBIST_RESULT after reset");

    // READOUT and MBIST in one write with DONE 0: the readout is refused and the MBIST taken
    command(CMD_READOUT | CMD_MBIST);
    expect_status(STATE_BIST, 1'b0, 32'hF0, STATUS_REFUSED, "READOUT and MBIST in one write");
    command(CMD_CLEAR_STATUS);
    command(CMD_ARM);
    expect_refused(STATE_BIST, STATE_BIST, "arm during MBIST");
    command(CMD_READOUT);
    expect_refused(STATE_BIST, STATE_BIST, "readout during MBIST");
    command(CMD_MBIST);
    expect_refused(STATE_BIST, STATE_BIST, "MBIST during MBIST");
    wait_state(STATE_IDLE, 80, "MBIST end");
    expect_register(ADDR_MBIST_RESULT, 32'h0000_0003, "MBIST_RESULT");
    for (int b = 0; b < 8; b++)
      expect_register(ADDR_MBIST_FAIL_ADDR0 + 7'(b), 32'd0, $sformatf("MBIST_FAIL_ADDR%0d", b));
    expect_status(STATE_IDLE, 1'b0, 32'hF0, 32'd0, "after MBIST");

    // the banks still work for an acquisition
    run_case("dr1_low", 1'b0, 0);

    // MBIST overwrites a finished acquisition, so DONE falls and a readout is refused, and strobes meanwhile are discarded
    command(CMD_CLEAR_STATUS);
    command(CMD_MBIST);
    if (done !== 1'b0)
      fail("done still high after MBIST started");
    start_strobes(3, 100, 0);
    expect_register(ADDR_MBIST_RESULT, 32'd0, "MBIST_RESULT while the second MBIST runs");
    wait_mbist("second MBIST");
    expect_register(ADDR_STROBE_DISCARDED, 32'd100, "STROBE_DISCARDED after strobes during MBIST");
    expect_register(ADDR_MBIST_RESULT, 32'h0000_0003, "MBIST_RESULT of the second run");
    command(CMD_READOUT);
    expect_refused(STATE_IDLE, STATE_IDLE, "readout after MBIST");
  endtask

  task automatic run_overflow();
    logic [31:0] dropped;
    logic [31:0] discarded;
    int passed;
    real burst_ns;
    int burst;

    // a burst of 16 fits the FIFO at any rate
    strobe_half_ns = STROBE_100_NS / 2.0;
    start_strobes(3, 16, 0);
    wait_strobes_sent(10000.0);
    idle_cycles(100);
    expect_register(ADDR_FIFO_DROPPED, 32'd0, "FIFO_DROPPED after a burst of 16");
    expect_register(ADDR_STROBE_DISCARDED, 32'd16, "STROBE_DISCARDED after a burst of 16");
    expect_status(STATE_IDLE, 1'b0, 32'hF0, 32'd0, "after a burst of 16");
    expect_register(ADDR_SLIP_COUNT, 32'd0, "SLIP_COUNT after strobes into an idle store");

    // a long burst at 100 MS/s against 57.5 MS/s read
    burst = 600;
    start_strobes(3, burst, 0);
    wait_strobes_sent(20000.0);
    idle_cycles(100);
    burst_ns = real'(burst) * STROBE_100_NS;
    spi_read(ADDR_FIFO_DROPPED, dropped);
    spi_read(ADDR_STROBE_DISCARDED, discarded);
    check_value("FIFO_DROPPED + STROBE_DISCARDED after the long burst", dropped + discarded, burst + 16);
    passed = int'(discarded) - 16;
    if (real'(passed) > burst_ns / (2.0 * period_ns) + 24.0)
      fail($sformatf("overflow: %0d strobes passed the FIFO in %0.0f ns, more than one every two core cycles", passed, burst_ns));
    if (real'(passed) < 0.9 * burst_ns / (2.0 * period_ns))
      fail($sformatf("overflow: only %0d strobes passed the FIFO in %0.0f ns", passed, burst_ns));
    expect_status(STATE_IDLE, 1'b0, 32'hF0, STATUS_FIFO_OVERFLOW, "after the long burst");

    command(CMD_CLEAR_STATUS);
    expect_register(ADDR_FIFO_DROPPED, 32'd0, "FIFO_DROPPED after CLEAR_STATUS");
    expect_register(ADDR_STROBE_DISCARDED, 32'd0, "STROBE_DISCARDED after CLEAR_STATUS");
    expect_status(STATE_IDLE, 1'b0, 32'hF0, 32'd0, "after CLEAR_STATUS");

    // the FIFO works on at 55 MS/s
    strobe_half_ns = STROBE_55_NS / 2.0;
    start_strobes(3, 200, 0);
    wait_strobes_sent(20000.0);
    idle_cycles(100);
    expect_register(ADDR_FIFO_DROPPED, 32'd0, "FIFO_DROPPED after 200 strobes at 55 MS/s");
    expect_register(ADDR_STROBE_DISCARDED, 32'd200, "STROBE_DISCARDED after 200 strobes at 55 MS/s");

    // A bin saturates only after 2^24 hits, about 0.3 s of strobes at full rate, and FIFO_DROPPED only after
    // 65,535 drops, over 1 ms at rates whose drops the read side can count one by one. Both saturations are
    // left to the unit tests.
  endtask

  task automatic run_testmode();
    logic [31:0] data;

    // done from a short acquisition, which test-mode entry must keep
    spi_write(ADDR_STROBE_TARGET, 32'd0);
    command(CMD_ARM);
    wait_done_pin(20000.0, "testmode arm");
    idle_cycles(4);

    // shift at 25 MHz through the core clock pin
    clk_run = 1'b0;
    strobe_run = 1'b0;
    #(50.0);
    test_mode = 1'b1;
    #(20.0);
    if (done !== 1'b1)
      fail("test_mode raised with rst_n high and clk stopped: done fell, so a reset acted");
    scan_en = 1'b1;
    clk_half_ns = SHIFT_NS / 2.0;
    clk_run = 1'b1;
    for (int k = 0; k < 24; k++) begin
      @(negedge clk);
      strobe_sample[7:0] = 8'(noise >> (k % 8));
      noise = noise * 32'd1103515245 + 32'd12345;
      if (k == 12)
        scan_en = 1'b0;
      if (k == 13)
        scan_en = 1'b1;
    end
    @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    clk_run = 1'b0;
    #(50.0);
    test_mode = 1'b0;

    // back to functional mode through rst_n
    rst_n = 1'b0;
    #(50.0);
    clk_half_ns = period_ns / 2.0;
    clk_run = 1'b1;
    strobe_run = 1'b1;
    idle_cycles(10);
    #(clk_half_ns / 2.0);
    rst_n = 1'b1;
    #(CS_HIGH_NS);
    expect_register(ADDR_ID, ID_VALUE, "ID after test mode");
    expect_status(STATE_IDLE, 1'b0, 32'hF0, 32'd0, "after test mode");
    run_case("dr1_low", 1'b0, 0);
  endtask

  // sums of the generated strobes first .. last - 1
  task automatic pattern_sums(input int first, input int last, output logic [47:0] sums [0:5]);
    logic [39:0] word;
    longint value_i;
    longint value_q;
    for (int s = 0; s < 6; s++)
      sums[s] = 48'd0;
    for (int k = first; k < last; k++) begin
      word = pattern_word(k);
      value_i = longint'(signed'(word[23:12]));
      value_q = longint'(signed'(word[11:0]));
      sums[0] = sums[0] + 48'd1;
      sums[1] = sums[1] + 48'(value_i);
      sums[2] = sums[2] + 48'(value_q);
      sums[3] = sums[3] + 48'(value_i * value_i);
      sums[4] = sums[4] + 48'(value_q * value_q);
      sums[5] = sums[5] + 48'(value_i * value_q);
    end
  endtask

  task automatic read_moments(output logic [47:0] sums [0:5]);
    logic [31:0] low;
    logic [31:0] high;
    spi_read(ADDR_MOMENT_COUNT, low);
    sums[0] = {16'd0, low};
    if (low[31:24] != 8'd0)
      fail("MOMENT_COUNT unused bits set");
    for (int s = 0; s < 5; s++) begin
      spi_read(ADDR_SUM_I_LO + 7'(2 * s), low);
      spi_read(ADDR_SUM_I_LO + 7'(2 * s + 1), high);
      sums[s + 1] = {high[15:0], low};
      if (high[31:16] != 16'd0)
        fail($sformatf("SUM register 0x%02h unused bits set", ADDR_SUM_I_LO + 7'(2 * s + 1)));
    end
  endtask

  task automatic check_moments(input logic [47:0] seen [0:5], input logic [47:0] expected [0:5], input string what);
    string names [0:5];
    names = '{"MOMENT_COUNT", "SUM_I", "SUM_Q", "SUM_II", "SUM_QQ", "SUM_IQ"};
    for (int s = 0; s < 6; s++)
      check_value({what, ": ", names[s]}, 64'(seen[s]), 64'(expected[s]));
  endtask

  task automatic run_moments();
    logic [47:0] seen [0:5];
    logic [47:0] expected [0:5];
    logic [47:0] total [0:5];
    localparam int STREAM = 4800;

    // the case, with its snapshot checked against the model
    load_case("moments");
    apply_config();
    arm_and_wait_acquire(1'b0, "moments");
    drive_case_strobes(0, "moments");
    check_case_expect("moments", 1'b0);

    // the window stops the sums after 37 strobes
    spi_write(ADDR_MOMENT_WINDOW, 32'd37);
    command(CMD_SNAPSHOT);
    start_strobes(3, 50, 0);
    wait_strobes_sent(10000.0);
    idle_cycles(100);
    command(CMD_SNAPSHOT);
    read_moments(seen);
    pattern_sums(0, 37, expected);
    check_moments(seen, expected, "window of 37");
    command(CMD_SNAPSHOT);
    read_moments(seen);
    pattern_sums(0, 0, expected);
    check_moments(seen, expected, "snapshot with no strobes since the last");

    // a window written below the count stops the sums until the next snapshot
    spi_write(ADDR_MOMENT_WINDOW, 32'hFF_FFFF);
    command(CMD_SNAPSHOT);
    start_strobes(3, 50, 0);
    wait_strobes_sent(10000.0);
    idle_cycles(100);
    spi_write(ADDR_MOMENT_WINDOW, 32'd20);
    start_strobes(3, 30, 0);
    wait_strobes_sent(10000.0);
    idle_cycles(100);
    command(CMD_SNAPSHOT);
    read_moments(seen);
    pattern_sums(0, 50, expected);
    check_moments(seen, expected, "window written below the count");
    start_strobes(3, 30, 0);
    wait_strobes_sent(10000.0);
    idle_cycles(100);
    command(CMD_SNAPSHOT);
    read_moments(seen);
    pattern_sums(0, 20, expected);
    check_moments(seen, expected, "window of 20 after a snapshot");

    // a window of 0 takes nothing
    spi_write(ADDR_MOMENT_WINDOW, 32'd0);
    start_strobes(3, 10, 0);
    wait_strobes_sent(10000.0);
    idle_cycles(100);
    command(CMD_SNAPSHOT);
    read_moments(seen);
    pattern_sums(0, 0, expected);
    check_moments(seen, expected, "window of 0");

    // snapshots while strobes arrive every two core cycles, at both phases, lose and repeat no strobe
    spi_write(ADDR_MOMENT_WINDOW, 32'hFF_FFFF);
    command(CMD_SNAPSHOT);
    strobe_half_ns = period_ns;
    idle_cycles(4);
    start_strobes(3, STREAM, 0);
    for (int s = 0; s < 6; s++)
      total[s] = 48'd0;
    for (int snap = 0; snap < 2; snap++) begin
      @(posedge clk);
      #1;
      while (core_cycles % 2 != longint'(snap % 2)) begin
        @(posedge clk);
        #1;
      end
      command(CMD_SNAPSHOT);
      read_moments(seen);
      for (int s = 0; s < 6; s++)
        total[s] = total[s] + seen[s];
    end
    if (!source_busy)
      fail("moments: the stream ended before the last snapshot");
    wait_strobes_sent(40000.0);
    idle_cycles(100);
    command(CMD_SNAPSHOT);
    read_moments(seen);
    for (int s = 0; s < 6; s++)
      total[s] = total[s] + seen[s];
    pattern_sums(0, STREAM, expected);
    check_moments(total, expected, "sum of three snapshots over a stream");
    expect_register(ADDR_FIFO_DROPPED, 32'd0, "FIFO_DROPPED after the stream");
    strobe_half_ns = STROBE_55_NS / 2.0;
  endtask
