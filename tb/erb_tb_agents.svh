// Port agents of the testbench

  // Emulator side state
  longint core_cycle = 0;
  int unsigned ticks_launched [4] = '{0, 0, 0, 0};
  int unsigned tick_history [4][16];
  longint last_tick_cycle [4] = '{-100, -100, -100, -100};
  logic [47:0] count_base [4] = '{0, 0, 0, 0};
  int unsigned tick_base [4] = '{0, 0, 0, 0};
  bit stall_seen = 0;
  bit stall_before = 0;
  longint stall_cycles = 0;
  longint stall_rises = 0;

  // Tick pattern per domain: period 0 is off, budget below 0 is unlimited
  int tick_period [4] = '{0, 0, 0, 0};
  int tick_phase [4] = '{0, 0, 0, 0};
  int tick_budget [4] = '{-1, -1, -1, -1};
  int tick_random [4] = '{0, 0, 0, 0};
  bit emulator_drive = 1;

  // Response pattern per domain
  typedef enum int { RESPOND_NONE, RESPOND_ALWAYS, RESPOND_RANDOM, RESPOND_SCRIPT } respond_mode_t;
  respond_mode_t respond_mode [4] = '{RESPOND_NONE, RESPOND_NONE, RESPOND_NONE, RESPOND_NONE};
  int respond_percent [4] = '{50, 50, 50, 50};
  int respond_budget [4] = '{-1, -1, -1, -1};
  bit respond_at [4][longint];
  int unsigned responses_sent [4] = '{0, 0, 0, 0};
  int unsigned response_sequence = 0;

  // Delivery monitor state
  int unsigned deliveries [4] = '{0, 0, 0, 0};
  logic [63:0] last_payload [4] = '{0, 0, 0, 0};
  bit payload_known [4] = '{0, 0, 0, 0};
  bit expect_no_emu_out = 0;
  bit core_in_reset = 1;
  bit outputs_judged = 0;
  bit host_in_reset_state = 0;
  bit core_monitor_on = 1;

  // Ticks of domain d counted by the block after edge t
  function automatic logic [47:0] count_after(int d, longint t);
    int unsigned launched;
    if (t < 2) return count_base[d];
    launched = tick_history[d][(t - TICK_TO_OUTPUT) % 16];
    return count_base[d] + 48'(launched - tick_base[d]);
  endfunction

  // Count including the ticks in flight
  function automatic logic [47:0] count_with_flight(int d);
    return count_base[d] + 48'(ticks_launched[d] - tick_base[d]);
  endfunction

  // Start counting domain d again from value start
  task automatic rebase_count(int d, logic [47:0] start);
    count_base[d] = start;
    tick_base[d] = ticks_launched[d];
    model.count[d] = start;
  endtask

  function automatic logic [47:0] counted_now(int d);
    return count_after(d, core_cycle);
  endfunction

  // Whether domain d wants a tick at this edge
  function automatic bit tick_wanted(int d);
    if (tick_budget[d] == 0) return 0;
    if (tick_random[d] != 0) return ($urandom_range(99) < tick_random[d]);
    if (tick_period[d] <= 0) return 0;
    return ((core_cycle % tick_period[d]) == tick_phase[d]);
  endfunction

  // Whether domain d presents a response at this edge
  function automatic bit response_wanted(int d);
    if (respond_budget[d] == 0) return 0;
    case (respond_mode[d])
      RESPOND_ALWAYS: return 1;
      RESPOND_RANDOM: return ($urandom_range(99) < respond_percent[d]);
      RESPOND_SCRIPT: return respond_at[d].exists(core_cycle);
      default: return 0;
    endcase
  endfunction

  // Emulator: delivery check, responses and ticks at each core edge
  initial begin
    logic [3:0] ticks;
    logic [63:0] payload;
    logic [47:0] stamp;
    forever begin
      @(posedge clk_core);
      #(DRIVE);
      core_cycle++;

      // Check each payload driven after this edge, once the first reset has acted
      for (int d = 0; d < 4 && outputs_judged; d++) begin
        if (emu_out_valid[d] === 1'b1 && !core_in_reset) begin
          deliveries[d]++;
          if (expect_no_emu_out) begin
            miss($sformatf("emu_out_valid[%0d] high while no delivery may happen", d));
          end else if (core_monitor_on) begin
            model.delivery(d, emu_out_data[64 * d +: 64], count_after(d, core_cycle), core_cycle);
          end
          last_payload[d] = emu_out_data[64 * d +: 64];
          payload_known[d] = 1;
        end else if (emu_out_valid[d] !== 1'b0 && !core_in_reset && core_monitor_on) begin
          miss($sformatf("emu_out_valid[%0d] is unknown", d));
        end else if (payload_known[d] && !core_in_reset && core_monitor_on &&
                     emu_out_data[64 * d +: 64] !== last_payload[d]) begin
          miss($sformatf("emu_out_data of d%0d changed to %h without a delivery", d, emu_out_data[64 * d +: 64]));
          last_payload[d] = emu_out_data[64 * d +: 64];
        end
      end
      if (emu_stall !== 1'b0 && emu_stall !== 1'b1 && !core_in_reset && core_monitor_on) begin
        miss("emu_stall is unknown");
      end

      // Follow the stall as the clock generator's flop does
      stall_before = stall_seen;
      stall_seen = (emu_stall === 1'b1);
      if (stall_seen) stall_cycles++;
      if (stall_seen && !stall_before) stall_rises++;

      // Launch ticks unless the stall seen before this edge stops them
      for (int d = 0; d < 4; d++) begin
        ticks[d] = tick_wanted(d) && !stall_before;
        if (ticks[d]) begin
          ticks_launched[d]++;
          last_tick_cycle[d] = core_cycle;
          if (tick_budget[d] > 0) tick_budget[d]--;
        end
        tick_history[d][core_cycle % 16] = ticks_launched[d];
      end
      if (emulator_drive) emu_tick = ticks;

      // Present responses for the next edge
      for (int d = 0; d < 4 && emulator_drive; d++) begin
        emu_in_valid[d] = 0;
        if (response_wanted(d) && !core_in_reset &&
            last_tick_cycle[d] >= core_cycle - RESPONSE_LATENCY) begin
          response_sequence++;
          payload = {8'hC0 | 8'(d), 24'(response_sequence), 32'($urandom)};
          emu_in_valid[d] = 1;
          emu_in_data[64 * d +: 64] = payload;
          responses_sent[d]++;
          if (respond_budget[d] > 0) respond_budget[d]--;
          stamp = capture_stamp(d, core_cycle + 1);
          model.response(d, stamp, payload, core_cycle + 1);
        end else begin
          emu_in_data[64 * d +: 64] = {$urandom, $urandom};
        end
      end
    end
  end

  // Stamp of a response that the block samples at edge s
  function automatic logic [47:0] capture_stamp(int d, longint s);
    int unsigned launched;
    if (s - CAPTURE_TICK_LAG == core_cycle) launched = ticks_launched[d];
    else launched = tick_history[d][(s - CAPTURE_TICK_LAG) % 16];
    return count_base[d] + 48'(launched - tick_base[d]);
  endfunction

  // Host input: records waiting per domain, and raw beats
  record_t host_records [4][$];
  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
  } beat_t;
  beat_t host_beats [$];
  bit host_obeys_credit = 1;
  bit host_pairs_only = 0;
  int host_same_percent = 0;
  int host_gap_percent = 0;
  int host_next_domain = 0;
  bit host_sending = 1;
  bit host_drive = 1;
  longint host_cycle = 0;
  beat_t host_offered;
  beat_t host_taken;
  bit host_offered_valid = 0;
  bit host_ready_seen = 0;
  logic [31:0] host_free_seen = '0;
  int host_handed [4][4];
  int unsigned beats_accepted = 0;
  int unsigned records_accepted = 0;
  longint host_last_accept = 0;

  // Credit for domain d at this host edge
  function automatic int host_credit(int d);
    int credit;
    credit = int'(host_free_seen[8 * d +: 8]);
    for (int k = 0; k < FREE_LATENCY; k++) credit -= host_handed[d][k];
    return credit;
  endfunction

  // Build the next beat from the waiting records
  function automatic bit host_build_beat(output beat_t beat);
    int credit [4];
    int picked [2];
    int slots;
    record_t record;
    beat.data = '0;
    beat.keep = '0;
    if (host_beats.size() > 0) begin
      beat = host_beats.pop_front();
      return 1;
    end
    for (int d = 0; d < 4; d++) credit[d] = host_obeys_credit ? host_credit(d) : 1000;
    slots = 0;
    for (int k = 0; k < 4 && slots < 2; k++) begin
      int d;
      d = (host_next_domain + k) % 4;
      if (host_records[d].size() > 0 && credit[d] > 0) begin
        picked[slots] = d;
        slots++;
        credit[d]--;

        // Pair two records of the first domain now and then, within its credit for both
        if (slots == 1 && host_same_percent > 0 && host_records[d].size() > 1 && credit[d] > 0) begin
          if ($urandom_range(99) < host_same_percent) begin
            picked[1] = d;
            slots = 2;
            credit[d]--;
          end
        end
      end
    end
    if (slots == 0) return 0;
    if (slots == 1 && host_pairs_only) return 0;
    host_next_domain = (picked[slots - 1] + 1) % 4;
    for (int s = 0; s < slots; s++) begin
      record = host_records[picked[s]].pop_front();
      beat.data[128 * s +: 128] = record;
      beat.keep[16 * s +: 16] = 16'hFFFF;
    end
    return 1;
  endfunction

  // Count the records of a beat per domain
  function automatic void beat_domains(beat_t beat, output int per_domain [4]);
    record_t record;
    per_domain = '{0, 0, 0, 0};
    for (int s = 0; s < 2; s++) begin
      if (beat.keep[16 * s +: 16] == 16'hFFFF) begin
        record = beat.data[128 * s +: 128];
        per_domain[domain_of(record)]++;
      end
    end
  endfunction

  // Host input agent
  initial begin
    logic [47:0] counted [4];
    logic [47:0] bound [4];
    int per_domain [4];
    bit taken;
    beat_t beat;
    forever begin
      @(posedge clk_host);
      #(DRIVE);
      host_cycle++;

      // Hand over the offered beat when ready stood at this edge
      taken = host_drive && host_offered_valid && host_in_tvalid && host_ready_seen && outputs_judged;
      for (int d = 0; d < 4; d++) begin
        for (int k = 3; k > 0; k--) host_handed[d][k] = host_handed[d][k - 1];
        host_handed[d][0] = 0;
      end
      if (taken) begin
        for (int d = 0; d < 4; d++) begin
          counted[d] = counted_now(d);
          bound[d] = count_with_flight(d);
        end
        model.ingest_beat(host_offered.data, host_offered.keep, host_cycle, counted, bound);
        beat_domains(host_offered, per_domain);
        for (int d = 0; d < 4; d++) begin
          host_handed[d][0] = per_domain[d];
          records_accepted += per_domain[d];
        end
        beats_accepted++;
        host_last_accept = host_cycle;
        host_taken = host_offered;
        host_offered_valid = 0;
      end

      // Sample ready and free entries for the next edge
      host_ready_seen = (host_in_tready === 1'b1);
      host_free_seen = host_in_free;
      if (host_in_tready === 1'b1 && host_in_reset_state) begin
        miss("host_in_tready high while the host side or its peer is in reset");
      end

      // Offer the next beat
      if (!host_offered_valid && host_sending && ($urandom_range(99) >= host_gap_percent)) begin
        if (host_build_beat(beat)) begin
          host_offered = beat;
          host_offered_valid = 1;
        end
      end
      if (host_drive) begin
        host_in_tvalid = host_offered_valid;
        host_in_tdata = host_offered_valid ? host_offered.data : {8{$urandom}};
        host_in_tkeep = host_offered_valid ? host_offered.keep : 32'($urandom);
      end
    end
  end

  // Host output: ready pattern and record checks
  typedef enum int { READY_ALWAYS, READY_TOGGLE, READY_RANDOM, READY_NEVER } ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 50;
  bit out_valid_seen = 0;
  logic [255:0] out_data_seen;
  logic [31:0] out_keep_seen;
  int unsigned out_beats = 0;
  int unsigned out_single_beats = 0;
  int unsigned out_records = 0;
  bit out_check_stable = 1;
  bit out_monitor_on = 1;

  initial begin
    bit taken;
    record_t record;
    forever begin
      @(posedge clk_host);
      #(DRIVE);

      // Take the beat that stood at this edge
      taken = out_valid_seen && host_out_tready && out_monitor_on && outputs_judged;
      if (taken) begin
        out_beats++;
        if (out_keep_seen == 32'hFFFF_FFFF) begin
          model.output_record(out_data_seen[127:0], host_cycle);
          model.output_record(out_data_seen[255:128], host_cycle);
          out_records += 2;
        end else if (out_keep_seen == 32'h0000_FFFF) begin
          if (out_data_seen[255:128] != '0) miss("one-record output beat with upper data not zero");
          model.output_record(out_data_seen[127:0], host_cycle);
          out_records++;
          out_single_beats++;
        end else begin
          miss($sformatf("output beat with tkeep %h", out_keep_seen));
        end
      end

      // Check that an offered beat stays until taken
      if (out_valid_seen && !taken && out_check_stable && out_monitor_on && outputs_judged && rst_host_n === 1'b1) begin
        if (host_out_tvalid !== 1'b1) begin
          miss("host_out_tvalid withdrawn before the beat was taken");
        end else if (host_out_tdata !== out_data_seen || host_out_tkeep !== out_keep_seen) begin
          miss("host_out beat changed before it was taken");
        end
      end
      if (outputs_judged && host_out_tvalid !== 1'b0 && host_out_tvalid !== 1'b1 && rst_host_n === 1'b1 &&
          !host_in_reset_state) begin
        miss("host_out_tvalid is unknown");
      end
      out_valid_seen = (host_out_tvalid === 1'b1);
      out_data_seen = host_out_tdata;
      out_keep_seen = host_out_tkeep;

      // Drive ready for the next edge
      if (out_monitor_on) case (ready_mode)
        READY_ALWAYS: host_out_tready = 1;
        READY_TOGGLE: host_out_tready = ~host_out_tready;
        READY_RANDOM: host_out_tready = ($urandom_range(99) < ready_percent);
        default: host_out_tready = 0;
      endcase
    end
  end

  // APB master: one process serves the requests in order, so its body is built once
  int apb_timeout = 4000;
  typedef struct {
    logic [11:0] address;
    bit          write;
    logic [31:0] data;
  } apb_request_t;
  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          completed;
    real         done_ns;
    int          cycles;
  } apb_result_t;
  real apb_last_done_ns = 0.0;
  int  apb_last_cycles = 0;
  apb_request_t apb_requests [$];
  apb_result_t  apb_results [int];
  int apb_tickets = 0;
  int apb_served = 0;

  // Count pclk edges, so that a transfer's length can be taken from its setup cycle
  longint apb_cycle = 0;

  always @(posedge pclk) apb_cycle++;

  initial begin
    apb_request_t request;
    apb_result_t result;
    int waited;
    longint setup_cycle;
    forever begin
      while (apb_requests.size() == 0) @(posedge pclk);
      request = apb_requests.pop_front();
      @(posedge pclk);
      #(DRIVE);
      apb_paddr = request.address;
      apb_pwrite = request.write;
      apb_pwdata = request.write ? request.data : 32'($urandom);
      apb_psel = 1;
      apb_penable = 0;
      setup_cycle = apb_cycle;
      @(posedge pclk);
      #(DRIVE);
      apb_penable = 1;
      waited = 0;
      forever begin
        @(negedge pclk);
        if (apb_pready === 1'b1) break;
        waited++;
        if (waited > apb_timeout) break;
      end
      result.completed = (apb_pready === 1'b1);
      result.done_ns = $realtime;
      result.cycles = int'(apb_cycle - setup_cycle) + 1;
      result.data = apb_prdata;
      result.error = (apb_pslverr === 1'b1);
      if (result.completed && apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) begin
        miss($sformatf("apb_pslverr unknown at %h", request.address));
      end
      if (result.completed && !request.write && !result.error && $isunknown(apb_prdata)) begin
        miss($sformatf("apb_prdata unknown at %h", request.address));
      end
      if (!result.completed) miss($sformatf("APB access to %h got no pready in %0d cycles", request.address, apb_timeout));
      @(posedge pclk);
      #(DRIVE);
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_paddr = 12'($urandom);
      apb_results[apb_served] = result;
      apb_served++;
    end
  end

  // Queue one access and wait for its outcome
  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit completed);
    apb_request_t request;
    int ticket;
    request.address = address;
    request.write = write;
    request.data = data;
    ticket = apb_tickets;
    apb_tickets++;
    apb_requests.push_back(request);
    wait (apb_served > ticket);
    read_data = apb_results[ticket].data;
    error = apb_results[ticket].error;
    completed = apb_results[ticket].completed;
    apb_last_done_ns = apb_results[ticket].done_ns;
    apb_last_cycles = apb_results[ticket].cycles;
    apb_results.delete(ticket);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    bit completed;
    apb_access(address, 1, data, ignored, error, completed);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit completed;
    apb_access(address, 0, '0, data, error, completed);
  endtask
