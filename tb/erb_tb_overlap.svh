// Overlap runs: an operation of one clock that meets one of another

  // The first access after rst_apb_n clears core_clock_on
  // The write completes as the automatic restart starts, so the core gate closes a few core edges after the restart
  // has held the core side, and the restart releases the domains while the gate is closed. With 120 records slice 1
  // is still dropping them when the reset arrives, and with 64 it has emptied ring 1. Software must keep both
  // clock-on bits at 1 until the automatic restart ends, and the block passes this run only while pclk is exactly
  // eight clk_core periods, so the run stays out of the sign-off list.
  task automatic overlap_clock_off_after_apb_reset(int records, bit extra_copy);
    string extra;
    bit error;
    extra = extra_copy ? ", one more configuration copy" : "";
    note($sformatf("overlap: core_clock_on cleared by the first access after rst_apb_n, %0d records in ring 1%s",
                   records, extra));

    // Fill ring 1 with records at or below START, which the slice drops as late once replay is enabled
    fresh_streams(48'd1000, 4'h0, 4'h0, 0);
    queue_stream(1, 48'd1, records, 1, 0, 90 + records);
    wait_host_sent(2000);
    host_cycles(20);
    model.lose_replay(1);

    // Give the copy handshake its other state at the reset
    if (extra_copy) reg_write(ADDR_CAPTURE_LIMIT, 32'd128);
    set_control(4'h2, 4'h0, 1);

    // Reset the registers about 90 core cycles into the drain, releasing just after a pclk edge
    @(posedge pclk);
    #(DRIVE);
    reset_pulse(0, 0, 1, 4.0 * apb_period);
    apb_write(ADDR_CLOCK, 32'h2, error);
    if (error) miss("CLOCK write right after rst_apb_n completed with pslverr");
    model.reset_registers();
    model.errors = '0;
    model.errors_possible[ERROR_LATE + 1] = 1;
    for (int d = 0; d < 4; d++) model.restart_domain(d);
    model.register_write(ADDR_CLOCK, 32'h2);
    reg_check(ADDR_CLOCK);

    // The restart ends with the core clock stopped, and no payload leaves meanwhile
    expect_no_emu_out = 1;
    wait_gate(STATUS_CORE_GATE, 0, "core");
    wait_ready();
    if (emu_stall !== 1'b1) miss("emu_stall low while the core clock is off");
    apb_cycles(10);

    // Start the core clock again: every domain is restarted and disabled
    reg_write(ADDR_CLOCK, 32'h3);
    wait_gate(STATUS_CORE_GATE, 1, "core");
    expect_no_emu_out = 0;
    for (int d = 0; d < 4; d++) rebase_count(d, model.start_count[d]);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_START + 12'h8);
    check_counters("after rst_apb_n with the core clock stopped in its restart");

    // Ring 1 and slice 1 hold nothing, so a new stream from stamp 1 is driven exactly
    set_control(4'h2, 4'h0, 1);
    queue_stream(1, 48'd1, 24, 1, 1, 100 + records);
    wait_host_sent(2000);
    host_cycles(20);
    set_ticks(1, 1);
    wait_replay_done(2000);
    check_all($sformatf("new stream after rst_apb_n with the core clock off, %0d old records", records));
    set_control(4'h0, 4'h0, 0);
  endtask

  // With +passes the run repeats the 120-record case with a growing pause, and +pclk_ns changes the pclk period,
  // so that the phase of pclk against clk_core moves from pass to pass
  task automatic test_overlap();
    int passes;
    real pclk_ns;
    if (!$value$plusargs("passes=%d", passes)) passes = 0;
    watchdog_ns = 60000 + 8000 * passes;
    if ($value$plusargs("pclk_ns=%f", pclk_ns)) apb_period = pclk_ns;
    power_on_reset();
    if (passes > 0) begin
      for (int pass = 0; pass < passes; pass++) begin
        overlap_clock_off_after_apb_reset(120, pass % 2);
        apb_cycles(1 + pass / 2);
      end
    end else begin
      overlap_clock_off_after_apb_reset(120, 0);
      overlap_clock_off_after_apb_reset(120, 1);
      overlap_clock_off_after_apb_reset(64, 0);
    end
  endtask
