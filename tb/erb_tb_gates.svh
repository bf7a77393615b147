// Gate runs: register accesses while a root gate is closing

  // Wait for STATUS to show a root gate open or closed
  task automatic wait_gate(int bit_index, bit open, string what);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      waited++;
    end while (status[bit_index] !== open && waited < 50);
    if (status[bit_index] !== open) miss($sformatf("%s gate not %s (STATUS %h)", what, open ? "open" : "closed", status));
  endtask

  // host_clock_on cleared while an output beat waits, so the host gate stays open until the host takes it
  // From the CLOCK write on, host and both registers fail with pslverr and have no effect, although STATUS bit 10
  // still shows the gate open.
  task automatic gates_host_closing();
    logic [31:0] status;
    logic [31:0] value;
    bit error;
    bit completed;
    note("gates: host registers and RESTART with host_clock_on 0 while an output beat keeps the host gate open");

    // Deliver a short stream on domain 1
    fresh_streams(48'd0, 4'h2, 4'h0, 1);
    queue_stream(1, 48'd1, 10, 1, 0, 7);
    wait_host_sent(2000);
    host_cycles(20);
    set_ticks(1, 1);
    core_cycles(60);
    stop_ticks();

    // Leave an output beat offered and not taken
    set_control(4'h0, 4'h1, 0);
    ready_mode = READY_NEVER;
    set_ticks(0, 1);
    respond_budget[0] = 3;
    respond_mode[0] = RESPOND_ALWAYS;
    core_cycles(40);
    stop_ticks();
    respond_budget[0] = -1;
    host_cycles(40);
    if (!out_valid_seen) miss("no output beat offered before host_clock_on is cleared");

    // Clear host_clock_on: the gate stays open while the beat waits
    reg_write(ADDR_CLOCK, 32'h1);
    apb_cycles(10);
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_HOST_GATE]) miss("host gate closed with an output beat not yet taken");

    // Fail a read and a write of a host register
    reg_expect_error(ADDR_REPLAY_LIMIT, 0, 0, "host_clock_on is 0");
    reg_expect_error(ADDR_REPLAY_LIMIT, 1, 32'd50, "host_clock_on is 0");

    // Fail a RESTART of domain 1 while the host takes the beat
    fork
      apb_access(ADDR_RESTART, 1, 32'h2, value, error, completed);
      begin
        apb_cycles(4);
        ready_mode = READY_ALWAYS;
      end
    join
    if (completed && !error) begin
      miss("RESTART of d1 completed without pslverr while host_clock_on is 0");

      // Follow the block, which has run the restart
      model.restart_domain(1);
      rebase_count(1, model.start_count[1]);
    end
    wait_gate(STATUS_HOST_GATE, 0, "host");

    // Start the host clock again: REPLAY_LIMIT is unchanged, and no record of the old stream is driven again
    reg_write(ADDR_CLOCK, 32'h3);
    wait_gate(STATUS_HOST_GATE, 1, "host");
    reg_read(ADDR_REPLAY_LIMIT, value);
    if (value !== 32'd128) begin
      miss($sformatf("REPLAY_LIMIT[0] reads %0d after a write that should have failed", value));
      reg_write(ADDR_REPLAY_LIMIT, 32'd128);
    end
    set_control(4'h2, 4'h1, 1);
    set_ticks(1, 1);
    core_cycles(200);
    check_all("host registers while host_clock_on is 0");
    set_control(4'h0, 4'h0, 0);
  endtask

  task automatic test_gates();
    watchdog_ns = 40000;
    power_on_reset();
    gates_host_closing();
  endtask
