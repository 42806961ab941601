  // alternating bits fill every chain, and every scan flop then toggles on each shift edge
  localparam int SHIFT_FILL_CYCLES = 1024;
  localparam int SHIFT_STEADY_CYCLES = 15360;

  // The steady part is fifteen times the fill, so that a power window over the whole run stays within
  // 3% of the steady state. shift_start_ns and shift_end_ns bound the steady part alone.
  task automatic run_shift();
    logic [7:0] previous;
    int toggles [8];
    real start_ns;

    clk_run = 1'b0;
    strobe_run = 1'b0;
    #(50.0);
    test_mode = 1'b1;
    #(20.0);
    scan_en = 1'b1;
    clk_half_ns = SHIFT_NS / 2.0;
    clk_run = 1'b1;

    for (int k = 0; k < 8; k++)
      toggles[k] = 0;
    for (int cycle = 0; cycle < SHIFT_FILL_CYCLES + SHIFT_STEADY_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == SHIFT_FILL_CYCLES)
        start_ns = $realtime;
      for (int k = 0; k < 8; k++)
        if (cycle > SHIFT_FILL_CYCLES && rd_data[k] !== previous[k])
          toggles[k]++;
      previous = rd_data;
      strobe_sample[7:0] = cycle % 2 ? 8'hFF : 8'h00;
    end

    $display("FIGURE shift_start_ns %0.1f", start_ns);
    $display("FIGURE shift_end_ns %0.1f", $realtime);
    for (int k = 0; k < 8; k++)
      note($sformatf("scan out %0d toggled on %0d of %0d shifts", k, toggles[k], SHIFT_STEADY_CYCLES - 1));
  endtask
