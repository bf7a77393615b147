// Event counters of a fast domain

module erb_counters #(
  parameter int EVENTS      = 16,
  parameter int VALUES      = 4,
  parameter int ERRORS      = 8,
  parameter int HOLD_CYCLES = 24
) (
  input  logic                     clock,
  input  logic                     free_clock,
  input  logic                     reset,
  input  logic                     test_enable,
  input  logic [EVENTS-1:0]        events,
  input  logic [EVENTS-1:0]        clear,
  input  logic [VALUES-1:0][47:0]  values,
  input  logic                     snapshot_request,
  output logic                     snapshot_acknowledge,
  output logic [EVENTS-1:0][31:0]  snapshot_counts,
  output logic [VALUES-1:0][47:0]  snapshot_values,
  input  logic [ERRORS-1:0]        error_events,
  output logic [ERRORS-1:0]        error_levels
);

  localparam int TIMER_WIDTH = $clog2(2 * HOLD_CYCLES);
  localparam logic [TIMER_WIDTH-1:0] TIMER_START = TIMER_WIDTH'(2 * HOLD_CYCLES - 1);
  localparam logic [TIMER_WIDTH-1:0] TIMER_FALL  = TIMER_WIDTH'(HOLD_CYCLES);

  logic [EVENTS-1:0][31:0]  counts;
  logic                     request_sync;
  logic                     snapshot_load;
  logic                     snapshot_clock;
  logic [ERRORS-1:0]        pending;
  logic [TIMER_WIDTH-1:0]   timer;
  logic                     timer_idle;
  logic                     error_enable;
  logic                     error_clock;

  // Counters, each in its own gated bank
  for (genvar index = 0; index < EVENTS; index++) begin : counter
    logic        count_clock;
    logic [31:0] count_value;

    erb_clock_gate count_gate (
      .clock       (clock),
      .enable      (events[index] | clear[index] | reset),
      .test_enable (test_enable),
      .gated_clock (count_clock)
    );

    // Advance on each event, wrapping at 32 bits
    always_ff @(posedge count_clock) begin
      if (reset | clear[index]) begin
        count_value <= '0;
      end else begin
        count_value <= count_value + 32'd1;
      end
    end

    assign counts[index] = count_value;
  end

  // Bring the snapshot toggle from the register clock
  erb_sync request_chain (
    .clock    (free_clock),
    .data_in  (snapshot_request),
    .data_out (request_sync)
  );

  assign snapshot_load = request_sync ^ snapshot_acknowledge;

  // Acknowledge every request, in reset too
  always_ff @(posedge free_clock) begin
    snapshot_acknowledge <= request_sync;
  end

  // Open the snapshot bank on a request only
  // The register clock reads the bank without a synchronizer, so a reset must not change it. The
  // automatic restart after a reset takes a snapshot of the cleared counters instead.
  erb_clock_gate snapshot_gate (
    .clock       (free_clock),
    .enable      (snapshot_load),
    .test_enable (test_enable),
    .gated_clock (snapshot_clock)
  );

  // Copy every counter and value in the same cycle
  always_ff @(posedge snapshot_clock) begin
    snapshot_counts <= counts;
    snapshot_values <= values;
  end

  // Hold each error level high and then low for HOLD_CYCLES, so the register clock sees every rise
  assign timer_idle   = (timer == '0);
  assign error_enable = (|error_events) | (|pending) | ~timer_idle | reset;

  erb_clock_gate error_gate (
    .clock       (clock),
    .enable      (error_enable),
    .test_enable (test_enable),
    .gated_clock (error_clock)
  );

  // Collect events while a level is in flight, then send them together
  always_ff @(posedge error_clock) begin
    if (reset) begin
      pending      <= '0;
      error_levels <= '0;
      timer        <= '0;
    end else if (timer_idle) begin
      if (|pending) begin
        error_levels <= pending;
        pending      <= error_events;
        timer        <= TIMER_START;
      end else begin
        pending      <= error_events;
      end
    end else begin
      pending <= pending | error_events;
      timer   <= timer - 1'b1;
      if (timer == TIMER_FALL) begin
        error_levels <= '0;
      end
    end
  end

endmodule
