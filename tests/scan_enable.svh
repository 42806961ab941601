  // scan_en only acts with test_mode high, so a chip with scan_en high and test_mode low works as usual
  task automatic run_scan_enable();

    // scratch register
    expect_status(STATE_IDLE, 1'b0, 32'hF0, 32'd0, "after reset with scan_en high");
    spi_write(ADDR_SCRATCH, 32'h1234_5678);
    expect_register(ADDR_SCRATCH, 32'h1234_5678, "SCRATCH with scan_en high");

    // an acquisition of no strobes, which ends once the banks are cleared
    spi_write(ADDR_STROBE_TARGET, 32'd0);
    command(CMD_ARM);
    if (done !== 1'b0)
      fail("done high straight after an arm with scan_en high");
    wait_done_pin(20000.0, "acquisition of no strobes with scan_en high");
    expect_status(STATE_IDLE, 1'b1, 32'hF0, 32'd0, "after the acquisition of no strobes");
    expect_register(ADDR_STROBE_ACCEPTED, 32'd0, "STROBE_ACCEPTED after the acquisition of no strobes");

    // a whole case, read out and compared
    run_case("dr1_low", 1'b0, 0);

    if (scan_en !== 1'b1 || test_mode !== 1'b0)
      fail("scan_en or test_mode changed during the run");
  endtask
