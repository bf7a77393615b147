// Ingress runs: slots, strobes, order, limits and free entries

  // Wait until the host input is idle and the rings have taken every record
  task automatic host_quiet();
    wait_host_sent(4000);
    host_cycles(20);
  endtask

  // Slots, strobes, same-domain beats and the order check
  task automatic ingress_slots();
    record_t a;
    record_t b;
    note("ingress: slots, strobes and order");
    fresh_streams(48'd0, 4'h0, 4'h0, 0);

    // Two records of one domain in one beat, then slot 1 repeating slot 0
    queue_beat(make_record(0, 48'd5, 64'h5, 0), 1, make_record(0, 48'd6, 64'h6, 0), 1);
    queue_beat(make_record(0, 48'd8, 64'h8, 0), 1, make_record(0, 48'd8, 64'h88, 0), 1);
    queue_beat(make_record(0, 48'd10, 64'hA, 0), 1, make_record(0, 48'd9, 64'h9, 0), 1);

    // Stamp equal to the last accepted one, across beats
    queue_beat(make_record(1, 48'd20, 64'h20, 0), 1, make_record(2, 48'd20, 64'h220, 0), 1);
    queue_beat(make_record(1, 48'd20, 64'h21, 0), 1, make_record(2, 48'd21, 64'h221, 0), 1);

    // Slot 0 empty and slot 1 valid, and an empty beat
    queue_beat(make_record(3, 48'd1, 64'h0, 0), 0, make_record(3, 48'd30, 64'h330, 0), 1);
    queue_beat(make_record(3, 48'd1, 64'h0, 0), 0, make_record(3, 48'd1, 64'h0, 0), 0);

    // Mixed strobes make a slot empty and set STRB
    a = make_record(3, 48'd31, 64'h331, 0);
    b = make_record(2, 48'd22, 64'h222, 0);
    queue_beat(a, 1, b, 1, 32'h00FF_FFFF, 1);
    queue_beat(a, 1, b, 1, 32'hFFFF_0001, 1);

    // Reserved port and flag bits are ignored
    a = make_record(1, 48'd25, 64'h25, 0);
    a.port[7:2] = 6'h2A;
    a.flags[7:1] = 7'h55;
    queue_beat(a, 1, make_record(0, 48'd12, 64'hC, 0), 1);
    host_quiet();
    check_errors("slots and order", 0);

    // Deliver what was accepted
    set_control(4'hF, 4'h0, 0);
    model.replay_enable = 4'hF;
    for (int d = 0; d < 4; d++) model.promote(d, counted_now(d));
    for (int d = 0; d < 4; d++) set_ticks(d, 1);
    wait_replay_done(400);
    check_all("slots and order");
  endtask

  // Order check on every bit of the 48-bit stamp, with each domain in both slots
  // For each bit b a domain gets 2^b and 2^b + 1, which are accepted, then 2^b + 1 again and 2^b - 1, which are
  // dropped. A last stamp that lost or gained any bit would take or drop one of them wrongly.
  task automatic ingress_order_bits();
    logic [47:0] power;
    logic [3:0] sets [2] = '{4'b0111, 4'b1110};
    foreach (sets[p]) begin
      note($sformatf("ingress: order check on every stamp bit, domains %b", sets[p]));
      fresh_streams(48'd0, 4'h0, 4'h0, 0);
      for (int b = 1; b < 48; b++) begin
        power = 48'd1 << b;
        for (int d = 0; d < 4; d++) begin
          if (!sets[p][d]) continue;
          host_records[d].push_back(make_record(d, power, payload_of(d, power, 51), 0));
          host_records[d].push_back(make_record(d, power + 48'd1, payload_of(d, power + 48'd1, 51), 0));
          host_records[d].push_back(make_record(d, power + 48'd1, payload_of(d, power + 48'd1, 52), 0));
          host_records[d].push_back(make_record(d, power - 48'd1, payload_of(d, power - 48'd1, 51), 0));
        end
      end
      host_quiet();
      check_counters($sformatf("order check on every stamp bit, domains %b", sets[p]));
      check_errors($sformatf("order check on every stamp bit, domains %b", sets[p]));
    end
  endtask

  // A record at its ring's limit and the latency of host_in_free
  task automatic ingress_limits();
    int free_before;
    longint taken_at;
    note("ingress: ring limit and host_in_free latency");
    fresh_streams(48'd0, 4'h0, 4'h0, 0);
    reg_write(ADDR_REPLAY_LIMIT + 12'h0, 32'd12);
    reg_write(ADDR_REPLAY_LIMIT + 12'h4, 32'd40);
    host_cycles(10);
    if (host_in_free[7:0] != 8'd12 || host_in_free[15:8] != 8'd40 || host_in_free[23:16] != 8'd128) begin
      miss($sformatf("host_in_free %h after limits 12, 40, 128", host_in_free));
    end

    // Fill ring 0 past its limit with a host that ignores the count
    host_obeys_credit = 0;
    queue_stream(0, 48'd1, 20, 1, 0);
    host_cycles(200);
    if (host_records[0].size() + (host_offered_valid ? 1 : 0) == 0) miss("ring 0 took records beyond its limit");
    if (host_in_free[7:0] != 8'd0) miss($sformatf("host_in_free of ring 0 is %0d at its limit", host_in_free[7:0]));
    if (host_in_tready !== 1'b0) miss("host_in_tready high with a beat waiting on a full ring");

    // Stall low: the wait is not flagged as blocked
    begin
      logic [31:0] status;
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_BLOCKED]) miss("STATUS shows blocked while emu_stall is low");
    end

    // Raise the limit while the beat waits
    reg_write(ADDR_REPLAY_LIMIT + 12'h0, 32'd128);
    host_quiet();
    host_obeys_credit = 1;

    // Exact latency of host_in_free for one record of ring 1 with its slice full
    queue_stream(1, 48'd1, 10, 1, 0);
    host_quiet();
    host_cycles(20);
    free_before = host_in_free[15:8];
    host_records[1].push_back(make_record(1, 48'd100, 64'h100, 0));
    while (beats_accepted == 0 || host_last_accept != host_cycle) host_cycles(1);
    taken_at = host_cycle;
    if (host_in_free[15:8] != free_before) miss("host_in_free changed in the cycle after the record was taken");
    host_cycles(1);
    if (host_in_free[15:8] != free_before) miss("host_in_free changed one cycle after the record was taken");
    host_cycles(1);
    if (host_in_free[15:8] != free_before - 1) begin
      miss($sformatf("host_in_free of ring 1 is %0d two cycles after a record was taken, expected %0d",
                     host_in_free[15:8], free_before - 1));
    end

    // Lowering the limit below the records held
    reg_write(ADDR_REPLAY_LIMIT + 12'h4, 32'd1);
    host_cycles(10);
    if (host_in_free[15:8] != 8'd0) miss("host_in_free not 0 after lowering the limit below the records held");
    reg_write(ADDR_REPLAY_LIMIT + 12'h4, 32'd128);
    for (int d = 0; d < 2; d++) reg_check(ADDR_REPLAY_LIMIT + 12'(4 * d));

    // Deliver everything
    set_control(4'h3, 4'h0, 1);
    for (int d = 0; d < 4; d++) model.promote(d, counted_now(d));
    set_ticks(0, 1);
    set_ticks(1, 1);
    queue_stream(0, 48'd21, 2, 1, 1);
    queue_stream(1, 48'd101, 2, 1, 1);
    wait_replay_done(1000);
    check_all("limits");
  endtask

  // R3: diverging ratios with a host that keeps to host_in_free, then one that does not
  task automatic ingress_deadlock();
    logic [31:0] status;
    note("ingress: diverging tick ratios with a host within host_in_free (R3)");
    fresh_streams(48'd0, 4'hF, 4'h0, 1);
    for (int d = 0; d < 4; d++) reg_write(ADDR_REPLAY_LIMIT + 12'(4 * d), 32'd24);
    for (int d = 0; d < 4; d++) queue_stream(d, 48'd1, 300, 1 + d, 1);
    host_obeys_credit = 1;
    set_ticks(0, 1);
    set_ticks(1, 9, 2);
    tick_random[2] = 40;
    set_ticks(3, 3, 1);
    wait_host_sent(12000);
    wait_replay_done(12000);
    check_errors("diverging ratios", 0);
    check_all("diverging ratios");

    note("ingress: host ignoring host_in_free blocks while stalled (R3)");
    fresh_streams(48'd0, 4'h3, 4'h0, 1);
    reg_write(ADDR_REPLAY_LIMIT + 12'h0, 32'd8);
    host_obeys_credit = 0;
    for (int i = 0; i < 60; i++) begin
      queue_beat(make_record(0, 48'(1 + i), payload_of(0, 48'(1 + i), 3), 0), 1,
                 make_record(1, 48'(1 + i), payload_of(1, 48'(1 + i), 3), 0), 1);
    end
    set_ticks(0, 0);
    set_ticks(1, 1);
    core_cycles(400);
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_BLOCKED] || !status[STATUS_STALL]) miss($sformatf("STATUS %h: blocked while stalled not shown", status));
    if (status[1] !== 1'b1) miss($sformatf("STATUS %h: domain 1 should raise its stall term", status));
    model.errors[ERROR_BLOCKED] = 1;
    check_errors("blocked while stalled", 0);

    // Raise the limit, then clear the sticky bit once the beat has moved
    reg_write(ADDR_REPLAY_LIMIT + 12'h0, 32'd128);
    set_ticks(0, 1);
    queue_beat(make_record(0, 48'd100, 64'h100, 1), 1, make_record(1, 48'd100, 64'h100, 1), 1);
    wait_host_sent(2000);
    wait_replay_done(2000);
    host_obeys_credit = 1;
    reg_write(ADDR_ERRORS, 32'h0000_1000);
    check_all("blocked recovered");
  endtask

  // REPLAY_LIMIT[0] lowered to 1 below the records of ring 0, with a record of domain 0 sent within host_in_free
  // at the last edge before the count fell to 0: that record passes, the records of domain 2 behind it go on, the
  // stall falls, and every record is delivered at its stamp
  task automatic ingress_limit_lower();
    int free_before;
    int waited;
    int stuck;
    int unsigned beats_before;
    longint fall_cycle;
    record_t first;
    bit deadlock;
    note("ingress: REPLAY_LIMIT[0] lowered to 1 with records of domain 0 on their way");

    // Restart domains 0 and 2 from 1000 with their stall terms on
    waited = 0;
    while ((host_offered_valid || host_beats.size() > 0) && waited < 4000) begin
      host_cycles(1);
      waited++;
    end
    stop_ticks();
    set_control(4'h0, 4'h0, 0);
    reg_write(ADDR_REPLAY_LIMIT + 12'h0, 32'd128);
    reg_write(ADDR_REPLAY_LIMIT + 12'h8, 32'd128);
    set_start(0, 48'd1000);
    set_start(2, 48'd1000);
    set_control(4'h5, 4'h0, 1);
    restart(4'h5);
    wait_ready();

    // Tick both domains whenever the stall allows, and stream both within host_in_free, domain 0 in slot 0
    host_obeys_credit = 1;
    host_next_domain = 0;
    set_ticks(0, 1);
    set_ticks(2, 1);
    queue_stream(0, 48'd5000, 120, 1, 1, 61);
    queue_stream(2, 48'd1001, 700, 1, 1, 62);

    // Lower the limit while ring 0 fills, and find the edge before host_in_free[7:0] reads 0
    while (host_in_free[7:0] > 8'd118) host_cycles(1);
    fork
      reg_write(ADDR_REPLAY_LIMIT + 12'h0, 32'd1);
    join_none
    free_before = host_in_free[7:0];
    waited = 0;
    while (host_in_free[7:0] != 8'd0 && waited < 2000) begin
      free_before = host_in_free[7:0];
      host_cycles(1);
      waited++;
    end
    fall_cycle = host_cycle;
    first = host_taken.data[127:0];
    if (host_last_accept != fall_cycle || host_taken.keep[15:0] != 16'hFFFF || domain_of(first) != 0) begin
      miss("no record of domain 0 in slot 0 of a beat taken at the edge before host_in_free[7:0] read 0");
    end
    note($sformatf("ingress: host_in_free[7:0] read %0d, then 0 after the edge that took %s", free_before,
                   show_record(first)));

    // Beats and the stall must move on; a wait with no beat and the stall high throughout is a deadlock
    host_cycles(2);
    beats_before = beats_accepted;
    stuck = 0;
    deadlock = 0;
    repeat (3000) begin
      core_cycles(1);
      if (beats_accepted != beats_before || emu_stall !== 1'b1) stuck = 0;
      else stuck++;
      beats_before = beats_accepted;
      if (stuck >= 2000) begin
        deadlock = 1;
        break;
      end
    end
    if (deadlock) begin
      miss($sformatf("no beat taken and emu_stall high for %0d core cycles after REPLAY_LIMIT[0] fell to 1 (host_in_free %h, host_in_tready %b)",
                     stuck, host_in_free, host_in_tready));
      model.errors[ERROR_BLOCKED] = 1;
      reg_write(ADDR_REPLAY_LIMIT + 12'h0, 32'd128);
    end

    // Deliver both streams, then restore the limit
    wait_replay_done(20000);
    reg_write(ADDR_REPLAY_LIMIT + 12'h0, 32'd128);
    check_all("limit lowered below the records of ring 0");
  endtask

  // REPLAY_LIMIT[1] lowered to 1 while a beat with a record of domain 1 in slot 0, first offered within host_in_free
  // with host_in_tready low, stays on offer until host_in_free[15:8] reads 0. The record must still enter its ring, so
  // the records of domain 0 behind it go on, the stall falls, and every record is delivered at its stamp.
  // The host cycle that shows the new limit is predicted from an earlier write, timed from its APB setup cycle,
  // because the clocks keep a fixed phase. Three beats of two domain 0 records from an idle input then hold
  // host_in_tready low in the cycle before it, in which the beat of domain 1 is built.
  task automatic ingress_limit_lower_held();
    int d;
    int e;
    int waited;
    int stuck;
    int credit;
    int free_at_offer;
    int paired;
    int ready_low_cycles;
    int unsigned beats_before;
    longint setup_cycle;
    longint latency;
    longint fall_cycle;
    longint offer_cycle;
    longint taken_cycle;
    record_t held;
    beat_t offered;
    bit on_offer;
    bit ready_low;
    bit deadlock;
    d = 1;
    e = 0;
    note("ingress: REPLAY_LIMIT[1] lowered to 1 while a beat of domains 1 and 0 waits on host_in_tready");

    // Restart domains 1 and 0 from 1000 with their stall terms on
    waited = 0;
    while ((host_offered_valid || host_beats.size() > 0) && waited < 4000) begin
      host_cycles(1);
      waited++;
    end
    stop_ticks();
    set_control(4'h0, 4'h0, 0);
    reg_write(ADDR_REPLAY_LIMIT + 12'(4 * d), 32'd128);
    reg_write(ADDR_REPLAY_LIMIT + 12'(4 * e), 32'd128);
    set_start(d, 48'd1000);
    set_start(e, 48'd1000);
    set_control(4'h3, 4'h0, 1);
    restart(4'h3);
    wait_ready();

    // Time a limit write from its APB setup cycle to the first host cycle that shows it
    fork
      reg_write(ADDR_REPLAY_LIMIT + 12'(4 * d), 32'd100);
    join_none
    while (!(apb_psel === 1'b1 && apb_penable === 1'b0)) host_cycles(1);
    setup_cycle = host_cycle;
    while (host_in_free[8 * d +: 8] != 8'd100 && host_cycle - setup_cycle < 400) host_cycles(1);
    latency = host_cycle - setup_cycle;
    if (latency >= 400 || latency <= 24) begin
      miss($sformatf("REPLAY_LIMIT[1] write showed on host_in_free after %0d host cycles", latency));
    end
    reg_write(ADDR_REPLAY_LIMIT + 12'(4 * d), 32'd128);
    note($sformatf("ingress: a REPLAY_LIMIT write shows on host_in_free %0d host cycles after its setup cycle", latency));

    // Tick both domains whenever the stall allows, and stream both within host_in_free, often two of one domain
    host_obeys_credit = 1;
    host_next_domain = d;
    host_same_percent = 40;
    set_ticks(d, 1);
    set_ticks(e, 1);
    queue_stream(d, 48'd5000, 28, 1, 0, 71);
    queue_stream(e, 48'd1001, 700, 1, 1, 72);

    // Send 28 records of domain 1
    waited = 0;
    paired = 0;
    ready_low_cycles = 0;
    while (host_records[d].size() > 0 && waited < 2000) begin
      host_cycles(1);
      waited++;
      if (!host_ready_seen) ready_low_cycles++;
      if (host_last_accept == host_cycle && host_taken.keep == 32'hFFFF_FFFF &&
          domain_of(host_taken.data[127:0]) == domain_of(host_taken.data[255:128])) paired++;
    end
    note($sformatf("ingress: %0d host cycles to send 28 records of domain 1, %0d beats with two records of one domain, host_in_tready low in %0d cycles",
                   waited, paired, ready_low_cycles));

    // Lower the limit, and predict the host cycle that shows it
    host_cycles(4);
    fork
      reg_write(ADDR_REPLAY_LIMIT + 12'(4 * d), 32'd1);
    join_none
    while (!(apb_psel === 1'b1 && apb_penable === 1'b0)) host_cycles(1);
    setup_cycle = host_cycle;
    fall_cycle = setup_cycle + latency;

    // Pause the host, then send three beats of two domain 0 records from an idle input
    while (host_cycle < fall_cycle - 24) host_cycles(1);
    host_sending = 0;
    while (host_cycle < fall_cycle - 5) host_cycles(1);
    if (host_offered_valid || host_in_tready !== 1'b1) miss("host input not idle before the three paired beats");
    host_same_percent = 100;
    host_next_domain = e;
    host_sending = 1;

    // Queue the last record of domain 1 after the third paired beat is built, so that the next beat carries it
    while (host_cycle < fall_cycle - 2) host_cycles(1);
    held = make_record(d, 48'd5028, payload_of(d, 48'd5028, 71), 1);
    host_records[d].push_back(held);
    host_same_percent = 0;
    host_next_domain = d;

    // Check in host cycle k that the beat was built within the credit while host_in_tready was low
    host_cycles(1);
    offer_cycle = host_cycle;
    offered = host_offered;
    on_offer = host_offered_valid && offered.keep == 32'hFFFF_FFFF && record_t'(offered.data[127:0]) == held &&
               domain_of(offered.data[255:128]) == e;
    ready_low = !host_ready_seen;
    free_at_offer = int'(host_free_seen[8 * d +: 8]);
    credit = host_credit(d);
    host_same_percent = 40;
    if (!on_offer) begin
      miss($sformatf("host cycle %0d: no beat with domain 1 in slot 0 and domain 0 in slot 1 on offer", offer_cycle));
    end
    if (!ready_low) begin
      miss($sformatf("host cycle %0d: host_in_tready high, so the beat would be taken at the next edge", offer_cycle));
    end
    if (credit <= 0) begin
      miss($sformatf("host cycle %0d: host_in_free[15:8] %0d leaves no credit for domain 1", offer_cycle, free_at_offer));
    end

    // Check in host cycle k + 1 that the new limit shows while the beat stays on offer
    host_cycles(1);
    if (host_in_free[8 * d +: 8] != 8'd0) begin
      miss($sformatf("host cycle %0d: host_in_free[15:8] reads %0d, not 0", host_cycle, host_in_free[8 * d +: 8]));
    end
    if (!host_offered_valid || host_offered.data != offered.data || host_offered.keep != offered.keep) begin
      miss($sformatf("host cycle %0d: the beat is no longer on offer", host_cycle));
    end

    // Wait for the beat to be taken
    waited = 0;
    while (host_offered_valid && host_offered.data == offered.data && waited < 200) begin
      host_cycles(1);
      waited++;
    end
    taken_cycle = host_last_accept;
    if (host_taken.data != offered.data || taken_cycle <= offer_cycle + 1) miss("the beat with the record of domain 1 was not taken");
    note($sformatf("ingress: beat built in host cycle %0d with host_in_free[15:8] %0d, credit %0d and host_in_tready low, host_in_free[15:8] 0 in host cycle %0d, beat taken at edge %0d",
                   offer_cycle, free_at_offer, credit, offer_cycle + 1, taken_cycle));

    // Watch beats and the stall, and call it a deadlock when no beat is taken with the stall high for 2000 cycles
    host_cycles(2);
    beats_before = beats_accepted;
    stuck = 0;
    deadlock = 0;
    repeat (3000) begin
      core_cycles(1);
      if (beats_accepted != beats_before || emu_stall !== 1'b1) stuck = 0;
      else stuck++;
      beats_before = beats_accepted;
      if (stuck >= 2000) begin
        deadlock = 1;
        break;
      end
    end
    if (deadlock) begin
      miss($sformatf("no beat taken and emu_stall high for %0d core cycles after REPLAY_LIMIT[1] fell to 1 with a beat held on offer (host_in_free %h, host_in_tready %b)",
                     stuck, host_in_free, host_in_tready));
      model.errors[ERROR_BLOCKED] = 1;
      reg_write(ADDR_REPLAY_LIMIT + 12'(4 * d), 32'd128);
    end

    // Deliver both streams, then restore the limit and the host
    wait_replay_done(20000);
    reg_write(ADDR_REPLAY_LIMIT + 12'(4 * d), 32'd128);
    host_same_percent = 0;
    check_all("limit lowered with a beat of domain 1 held on offer");
  endtask

  task automatic test_limit_lower();
    watchdog_ns = 60000;
    power_on_reset();
    ingress_limit_lower();
  endtask

  task automatic test_limit_lower_held();
    watchdog_ns = 60000;
    power_on_reset();
    ingress_limit_lower_held();
  endtask

  task automatic test_ingress();
    watchdog_ns = 80000;
    power_on_reset();
    ingress_slots();
    ingress_order_bits();
    ingress_limits();
    ingress_deadlock();
    ingress_limit_lower();
    ingress_limit_lower_held();
  endtask
