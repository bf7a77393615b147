// Host stream ingress

module erb_ingress (
  input  logic                host_clock,
  input  logic                host_reset,
  input  logic                early_reset,
  input  logic                test_enable,
  input  logic [255:0]        host_in_tdata,
  input  logic [31:0]         host_in_tkeep,
  input  logic                host_in_tvalid,
  output logic                host_in_tready,
  output logic [31:0]         host_in_free,
  input  logic [3:0][7:0]     replay_limit,
  input  logic [3:0]          hold,
  input  logic                host_stop,
  input  logic [3:0][7:0]     ring_used,
  output logic [3:0]          ring_write,
  output logic [3:0][127:0]   ring_data,
  output logic                blocked,
  output logic                strobe_error,
  output logic [3:0]          accepted,
  output logic [3:0]          order_drop,
  output logic                host_quiet_in
);

  // Record fields
  localparam int STAMP_LSB = 80;
  localparam int PAYLOAD_LSB = 16;
  localparam int DOMAIN_LSB = 8;
  localparam int END_BIT = 0;

  // Record slot in the pipeline
  typedef struct packed {
    logic        valid;
    logic        granted;
    logic [1:0]  domain;
    logic        stream_end;
    logic [47:0] stamp;
    logic [63:0] payload;
  } slot_t;

  // Pin registers
  logic         pin_valid;
  logic         pin_ready;
  logic         pin_clock;
  logic [255:0] pin_data;
  logic [31:0]  pin_keep;

  // Beat at the pins
  slot_t [1:0] pin_slot;
  logic [1:0]  slot_mixed;
  logic        pin_beat;
  logic        pin_useful;
  logic        tready_next;

  // Host credit at the pins
  logic [3:0][1:0] arrivals_last;
  logic [3:0][2:0] arrivals_counted;
  logic [3:0]      grant_one;
  logic [3:0]      grant_two;
  logic [3:0]      grant_one_next;
  logic [3:0]      grant_two_next;
  logic [3:0]      held_one;
  logic [3:0]      held_two;
  logic            offer_waiting;
  logic            offer_clock;
  logic            arrival_clock;
  logic            second_same;

  // Skid buffer
  slot_t [1:0][1:0] skid_entry;
  logic [1:0]       skid_clock;
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic             skid_write;
  logic             skid_read;
  logic             skid_push;
  logic             skid_pop;
  logic             skid_empty;

  // Check stage
  slot_t [1:0]      check_beat;
  slot_t [1:0]      check_next;
  logic             check_clock;
  logic             check_valid;
  logic             check_phase;
  logic             check_free;
  logic             check_load;
  logic             check_finish;
  logic             check_valid_next;
  logic             check_phase_next;
  slot_t [1:0]      beat_next;
  logic             same_domain_next;
  logic [1:0]       active_next;
  logic [3:0]       targets_next;
  logic [3:0]       limited_next;
  logic [1:0]       slot_valid;
  logic [1:0][1:0]  slot_domain;
  logic [1:0]       slot_end;
  logic [1:0][47:0] slot_stamp;
  logic [1:0][63:0] slot_payload;
  logic             same_domain;
  logic [1:0]       slot_active;
  logic [1:0][3:0]  slot_target;
  logic [3:0]       targets;
  logic [3:0]       limited;
  logic             wait_limit;
  logic             wait_hold;
  logic             step;

  // Stream state per domain
  logic [3:0][47:0] last_stamp;
  logic [3:0]       last_clock;
  logic [3:0]       has_last;
  logic [3:0]       stream_ended;

  // Order check
  logic [1:0][47:0] slot_last;
  logic [1:0]       slot_in_order;
  logic [1:0]       slot_keep;
  logic [1:0]       slot_void;
  logic [1:0]       slot_drop;
  logic [1:0]       slot_write;
  logic [3:0][47:0] stamp_next;
  logic [3:0]       keep_domain;
  logic [3:0]       end_domain;
  logic [3:0]       drop_domain;
  logic [3:0]       discard_domain;
  logic [3:0]       ring_write_next;
  logic [3:0]       ring_select_next;

  // Write stage
  logic [1:0]        lane_clock;
  logic [1:0][47:0]  lane_stamp;
  logic [1:0][63:0]  lane_payload;
  logic [1:0][1:0]   lane_domain;
  logic [1:0]        lane_end;
  logic [1:0]        lane_void;
  logic [1:0][127:0] lane_record;
  logic [3:0]        ring_select;
  logic [3:0]        discarded;

  // Ring space and host credit
  logic [3:0][8:0] limit;
  logic [3:0][8:0] ring_held;
  logic [3:0]      room;
  logic [3:0]      room_next;
  logic [3:0]      space;
  logic [3:0]      space_next;
  logic [1:0][3:0] pin_arrival;
  logic [3:0][1:0] arrivals;
  logic [3:0][1:0] departures;
  logic [3:0][3:0] pending;
  logic [3:0][3:0] pending_next;
  logic            pending_clock;
  logic            pending_change;
  logic [3:0][8:0] occupancy;
  logic [3:0][7:0] free_next;
  logic            blocked_next;

  // Gated control and credit state
  logic            control_enable;
  logic            control_clock;
  logic            credit_enable;
  logic            credit_clock;

  // Register the handshake at the pins
  always_ff @(posedge host_clock) begin
    pin_valid <= host_in_tvalid;
    pin_ready <= host_in_tready & ~host_reset;
  end

  // Register the beat at the pins
  erb_clock_gate u_pin_gate (
    .clock       (host_clock),
    .enable      ((host_in_tvalid & host_in_tready) | host_reset),
    .test_enable (test_enable),
    .gated_clock (pin_clock)
  );

  // A beat that waited on ready keeps the credit of the first edge at which it was offered,
  // since the host judged it by host_in_free in the cycle before that edge.
  always_ff @(posedge pin_clock) begin
    pin_data <= host_in_tdata;
    pin_keep <= host_in_tkeep;
    grant_one <= offer_waiting ? held_one : grant_one_next;
    grant_two <= offer_waiting ? held_two : grant_two_next;
  end

  // Note a beat left on offer at an edge, and keep its credit from the first such edge
  always_ff @(posedge host_clock) begin
    offer_waiting <= host_in_tvalid & ~host_in_tready & ~host_reset;
  end

  erb_clock_gate u_offer_gate (
    .clock       (host_clock),
    .enable      ((host_in_tvalid & ~host_in_tready & ~offer_waiting) | host_reset),
    .test_enable (test_enable),
    .gated_clock (offer_clock)
  );

  always_ff @(posedge offer_clock) begin
    held_one <= grant_one_next;
    held_two <= grant_two_next;
  end

  // Keep the records of each domain taken at the last edge
  erb_clock_gate u_arrival_gate (
    .clock       (host_clock),
    .enable      (pin_useful | (|arrivals_last) | host_reset),
    .test_enable (test_enable),
    .gated_clock (arrival_clock)
  );

  always_ff @(posedge arrival_clock) begin
    if (host_reset) begin
      arrivals_last <= '0;
    end else begin
      arrivals_last <= arrivals;
    end
  end

  // Find the credit that host_in_free grants to a beat offered at the next edge
  // host_in_free shows the records taken up to two edges back, as the host counts them.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      arrivals_counted[d] = 3'(arrivals[d]) + 3'(arrivals_last[d]);
      grant_one_next[d] = host_in_free[8*d +: 8] > 8'(arrivals_counted[d]);
      grant_two_next[d] = host_in_free[8*d +: 8] > 8'(arrivals_counted[d] + 3'd1);
    end
  end

  // Split the beat into slots and check the strobes
  // Reserved port and flag bits are not carried.
  for (genvar k = 0; k < 2; k++) begin : pin_split
    assign pin_slot[k].valid = &pin_keep[16*k +: 16];
    assign pin_slot[k].domain = pin_data[128*k + DOMAIN_LSB +: 2];
    assign pin_slot[k].stream_end = pin_data[128*k + END_BIT];
    assign pin_slot[k].stamp = pin_data[128*k + STAMP_LSB +: 48];
    assign pin_slot[k].payload = pin_data[128*k + PAYLOAD_LSB +: 64];
    assign slot_mixed[k] = |pin_keep[16*k +: 16] & ~pin_slot[k].valid;
    assign pin_arrival[k] = (pin_useful & pin_slot[k].valid) ? (4'b0001 << pin_slot[k].domain) : 4'b0000;
  end

  // Mark each record that the host first offered within its credit
  // A second record of one domain needs credit for two.
  assign second_same = pin_slot[0].valid & (pin_slot[1].domain == pin_slot[0].domain);
  assign pin_slot[0].granted = grant_one[pin_slot[0].domain];
  assign pin_slot[1].granted = second_same ? grant_two[pin_slot[1].domain] : grant_one[pin_slot[1].domain];

  // Pass on only beats that carry a record
  assign pin_beat = pin_valid & pin_ready;
  assign pin_useful = pin_beat & (pin_slot[0].valid | pin_slot[1].valid);

  // Move beats into the check stage, through the skid buffer when it is busy
  assign skid_empty = (skid_count == 2'd0);
  assign check_free = ~check_valid | check_finish;
  assign check_load = check_free & (~skid_empty | pin_useful);
  assign skid_pop = check_free & ~skid_empty;
  assign skid_push = pin_useful & (~skid_empty | ~check_free);
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
  assign check_next = skid_empty ? pin_slot : skid_entry[skid_read];

  // Fill the skid buffer
  for (genvar i = 0; i < 2; i++) begin : skid
    erb_clock_gate u_gate (
      .clock       (host_clock),
      .enable      ((skid_push & (skid_write == 1'(i))) | host_reset),
      .test_enable (test_enable),
      .gated_clock (skid_clock[i])
    );

    slot_t [1:0] entry;

    always_ff @(posedge skid_clock[i]) begin
      entry <= pin_slot;
    end

    assign skid_entry[i] = entry;
  end

  // Clock the control state on a beat in the skid buffer or check stage, a write or drop to clear,
  // a hold, a strobe flag, a stop request or reset
  assign control_enable = skid_push | skid_pop | check_load | step | (|ring_write) | (|discarded) | (|hold) |
                          pin_beat | strobe_error | host_stop | host_quiet_in | host_reset;

  erb_clock_gate u_control_gate (
    .clock       (host_clock),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gated_clock (control_clock)
  );

  // Track the skid buffer
  always_ff @(posedge control_clock) begin
    if (host_reset) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write <= skid_write ^ skid_push;
      skid_read <= skid_read ^ skid_pop;
    end
  end

  // Offer ready only with room for this beat and the next
  // Ready is registered, so a beat can still arrive on the edge that lowers it.
  assign tready_next = ~early_reset & ~host_reset & ~host_stop & ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~host_in_tready));

  always_ff @(posedge host_clock) begin
    host_in_tready <= tready_next;
  end

  // Flag a slot with mixed strobes
  always_ff @(posedge control_clock) begin
    if (host_reset) begin
      strobe_error <= 1'b0;
    end else begin
      strobe_error <= pin_beat & (|slot_mixed);
    end
  end

  // Load the check stage
  erb_clock_gate u_check_gate (
    .clock       (host_clock),
    .enable      (check_load | host_reset),
    .test_enable (test_enable),
    .gated_clock (check_clock)
  );

  always_ff @(posedge check_clock) begin
    check_beat <= check_next;
  end

  // Unpack the slots of the check stage
  for (genvar k = 0; k < 2; k++) begin : check_split
    assign slot_valid[k] = check_beat[k].valid;
    assign slot_domain[k] = check_beat[k].domain;
    assign slot_end[k] = check_beat[k].stream_end;
    assign slot_stamp[k] = check_beat[k].stamp;
    assign slot_payload[k] = check_beat[k].payload;
  end

  // Pair records of one domain
  assign same_domain = slot_valid[0] & slot_valid[1] & (slot_domain[0] == slot_domain[1]);

  // Wait while a target ring is at its limit or held
  // A record first offered within host_in_free waits only for a full ring, so a limit lowered after the credit was
  // shown does not stop the records already on their way.
  assign wait_limit = |(limited & ~room) | |(targets & ~space);
  assign wait_hold = |(targets & hold);
  assign step = check_valid & ~wait_limit & ~wait_hold;
  assign check_finish = step & (check_phase | ~same_domain);

  // Find the next state of the check stage
  assign check_valid_next = check_free ? check_load : check_valid;
  assign check_phase_next = ~check_finish & (check_phase | step);
  assign beat_next = check_load ? check_next : check_beat;

  // Choose the slots written in the next cycle
  // Two records for one domain take two cycles, slot 0 first.
  // The choice is registered, so the clock gates of the write stage open from flops.
  assign same_domain_next = beat_next[0].valid & beat_next[1].valid & (beat_next[0].domain == beat_next[1].domain);
  assign active_next[0] = check_valid_next & beat_next[0].valid & ~check_phase_next;
  assign active_next[1] = check_valid_next & beat_next[1].valid & (check_phase_next | ~same_domain_next);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      slot_target[k] = active_next[k] ? (4'b0001 << beat_next[k].domain) : 4'b0000;
    end
  end

  assign targets_next = slot_target[0] | slot_target[1];
  assign limited_next = (beat_next[0].granted ? 4'd0 : slot_target[0]) | (beat_next[1].granted ? 4'd0 : slot_target[1]);

  // Track the check stage
  always_ff @(posedge control_clock) begin
    if (host_reset) begin
      check_valid <= 1'b0;
      check_phase <= 1'b0;
      slot_active <= 2'd0;
      targets <= 4'd0;
      limited <= 4'd0;
    end else begin
      check_valid <= check_valid_next;
      check_phase <= check_phase_next;
      slot_active <= active_next;
      targets <= targets_next;
      limited <= limited_next;
    end
  end

  // Check each active slot against its domain
  // A stamp must be above the last accepted stamp, and nothing is accepted after END.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      slot_last[k] = last_stamp[slot_domain[k]];
      slot_in_order[k] = ~stream_ended[slot_domain[k]] & (~has_last[slot_domain[k]] | (slot_stamp[k] > slot_last[k]));
      slot_keep[k] = step & slot_active[k] & slot_in_order[k];
      slot_drop[k] = step & slot_active[k] & ~slot_in_order[k];
      slot_void[k] = slot_drop[k] & slot_end[k];
      slot_write[k] = slot_keep[k] | slot_void[k];
    end
  end

  // Sort the outcomes by domain
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      keep_domain[d] = 1'b0;
      end_domain[d] = 1'b0;
      drop_domain[d] = 1'b0;
      discard_domain[d] = 1'b0;
      ring_write_next[d] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (slot_domain[k] == 2'(d)) begin
          keep_domain[d] = keep_domain[d] | slot_keep[k];
          end_domain[d] = end_domain[d] | (slot_write[k] & slot_end[k]);
          drop_domain[d] = drop_domain[d] | slot_drop[k];
          discard_domain[d] = discard_domain[d] | (slot_drop[k] & ~slot_end[k]);
          ring_write_next[d] = ring_write_next[d] | slot_write[k];
        end
      end
      ring_select_next[d] = slot_write[1] & (slot_domain[1] == 2'(d));
      stamp_next[d] = (slot_active[1] & (slot_domain[1] == 2'(d))) ? slot_stamp[1] : slot_stamp[0];
    end
  end

  // Record the last accepted stamp and END per domain
  // A restart clears both, so the next record of the domain is accepted whatever its stamp.
  // The gate opens while a slot targets the domain; the kept record selects the load.
  for (genvar d = 0; d < 4; d++) begin : domain
    erb_clock_gate u_gate (
      .clock       (host_clock),
      .enable      (targets[d] | host_reset),
      .test_enable (test_enable),
      .gated_clock (last_clock[d])
    );

    logic [47:0] stamp;

    always_ff @(posedge last_clock[d]) begin
      if (keep_domain[d] | host_reset) begin
        stamp <= stamp_next[d];
      end
    end

    assign last_stamp[d] = stamp;

    always_ff @(posedge control_clock) begin
      if (host_reset | hold[d]) begin
        has_last[d] <= 1'b0;
        stream_ended[d] <= 1'b0;
      end else begin
        has_last[d] <= has_last[d] | keep_domain[d];
        stream_ended[d] <= stream_ended[d] | end_domain[d];
      end
    end
  end

  // Load the write stage
  // A dropped END record becomes a VOID marker that carries the last accepted stamp.
  // A lane loads in every cycle its slot is active; only the ring write bit says the record is written.
  for (genvar k = 0; k < 2; k++) begin : lane
    erb_clock_gate u_gate (
      .clock       (host_clock),
      .enable      (slot_active[k] | host_reset),
      .test_enable (test_enable),
      .gated_clock (lane_clock[k])
    );

    always_ff @(posedge lane_clock[k]) begin
      lane_stamp[k] <= slot_in_order[k] ? slot_stamp[k] : slot_last[k];
      lane_payload[k] <= slot_payload[k];
      lane_domain[k] <= slot_domain[k];
      lane_end[k] <= slot_end[k];
      lane_void[k] <= ~slot_in_order[k];
    end

    assign lane_record[k] = {lane_stamp[k], lane_payload[k], 6'd0, lane_domain[k], 6'd0, lane_void[k], lane_end[k]};
  end

  // Register the ring writes and events
  always_ff @(posedge control_clock) begin
    if (host_reset) begin
      ring_write <= 4'd0;
      ring_select <= 4'd0;
      discarded <= 4'd0;
      accepted <= 4'd0;
      order_drop <= 4'd0;
    end else begin
      ring_write <= ring_write_next;
      ring_select <= ring_select_next;
      discarded <= discard_domain;
      accepted <= keep_domain;
      order_drop <= drop_domain;
    end
  end

  // Steer a lane to each ring
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      ring_data[d] = ring_select[d] ? lane_record[1] : lane_record[0];
    end
  end

  // Find the room in each ring for the next cycle
  // The ring count already holds every write up to the last edge, the write stage holds one more,
  // and a step now adds one.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      limit[d] = (replay_limit[d] > 8'd128) ? 9'd128 : {1'b0, replay_limit[d]};
      ring_held[d] = {1'b0, ring_used[d]} + 9'(ring_write[d]);
      if (step & targets[d]) begin
        room_next[d] = (ring_held[d] + 9'd1) < limit[d];
        space_next[d] = (ring_held[d] + 9'd1) < 9'd128;
      end else begin
        room_next[d] = ring_held[d] < limit[d];
        space_next[d] = ring_held[d] < 9'd128;
      end
    end
  end

  always_ff @(posedge credit_clock) begin
    if (host_reset) begin
      room <= 4'd0;
      space <= 4'd0;
    end else begin
      room <= room_next;
      space <= space_next;
    end
  end

  // Flag a beat that waits on a ring at its limit
  assign blocked_next = check_valid & wait_limit;

  always_ff @(posedge credit_clock) begin
    if (host_reset) begin
      blocked <= 1'b0;
    end else begin
      blocked <= blocked_next;
    end
  end

  // Count records between the pins and the rings
  // A dropped record leaves the count from the write stage, which keeps the order check off this path.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      arrivals[d] = 2'(pin_arrival[0][d]) + 2'(pin_arrival[1][d]);
      departures[d] = 2'(ring_write[d]) + 2'(discarded[d]);
      pending_next[d] = pending[d] + 4'(arrivals[d]) - 4'(departures[d]);
    end
  end

  assign pending_change = pin_useful | (|ring_write) | (|discarded);

  erb_clock_gate u_pending_gate (
    .clock       (host_clock),
    .enable      (pending_change | host_reset),
    .test_enable (test_enable),
    .gated_clock (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (host_reset) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // Report the free entries of each ring to the host
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      occupancy[d] = {1'b0, ring_used[d]} + 9'(pending[d]);
      if (hold[d] | (occupancy[d] >= limit[d])) begin
        free_next[d] = 8'd0;
      end else begin
        free_next[d] = 8'(limit[d] - occupancy[d]);
      end
    end
  end

  // Clock the room, blocked and credit flops only when one of them changes
  // Their inputs include the ring counts, which move with the other clock, so each is compared with its next value.
  assign credit_enable = (room_next != room) | (space_next != space) | (blocked_next != blocked) | (free_next != host_in_free) | host_reset;

  erb_clock_gate u_credit_gate (
    .clock       (host_clock),
    .enable      (credit_enable),
    .test_enable (test_enable),
    .gated_clock (credit_clock)
  );

  always_ff @(posedge credit_clock) begin
    if (host_reset) begin
      host_in_free <= 32'd0;
    end else begin
      host_in_free <= free_next;
    end
  end

  // Report quiet once ready has been low a cycle and no beat is left
  always_ff @(posedge control_clock) begin
    if (host_reset) begin
      host_quiet_in <= 1'b0;
    end else begin
      host_quiet_in <= host_stop & ~host_in_tready & ~pin_ready & skid_empty & ~check_valid & ~(|ring_write);
    end
  end

endmodule
