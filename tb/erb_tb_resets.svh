// Reset runs: each reset alone in traffic, together, and across transfers between clocks

  // Assert the chosen resets for a length, checking the outputs once they have taken effect
  task automatic reset_pulse(bit core, bit host, bit apb, real length_ns, bit check_outputs = 1);
    real settle_ns;
    bit fast;
    bit quiet;
    fast = core || host;
    quiet = (emu_stall === 1'b0) && (host_in_tready === 1'b1);
    reset_fall_ns = $realtime;
    stall_rise_ns = -1.0;
    ready_fall_ns = -1.0;
    if (core) rst_core_n = 0;
    if (host) rst_host_n = 0;
    if (apb) rst_apb_n = 0;
    if (fast) begin
      core_in_reset = 1;
      fast_reset_window = 1;
      if (length_ns >= CORE_RESET_NS) check_reset_edges(host);
    end

    // Outputs take the reset within five edges on each side
    settle_ns = 5.0 * core_period + 5.0 * host_period + 2.0;
    if (fast && length_ns > settle_ns) begin
      #(settle_ns);
      reset_effective = 1;
      if (check_outputs) begin
        host_in_reset_state = 1;
        if (emu_stall !== 1'b1) miss("emu_stall low during a fast reset");
        if (host_in_tready !== 1'b0) miss("host_in_tready high during a fast reset");
        if (host_in_free !== 32'b0) miss($sformatf("host_in_free %h during a fast reset", host_in_free));
      end
      #(length_ns - settle_ns);
    end else begin
      #(length_ns);
    end

    // Release in a random order a fraction of a cycle apart, the fast resets no earlier than rst_apb_n
    host_in_reset_state = 0;
    reset_effective = 0;
    if (apb) begin
      rst_apb_n = 1;
      apb_release_ns = $realtime;
      #($urandom_range(900) / 1000.0);
    end
    fork
      begin
        #($urandom_range(900) / 1000.0);
        if (core) rst_core_n = 1;
      end
      begin
        #($urandom_range(900) / 1000.0);
        if (host) rst_host_n = 1;
      end
      begin
        #($urandom_range(900) / 1000.0);
        if (apb) rst_apb_n = 1;
      end
    join
    fast_reset_window = 0;
    if (fast) restart_window = 1;
    if (fast && quiet) begin
      note($sformatf("reset edges: emu_stall high %0.2f core cycles and host_in_tready low %0.2f host cycles after the port fell",
                     stall_rise_ns < 0.0 ? -1.0 : (stall_rise_ns - reset_fall_ns) / core_period,
                     ready_fall_ns < 0.0 ? -1.0 : (ready_fall_ns - reset_fall_ns) / host_period));
    end
  endtask

  // Outputs of both fast domains take their reset values by the fifth edge of each clock after the port falls
  task automatic check_reset_edges(bit host);
    fork
      begin
        // An edge in the same instant as the fall is not counted
        #(0.001);
        repeat (5) @(posedge clk_core);
        #(DRIVE / 2.0);
        if (rst_core_n === 1'b0 || rst_host_n === 1'b0) begin
          if (emu_stall !== 1'b1) miss("emu_stall not high at the fifth core edge of a fast reset");
          if (emu_out_valid !== 4'b0) miss($sformatf("emu_out_valid %b at the fifth core edge of a fast reset", emu_out_valid));
        end
      end
      begin
        #(0.001);
        repeat (5) @(posedge clk_host);
        #(DRIVE / 2.0);
        if (rst_core_n === 1'b0 || rst_host_n === 1'b0) begin
          if (host_in_tready !== 1'b0) miss("host_in_tready not low at the fifth host edge of a fast reset");
          if (host_in_free !== 32'b0) miss($sformatf("host_in_free %h at the fifth host edge of a fast reset", host_in_free));
          if (host && host_out_tvalid !== 1'b0) miss("host_out_tvalid not low at the fifth host edge of rst_host_n");
        end
      end
    join_none
  endtask

  // Clear the streams in the model while a fast reset holds host_in_tready low
  // A beat taken after the release belongs to the new streams, so the streams are cleared before it.
  task automatic clear_streams_in_reset();
    for (int d = 0; d < 4; d++) begin
      model.restart_domain(d);
      model.lossy[d] = 0;
      rebase_count(d, model.start_count[d]);
    end
  endtask

  // After a fast reset: model cleared, counts from START, payloads zero
  task automatic after_fast_reset(bit payload_cleared = 1, bit streams_cleared = 0);
    for (int d = 0; d < 4; d++) begin
      if (!streams_cleared) model.restart_domain(d);
      model.lossy[d] = 0;
      if (payload_cleared) begin
        last_payload[d] = '0;
        payload_known[d] = 1;
      end
    end
    core_in_reset = 0;
    wait_ready();
    restart_window = 0;
    for (int d = 0; d < 4; d++) rebase_count(d, model.start_count[d]);
  endtask

  // Keep only the records of an offered output beat as expected
  task automatic keep_offered_beat(bit keep);
    response_t kept [$];
    record_t record;
    kept.delete();
    if (keep && out_valid_seen) begin
      for (int s = 0; s < 2; s++) begin
        if (out_keep_seen[16 * s +: 16] == 16'hFFFF) begin
          record = out_data_seen[128 * s +: 128];
          foreach (model.expected_out[i]) begin
            if (model.capture_record(model.expected_out[i]) == record) kept.push_back(model.expected_out[i]);
          end
        end
      end
    end
    model.expected_out = kept;
  endtask

  // Traffic on every domain for the reset runs
  task automatic start_traffic(int records);
    fresh_streams(48'd0, 4'hF, 4'hF, 1);
    for (int d = 0; d < 4; d++) queue_stream(d, 48'd1, records, 1, 1, 9);
    host_cycles(100);
    for (int d = 0; d < 4; d++) begin
      set_ticks(d, 1 + (d % 3), d);
      respond_mode[d] = RESPOND_RANDOM;
      respond_percent[d] = 30 + 15 * d;
    end
    ready_mode = READY_RANDOM;
    ready_percent = 70;
  endtask

  // Let traffic finish and compare everything
  task automatic finish_traffic(string when);
    for (int d = 0; d < 4; d++) set_ticks(d, 1);
    ready_mode = READY_ALWAYS;
    wait_host_sent(8000);
    wait_replay_done(8000);
    check_all(when);
  endtask

  // One fast reset alone in mid-traffic
  // With ticks_through the ticks run on through the reset, so the slices are reading their rings when it arrives.
  task automatic fast_reset_in_traffic(bit core, bit host, real length_ns, bit ticks_through = 0);
    string which;
    logic [31:0] value;
    bit error;
    bit completed;
    bit early_done;
    which = core ? "rst_core_n" : "rst_host_n";
    note($sformatf("resets: %s alone in mid-traffic, %0.1f ns%s", which, length_ns, ticks_through ? ", ticks running" : ""));
    start_traffic(300);
    core_cycles(300 + $urandom_range(200));

    // Tick every domain in every cycle that emu_stall allows
    if (ticks_through) begin
      for (int d = 0; d < 4; d++) set_ticks(d, 1);
    end

    // Hold an output beat back so that a core reset meets an offered beat (case 6)
    ready_mode = READY_NEVER;
    host_cycles(40);
    if (!out_valid_seen) note("no output beat offered at the reset");
    if (host) out_check_stable = 0;

    // Stop the emulator as the stall rises and let records and responses be lost
    for (int d = 0; d < 4; d++) begin
      model.lose_replay(d);
      if (!ticks_through) begin
        tick_period[d] = 0;
        tick_random[d] = 0;
      end
      respond_mode[d] = RESPOND_NONE;
    end
    model.capture_lossy = 1;
    fork
      reset_pulse(core, host, 0, length_ns);
      begin
        #(5.0 * core_period + 5.0 * host_period + 1.0);
        keep_offered_beat(core && !host);
        clear_streams_in_reset();
      end
    join

    // First APB access right at release: pslverr or the right value
    fork
      begin
        apb_access(ADDR_CTRL, 0, 0, value, error, completed);
        early_done = 1;
      end
    join_none
    early_done = 0;
    host_cycles(20);
    if (core && !host) begin
      if (out_valid_seen && host_out_tvalid !== 1'b1) miss("offered beat withdrawn by a core reset alone");
      ready_mode = READY_ALWAYS;
      host_cycles(4);
      host_cycles(20);
      if (host_out_tvalid !== 1'b0) miss("host_out_tvalid high after the kept beat, before the restart ended");
    end
    model.clear_capture();
    after_fast_reset(1, 1);
    wait (early_done);
    if (completed && !error && value !== {23'b0, model.stall_enable, model.capture_enable, model.replay_enable}) begin
      miss($sformatf("CTRL read %h right after %s", value, which));
    end
    model.capture_lossy = 0;
    out_check_stable = 1;
    reg_check(ADDR_CTRL);
    check_counters($sformatf("right after %s", which));

    // The rest of the streams run as new streams from the restarted counts (case 3)
    for (int d = 0; d < 4; d++) begin
      if (host_records[d].size() == 0) queue_stream(d, 48'd5, 8, 1, 1, 21);
      set_ticks(d, 1 + (d % 3), d);
      respond_mode[d] = RESPOND_RANDOM;
    end
    ready_mode = READY_RANDOM;
    core_cycles(200);
    finish_traffic($sformatf("after %s", which));
  endtask

  // APB reset alone in mid-traffic: defaults copied and every domain restarted
  task automatic apb_reset_in_traffic();
    logic [31:0] value;
    logic [31:0] kept [4];
    logic [11:0] list [$];
    note("resets: rst_apb_n alone in mid-traffic");
    start_traffic(250);
    core_cycles(300);

    // Stop the host input and the emulator, and take a snapshot to compare later
    host_sending = 0;
    while (host_offered_valid) host_cycles(1);
    settle();
    check_counters("before rst_apb_n");
    for (int d = 0; d < 4; d++) reg_read(ADDR_DELIVERED + 12'(4 * d), kept[d]);
    reg_write(ADDR_IRQ_EN, 32'h0000_00F0);
    for (int d = 0; d < 4; d++) model.lose_replay(d);
    reset_pulse(0, 0, 1, APB_RESET_NS);

    // First access in the first pclk cycle after release completes normally
    reg_check(ADDR_ID);
    model.register_write(ADDR_CTRL, 32'h0);
    model.reset_registers();
    model.errors = '0;
    after_fast_reset(0);
    mapped_addresses(list);
    foreach (list[i]) begin
      if (list[i] < ADDR_ACCEPTED) reg_check(list[i]);
    end

    // Counter registers keep the snapshot from before the reset
    for (int d = 0; d < 4; d++) begin
      reg_read(ADDR_DELIVERED + 12'(4 * d), value);
      if (value !== kept[d]) miss($sformatf("DELIVERED[%0d] reads %0d after rst_apb_n, the counter held %0d", d, value,
                                            kept[d]));
    end
    check_counters("right after rst_apb_n");

    // New streams from the restarted counts
    set_control(4'hF, 4'hF, 1);
    for (int d = 0; d < 4; d++) begin
      if (host_records[d].size() == 0) queue_stream(d, 48'd5, 8, 1, 1, 23);
      set_ticks(d, 1 + (d % 3), d);
      respond_mode[d] = RESPOND_RANDOM;
    end
    host_sending = 1;
    core_cycles(100);
    finish_traffic("after rst_apb_n");
  endtask

  // APB accesses during a long fast reset
  task automatic apb_during_reset(bit core, bit host);
    logic [31:0] status;
    note($sformatf("resets: APB accesses during %s", core ? "rst_core_n" : "rst_host_n"));
    stop_ticks();
    reg_write(ADDR_CTRL, 32'h1FF);
    if (core) rst_core_n = 0;
    if (host) rst_host_n = 0;
    core_in_reset = 1;
    apb_cycles(8);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_CORE_RESET] !== core || status[STATUS_HOST_RESET] !== host || status[3:0] !== 4'hF ||
        !status[STATUS_STALL]) begin
      miss($sformatf("STATUS %h during the fast reset: bits 7 and 8 should be %b%b, bits 3:0 1111 and bit 5 set", status,
                     host, core));
    end
    reg_check(ADDR_ID);
    reg_check(ADDR_IRQ_EN);
    reg_check(ADDR_CLOCK);
    reg_expect_error(ADDR_CTRL, 0, 0, "fast domain in reset");
    expect_error_length(5, "read of CTRL during a fast reset");
    reg_expect_error(ADDR_CTRL, 1, 32'h0, "fast domain in reset");
    expect_error_length(5, "write of CTRL during a fast reset");
    reg_expect_error(ADDR_REPLAY_LIMIT, 0, 0, "fast domain in reset");
    reg_expect_error(ADDR_REPLAY_LIMIT, 1, 32'h5, "fast domain in reset");
    reg_expect_error(ADDR_RESTART, 1, 32'hF, "fast domain in reset");
    reg_expect_error(ADDR_SNAPSHOT, 1, 32'h1, "fast domain in reset");
    reg_expect_error(ADDR_ACCEPTED, 0, 0, "fast domain in reset");
    reg_expect_error(ADDR_COUNT, 0, 0, "fast domain in reset");
    if (emu_stall !== 1'b1 || host_in_tready !== 1'b0 || host_in_free !== 32'h0 || emu_out_valid !== 4'h0) begin
      miss("ports not held in reset");
    end
    rst_core_n = 1;
    rst_host_n = 1;
    model.fast_reset(0);
    after_fast_reset();
    reg_check(ADDR_CTRL);
    reg_check(ADDR_REPLAY_LIMIT);
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // The automatic restart after a fast reset loads START
  task automatic start_after_reset(bit core, bit host);
    note($sformatf("resets: counts load START after %s", core ? "rst_core_n" : "rst_host_n"));
    stop_ticks();
    for (int d = 0; d < 4; d++) set_start(d, 48'h0000_1234_0000 + 48'(d * 17 + (core ? 1 : 2)));
    reset_pulse(core, host, 0, CORE_RESET_NS);
    model.fast_reset(0);
    after_fast_reset();
    check_counters("counts after a fast reset");
    for (int d = 0; d < 4; d++) set_start(d, 48'h0);
  endtask

  // Responses right after rst_core_n alone are ignored until the restart's copy enables capture again
  task automatic capture_after_reset();
    int unsigned records_before;
    for (int pass = 0; pass < 2; pass++) begin
      note($sformatf("resets: responses in the first core cycles after rst_core_n, pass %0d", pass));
      stop_ticks();
      ready_mode = READY_ALWAYS;

      // One configuration write in each pass, so the passes meet the copy handshake in both of its states
      set_control(4'h0, 4'hF, 0);
      wait_capture_done(1000);
      records_before = out_records;

      // Take over the emulator ports for the responses
      emulator_drive = 0;
      emu_tick = '0;
      emu_in_valid = '0;
      reset_pulse(1, 0, 0, CORE_RESET_NS);

      // Present a response on every domain in each of the first eight core cycles after the release
      // No tick may precede them while emu_stall is high, so they break RESP_LATENCY on purpose. The capture_en
      // rule still fixes their outcome, and the copy cannot land within one pclk cycle of the release.
      repeat (8) begin
        @(posedge clk_core);
        #(DRIVE);
        emu_in_valid = 4'hF;
        for (int d = 0; d < 4; d++) emu_in_data[64 * d +: 64] = {8'hA0 | 8'(d), 24'(pass), $urandom};
      end
      @(posedge clk_core);
      #(DRIVE);
      emu_in_valid = '0;
      emulator_drive = 1;
      model.fast_reset(0);
      after_fast_reset();

      // None of them reaches the host
      host_cycles(300);
      if (out_records != records_before) begin
        miss($sformatf("%0d records sent for responses presented before the configuration copy",
                       out_records - records_before));
      end
      check_counters("responses right after rst_core_n");
    end
    set_control(4'h0, 4'h0, 0);
  endtask

  // R7: a fast reset alone while the block is idle and its bank gates closed, then a replay from stamp 1
  task automatic idle_reset_replay(bit core, bit host);
    note($sformatf("resets: %s alone while idle, then replay from stamp 1 (R7)", core ? "rst_core_n" : "rst_host_n"));
    fresh_streams(48'd0, 4'hF, 4'hF, 1);
    for (int d = 0; d < 4; d++) queue_stream(d, 48'd1, 30, 1, 0, 5);
    host_cycles(200);
    for (int d = 0; d < 4; d++) set_ticks(d, 1);
    core_cycles(12);
    stop_ticks();
    core_cycles(600);
    for (int d = 0; d < 4; d++) model.lose_replay(d);
    reset_pulse(core, host, 0, CORE_RESET_NS);
    model.fast_reset(0);
    after_fast_reset();
    for (int d = 0; d < 4; d++) queue_stream(d, 48'd1, 20, 1, 1, 6);
    host_cycles(200);
    for (int d = 0; d < 4; d++) begin
      set_ticks(d, 1);
      respond_mode[d] = RESPOND_RANDOM;
    end
    wait_replay_done(2000);
    check_all("replay after an idle reset");
  endtask

  // Every reset together at the minimum length, then a short stream
  task automatic all_resets_together();
    logic [11:0] list [$];
    note("resets: all three together at the minimum length");
    start_traffic(100);
    core_cycles(200 + $urandom_range(100));
    for (int d = 0; d < 4; d++) begin
      model.lose_replay(d);
      tick_period[d] = 0;
      respond_mode[d] = RESPOND_NONE;
    end
    model.capture_lossy = 1;
    out_check_stable = 0;
    reset_pulse(1, 1, 1, POWER_UP_RESET_NS);
    model.expected_out.delete();
    model.reset_registers();
    model.fast_reset(0);
    model.errors = '0;
    after_fast_reset();
    model.capture_lossy = 0;
    out_check_stable = 1;
    host_records[0].delete();
    host_records[1].delete();
    host_records[2].delete();
    host_records[3].delete();
    mapped_addresses(list);
    foreach (list[i]) reg_check(list[i]);
    start_traffic(40);
    finish_traffic("after all resets");
  endtask

  task automatic test_resets();
    watchdog_ns = 150000;
    power_on_reset();
    fast_reset_in_traffic(1, 0, CORE_RESET_NS);
    fast_reset_in_traffic(0, 1, HOST_RESET_NS);
    apb_reset_in_traffic();
    apb_during_reset(1, 0);
    apb_during_reset(0, 1);
    start_after_reset(1, 0);
    start_after_reset(0, 1);
    capture_after_reset();
    idle_reset_replay(1, 0);
    idle_reset_replay(0, 1);
    all_resets_together();
    fast_reset_in_traffic(1, 0, 200.0);
    fast_reset_in_traffic(1, 0, CORE_RESET_NS, 1);
    reset_reads();
  endtask

  // Counts and events in every counter register, then a snapshot compared with the model
  task automatic counters_filled(logic [47:0] start, int salt);
    fresh_streams(start, 4'hF, 4'hF, 1);
    for (int d = 0; d < 4; d++) begin
      queue_stream(d, start + 48'd1, 6, 1, 0, salt);
      host_records[d].push_back(make_record(d, start + 48'd3, payload_of(d, start + 48'd3, salt + 1), 0));
      queue_stream(d, start + 48'd10, 2, 1, 1, salt);
      set_ticks(d, 1);
      respond_mode[d] = RESPOND_ALWAYS;
    end
    wait_replay_done(4000);
    check_all("counters filled before a fast reset");
  endtask

  // Read one counter register back to back while one fast reset falls a phase after the pclk edge before the
  // first read's sampling edge. A read that completes before the release returns the snapshot, 0, or pslverr, and
  // a read sampled within one pclk cycle after the fall returns the snapshot or pslverr, since a value that changed
  // in that cycle changed asynchronously to pclk.
  task automatic read_across_reset(logic [11:0] address, bit core, real phase);
    string which;
    logic [31:0] snapshot;
    logic [31:0] value;
    bit error;
    bit completed;
    bit reading;
    real fall_ns;
    real release_ns;
    real sampled_ns;
    which = core ? "rst_core_n" : "rst_host_n";
    reg_read(address, snapshot);
    if (snapshot == '0) miss($sformatf("counter %h reads 0 before %s, so its values cannot be told apart", address, which));
    note($sformatf("resets: counter %h read across %s falling %0.1f ns after a pclk edge", address, which, phase));
    reading = 1;
    fall_ns = -1.0;
    release_ns = -1.0;
    fork
      begin
        while (reading) begin
          apb_access(address, 0, '0, value, error, completed);
          sampled_ns = apb_last_done_ns - apb_period / 2.0;
          if (completed && !error && value !== snapshot) begin
            if (fall_ns >= 0.0 && fall_ns > sampled_ns - apb_period && fall_ns <= sampled_ns) begin
              miss($sformatf("counter %h read %h at the pclk edge %0.2f ns after %s fell, the snapshot held %h: it changed within the cycle that sampled it",
                             address, value, sampled_ns - fall_ns, which, snapshot));
            end else if ((release_ns < 0.0 || sampled_ns < release_ns) && value !== '0) begin
              miss($sformatf("counter %h read %h during %s, neither the snapshot %h nor 0", address, value, which,
                             snapshot));
            end
          end
        end
      end
      begin
        @(posedge apb_psel);
        #(3.0 * apb_period + phase - DRIVE);
        fall_ns = $realtime;
        reset_pulse(core, !core, 0, CORE_RESET_NS);
        release_ns = $realtime;
        #(4.0 * apb_period);
        reading = 0;
      end
    join
    model.fast_reset(0);
    after_fast_reset();
    check_counters($sformatf("after %s with counter reads", which));
  endtask

  // Counter registers of both fast domains read across each fast reset alone, at several phases to pclk
  task automatic reset_reads();
    logic [11:0] addresses [8] = '{ADDR_DELIVERED + 12'h4, ADDR_COUNT + 12'h8, ADDR_ACCEPTED + 12'hC, ADDR_COUNT + 12'h14,
                                   ADDR_ACCEPTED, ADDR_ORDER_DROPS + 12'h8, ADDR_DELIVERED + 12'hC, ADDR_COUNT + 12'h18};
    bit on_core [8] = '{1, 1, 1, 1, 0, 0, 0, 0};
    real phases [8] = '{1.1, 2.9, 1.7, 8.3, 1.3, 2.5, 0.9, 3.7};
    for (int i = 0; i < 8; i++) begin
      counters_filled(48'h0001_0000_0100, 80 + i);
      read_across_reset(addresses[i], on_core[i], phases[i]);
    end
  endtask

  task automatic test_reset_reads();
    watchdog_ns = 100000;
    power_on_reset();
    reset_reads();
  endtask
