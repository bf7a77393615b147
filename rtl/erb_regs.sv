// APB registers

module erb_regs
  import erb_pkg::*;
(
  input  logic              apb_clock,
  input  logic              apb_reset,
  input  logic              apb_early_reset,
  input  logic [11:0]       apb_paddr,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  output logic              apb_irq,
  input  logic              test_enable,
  input  logic              core_free_clock,
  input  logic              core_reset,
  output logic [3:0]        replay_enable,
  output logic [3:0]        capture_enable,
  output logic              stall_enable,
  output logic [3:0][47:0]  start_count,
  output logic [7:0]        capture_limit,
  output logic [3:0]        core_hold,
  input  logic              host_free_clock,
  input  logic              host_reset,
  output logic [3:0][7:0]   replay_limit,
  output logic [3:0]        host_hold,
  output logic              core_clock_on,
  output logic              host_clock_on,
  input  logic [3:0]        stall_terms,
  input  logic              capture_stall,
  input  logic              emu_stall,
  input  logic              blocked,
  input  logic              core_own_reset,
  input  logic              host_own_reset,
  input  logic              core_gate_open,
  input  logic              host_gate_open,
  output logic              snapshot_request,
  input  logic              core_snapshot_acknowledge,
  input  logic              host_snapshot_acknowledge,
  input  logic [15:0][31:0] core_counts,
  input  logic [3:0][47:0]  core_values,
  input  logic [7:0][31:0]  host_counts,
  input  logic [7:0]        core_errors,
  input  logic [4:0]        host_errors
);

  localparam int CORE_WIDTH = 4 + 8 + 4 * 48 + 1 + 4 + 4;
  localparam int HOST_WIDTH = 4 + 4 * 8;

  localparam logic [CORE_WIDTH-1:0] CORE_RESET = {4'hF, LIMIT_RESET, 192'd0, 1'b0, 4'h0, 4'h0};
  localparam logic [HOST_WIDTH-1:0] HOST_RESET = {4'hF, {4{LIMIT_RESET}}};

  typedef enum logic [1:0] {
    DOMAIN_APB,
    DOMAIN_CORE,
    DOMAIN_HOST,
    DOMAIN_BOTH
  } domain_t;

  typedef enum logic [2:0] {
    APB_IDLE,
    APB_WAIT,
    APB_JOB,
    APB_DONE
  } apb_state_t;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_SEND,
    ENGINE_WAIT,
    ENGINE_SNAPSHOT
  } engine_state_t;

  typedef enum logic [1:0] {
    STEP_COPY,
    STEP_HOLD_READER,
    STEP_HOLD_WRITER
  } restart_step_t;

  // Pin registers
  logic [11:0] paddr_q;
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [31:0] pwdata_q;

  // Source registers
  logic [3:0]       ctrl_replay;
  logic [3:0]       ctrl_capture;
  logic             ctrl_stall;
  logic [1:0]       clock_register;
  logic [13:0]      irq_enable;
  logic [7:0]       capture_limit_register;
  logic [3:0][31:0] start_low;
  logic [3:0][15:0] start_high;
  logic [3:0][7:0]  replay_limit_register;
  logic [3:0]       core_hold_register;
  logic [3:0]       host_hold_register;
  logic [13:0]      errors;

  // Synchronized status
  logic [3:0] stall_terms_sync;
  logic       capture_stall_sync;
  logic       emu_stall_sync;
  logic       blocked_sync;
  logic       core_reset_sync;
  logic       host_reset_sync;
  logic       core_gate_sync;
  logic       host_gate_sync;
  logic [7:0] core_errors_sync;
  logic [4:0] host_errors_sync;
  logic [7:0] core_errors_last;
  logic [4:0] host_errors_last;
  logic       core_acknowledge_sync;
  logic       host_acknowledge_sync;
  logic       core_restarted_sync;
  logic       host_restarted_sync;
  logic       core_snapshot_sync;
  logic       host_snapshot_sync;

  // Handshakes
  logic                  core_request;
  logic                  host_request;
  logic                  core_acknowledge;
  logic                  host_acknowledge;
  logic                  core_restarted;
  logic                  host_restarted;
  logic                  core_restart_mark;
  logic                  host_restart_mark;
  logic [CORE_WIDTH-1:0] core_data;
  logic [HOST_WIDTH-1:0] host_data;
  logic [CORE_WIDTH-1:0] core_shadow;
  logic [HOST_WIDTH-1:0] host_shadow;
  logic [3:0]            core_shadow_hold;
  logic [3:0]            host_shadow_hold;

  // Engine
  engine_state_t engine_state;
  logic          send_core;
  logic          send_host;
  restart_step_t restart_step;
  logic [3:0]    restart_busy;
  logic          defaults_pending;
  logic          core_busy;
  logic          host_busy;
  logic          snapshot_busy;
  logic          snapshot_busy_status;
  logic          handshakes_idle;
  logic          fast_in_reset;
  logic          auto_restart;
  logic          engine_ready;
  logic          engine_finish;
  logic          copy_done;
  logic          restart_confirmed;
  logic          restart_again;

  // Access decode
  apb_state_t  apb_state;
  logic        access;
  logic [1:0]  domain_index;
  logic [1:0]  start_index;
  logic [47:0] count_value;
  domain_t     domain;
  logic        mapped;
  logic        writable;
  logic        value_valid;
  logic [31:0] read_value;
  logic        available;
  logic        access_error;
  logic        fast_start;
  logic        apb_write;
  logic        write_ctrl;
  logic        write_capture_limit;
  logic        write_start;
  logic        write_replay_limit;
  logic        job_core;
  logic        job_host;
  logic        job_restart;
  logic        job_snapshot;
  logic        job_start;
  logic        blocked_stalled;
  logic [15:0] status;
  logic [13:0] error_set;

  // Register the APB inputs at the pins
  always_ff @(posedge apb_clock) begin
    paddr_q   <= apb_paddr;
    psel_q    <= apb_psel;
    penable_q <= apb_penable;
    pwrite_q  <= apb_pwrite;
    pwdata_q  <= apb_pwdata;
  end

  // Synchronize each status bit on its own
  erb_sync #(
    .WIDTH (11)
  ) status_sync (
    .clock    (apb_clock),
    .data_in  ({stall_terms, capture_stall, emu_stall, blocked, core_own_reset, host_own_reset,
                core_gate_open, host_gate_open}),
    .data_out ({stall_terms_sync, capture_stall_sync, emu_stall_sync, blocked_sync, core_reset_sync,
                host_reset_sync, core_gate_sync, host_gate_sync})
  );

  // Synchronize the error levels and the handshake returns
  erb_sync #(
    .WIDTH (13)
  ) error_sync (
    .clock    (apb_clock),
    .data_in  ({host_errors, core_errors}),
    .data_out ({host_errors_sync, core_errors_sync})
  );

  erb_sync #(
    .WIDTH (6)
  ) handshake_sync (
    .clock    (apb_clock),
    .data_in  ({core_acknowledge, host_acknowledge, core_restarted, host_restarted,
                core_snapshot_acknowledge, host_snapshot_acknowledge}),
    .data_out ({core_acknowledge_sync, host_acknowledge_sync, core_restarted_sync, host_restarted_sync,
                core_snapshot_sync, host_snapshot_sync})
  );

  // Decode the access
  assign access       = psel_q & penable_q;
  assign domain_index = paddr_q[3:2];
  assign start_index  = paddr_q[4:3];
  assign count_value  = core_values[start_index];

  always_comb begin
    mapped      = 1'b1;
    writable    = 1'b0;
    value_valid = 1'b1;
    domain      = DOMAIN_APB;
    read_value  = '0;
    if (paddr_q == ADDRESS_ID) begin
      read_value = ID_VALUE;
    end else if (paddr_q == ADDRESS_CTRL) begin
      writable   = 1'b1;
      domain     = DOMAIN_CORE;
      read_value = {23'd0, ctrl_stall, ctrl_capture, ctrl_replay};
    end else if (paddr_q == ADDRESS_CLOCK) begin
      writable   = 1'b1;
      read_value = {30'd0, clock_register};
    end else if (paddr_q == ADDRESS_RESTART) begin
      writable = 1'b1;
      domain   = DOMAIN_BOTH;
    end else if (paddr_q == ADDRESS_IRQ_EN) begin
      writable   = 1'b1;
      read_value = {18'd0, irq_enable};
    end else if (paddr_q == ADDRESS_CAPTURE_LIMIT) begin
      writable    = 1'b1;
      domain      = DOMAIN_CORE;
      value_valid = (pwdata_q[7:0] != 8'd0) && (pwdata_q[7:0] <= LIMIT_RESET);
      read_value  = {24'd0, capture_limit_register};
    end else if (paddr_q[11:5] == ADDRESS_START[11:5]) begin
      writable   = 1'b1;
      domain     = DOMAIN_CORE;
      read_value = paddr_q[2] ? {16'd0, start_high[start_index]} : start_low[start_index];
    end else if (paddr_q[11:4] == ADDRESS_REPLAY_LIMIT[11:4]) begin
      writable    = 1'b1;
      domain      = DOMAIN_HOST;
      value_valid = (pwdata_q[7:0] != 8'd0) && (pwdata_q[7:0] <= LIMIT_RESET);
      read_value  = {24'd0, replay_limit_register[domain_index]};
    end else if (paddr_q == ADDRESS_STATUS) begin
      read_value = {16'd0, status};
    end else if (paddr_q == ADDRESS_ERRORS) begin
      writable   = 1'b1;
      read_value = {18'd0, errors};
    end else if (paddr_q == ADDRESS_SNAPSHOT) begin
      writable = 1'b1;
      domain   = DOMAIN_BOTH;
    end else if (paddr_q[11:4] == ADDRESS_ACCEPTED[11:4]) begin
      domain     = DOMAIN_HOST;
      read_value = host_counts[{1'b0, domain_index}];
    end else if (paddr_q[11:4] == ADDRESS_ORDER_DROPS[11:4]) begin
      domain     = DOMAIN_HOST;
      read_value = host_counts[{1'b1, domain_index}];
    end else if (paddr_q[11:4] == ADDRESS_DELIVERED[11:4]) begin
      domain     = DOMAIN_CORE;
      read_value = core_counts[{2'd0, domain_index}];
    end else if (paddr_q[11:4] == ADDRESS_LATE_DROPS[11:4]) begin
      domain     = DOMAIN_CORE;
      read_value = core_counts[{2'd1, domain_index}];
    end else if (paddr_q[11:4] == ADDRESS_CAPTURED[11:4]) begin
      domain     = DOMAIN_CORE;
      read_value = core_counts[{2'd2, domain_index}];
    end else if (paddr_q[11:4] == ADDRESS_CAPTURE_DROPS[11:4]) begin
      domain     = DOMAIN_CORE;
      read_value = core_counts[{2'd3, domain_index}];
    end else if (paddr_q[11:5] == ADDRESS_COUNT[11:5]) begin
      domain     = DOMAIN_CORE;
      read_value = paddr_q[2] ? {16'd0, count_value[47:32]} : count_value[31:0];
    end else begin
      mapped = 1'b0;
    end

    // Byte offsets select nothing
    if (paddr_q[1:0] != 2'd0) begin
      mapped = 1'b0;
    end
  end

  // Check the domain behind the register
  assign fast_in_reset = core_reset_sync | host_reset_sync;

  always_comb begin
    case (domain)
      DOMAIN_CORE: available = ~fast_in_reset & core_clock_on & core_gate_sync;
      DOMAIN_HOST: available = ~fast_in_reset & host_clock_on & host_gate_sync;
      DOMAIN_BOTH: available = ~fast_in_reset & core_clock_on & host_clock_on & core_gate_sync & host_gate_sync;
      default:     available = 1'b1;
    endcase
  end

  assign access_error = ~mapped | (pwrite_q & ~writable) | (pwrite_q & ~value_valid);

  // Write register-clock registers at once
  assign apb_write = access & (apb_state == APB_IDLE) & ~access_error & (domain == DOMAIN_APB) & pwrite_q;

  // Find the copies that are still in flight
  assign core_busy       = core_request ^ core_acknowledge_sync;
  assign host_busy       = host_request ^ host_acknowledge_sync;
  assign snapshot_busy   = (snapshot_request ^ core_snapshot_sync) | (snapshot_request ^ host_snapshot_sync);
  assign handshakes_idle = ~core_busy & ~host_busy & ~snapshot_busy;

  // Restart every domain after a fast reset, once both are out of it
  assign restart_confirmed = core_restarted_sync & host_restarted_sync;
  assign auto_restart      = (restart_again | ~restart_confirmed) & ~fast_in_reset;
  assign engine_ready = (engine_state == ENGINE_IDLE) & ~defaults_pending & ~auto_restart & handshakes_idle;

  // Start a fast-domain access once the engine is free
  assign fast_start          = (apb_state == APB_WAIT) & engine_ready & available;
  assign write_ctrl          = fast_start & pwrite_q & (paddr_q == ADDRESS_CTRL);
  assign write_capture_limit = fast_start & pwrite_q & (paddr_q == ADDRESS_CAPTURE_LIMIT);
  assign write_start         = fast_start & pwrite_q & (paddr_q[11:5] == ADDRESS_START[11:5]);
  assign write_replay_limit  = fast_start & pwrite_q & (paddr_q[11:4] == ADDRESS_REPLAY_LIMIT[11:4]);
  assign job_core            = write_ctrl | write_capture_limit | write_start;
  assign job_host            = write_replay_limit;
  assign job_restart         = fast_start & pwrite_q & (paddr_q == ADDRESS_RESTART) & (pwdata_q[3:0] != 4'd0);
  assign job_snapshot        = fast_start & pwrite_q & (paddr_q == ADDRESS_SNAPSHOT) & pwdata_q[0];
  assign job_start           = job_core | job_host | job_restart | job_snapshot;

  // Finish when the last acknowledge returns
  assign copy_done     = ~apb_reset & (engine_state == ENGINE_WAIT) & ~core_busy & ~host_busy;
  assign engine_finish = (copy_done & (restart_step == STEP_COPY)) |
                         (copy_done & (restart_step == STEP_HOLD_WRITER) & ~restart_confirmed) |
                         ((engine_state == ENGINE_SNAPSHOT) & ~snapshot_busy);

  // Access state machine
  // It enters reset a cycle before the registers and leaves it with them, so no access completes into a reset.
  always_ff @(posedge apb_clock) begin
    if (apb_early_reset | apb_reset) begin
      apb_state   <= APB_IDLE;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (access) begin
            if (access_error) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
              apb_state   <= APB_DONE;
            end else if (domain == DOMAIN_APB) begin
              apb_pready <= 1'b1;
              apb_prdata <= pwrite_q ? 32'd0 : read_value;
              apb_state  <= APB_DONE;
            end else begin
              apb_state <= APB_WAIT;
            end
          end
        end
        APB_WAIT: begin
          if (engine_ready) begin
            if (~available) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
              apb_state   <= APB_DONE;
            end else if (job_start) begin
              apb_state <= APB_JOB;
            end else begin
              apb_pready <= 1'b1;
              apb_prdata <= pwrite_q ? 32'd0 : read_value;
              apb_state  <= APB_DONE;
            end
          end
        end
        APB_JOB: begin
          if (engine_finish) begin
            apb_pready <= 1'b1;
            apb_prdata <= '0;
            apb_state  <= APB_DONE;
          end
        end
        default: begin
          // Wait for the master to end the access seen at the pins
          if (~access) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // Register-clock registers
  always_ff @(posedge apb_clock) begin
    if (apb_reset) begin
      clock_register <= 2'b11;
      irq_enable     <= '0;
    end else if (apb_write) begin
      if (paddr_q == ADDRESS_CLOCK) begin
        clock_register <= pwdata_q[1:0];
      end
      if (paddr_q == ADDRESS_IRQ_EN) begin
        irq_enable <= pwdata_q[13:0];
      end
    end
  end

  // Core and host registers, written as their copy starts
  always_ff @(posedge apb_clock) begin
    if (apb_reset) begin
      ctrl_replay            <= '0;
      ctrl_capture           <= '0;
      ctrl_stall             <= 1'b0;
      capture_limit_register <= LIMIT_RESET;
      replay_limit_register  <= {4{LIMIT_RESET}};
    end else begin
      if (write_ctrl) begin
        ctrl_replay  <= pwdata_q[3:0];
        ctrl_capture <= pwdata_q[7:4];
        ctrl_stall   <= pwdata_q[8];
      end
      if (write_capture_limit) begin
        capture_limit_register <= pwdata_q[7:0];
      end
      if (write_replay_limit) begin
        replay_limit_register[domain_index] <= pwdata_q[7:0];
      end
    end
  end

  // Start values, one gated bank per register
  for (genvar d = 0; d < 4; d++) begin : start
    logic        low_clock;
    logic        high_clock;
    logic        low_write;
    logic        high_write;
    logic [31:0] low_value;
    logic [15:0] high_value;

    assign low_write  = write_start & (start_index == 2'(d)) & ~paddr_q[2];
    assign high_write = write_start & (start_index == 2'(d)) & paddr_q[2];

    erb_clock_gate low_gate (
      .clock       (apb_clock),
      .enable      (low_write | apb_reset),
      .test_enable (test_enable),
      .gated_clock (low_clock)
    );

    erb_clock_gate high_gate (
      .clock       (apb_clock),
      .enable      (high_write | apb_reset),
      .test_enable (test_enable),
      .gated_clock (high_clock)
    );

    always_ff @(posedge low_clock) begin
      if (apb_reset) begin
        low_value <= '0;
      end else begin
        low_value <= pwdata_q;
      end
    end

    always_ff @(posedge high_clock) begin
      if (apb_reset) begin
        high_value <= '0;
      end else begin
        high_value <= pwdata_q[15:0];
      end
    end

    assign start_low[d]  = low_value;
    assign start_high[d] = high_value;
  end

  // Copy engine: one job at a time, internal jobs first
  // A restart holds the reading side (core) of each ring first and the writing side (host) only after
  // the core acknowledge, so the write pointer never jumps under a running reader. Both are released
  // together in a third copy.
  always_ff @(posedge apb_clock) begin
    if (apb_reset) begin
      engine_state       <= ENGINE_IDLE;
      send_core          <= 1'b0;
      send_host          <= 1'b0;
      restart_step       <= STEP_HOLD_READER;
      restart_busy       <= 4'hF;
      core_hold_register <= 4'hF;
      defaults_pending   <= 1'b1;
      restart_again      <= 1'b0;
      core_request       <= 1'b0;
      host_request       <= 1'b0;
      snapshot_request   <= 1'b0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (handshakes_idle) begin
            if (defaults_pending) begin
              // Copy the reset values with every reader held, then hold the writers and release as a restart
              // After a fast reset, snapshot the cleared counters beside it, as the automatic restart does
              snapshot_request <= snapshot_request ^ ~restart_confirmed;
              defaults_pending <= 1'b0;
              send_core        <= 1'b1;
              send_host        <= 1'b0;
              engine_state     <= ENGINE_SEND;
            end else if (auto_restart) begin
              // Snapshot the cleared counters beside the restart, so that the counter registers read them
              snapshot_request   <= ~snapshot_request;
              restart_again      <= 1'b0;
              core_hold_register <= 4'hF;
              restart_busy       <= 4'hF;
              restart_step       <= STEP_HOLD_READER;
              send_core          <= 1'b1;
              send_host          <= 1'b0;
              engine_state       <= ENGINE_SEND;
            end else if (job_restart) begin
              core_hold_register <= core_hold_register | pwdata_q[3:0];
              restart_busy       <= pwdata_q[3:0];
              restart_step       <= STEP_HOLD_READER;
              send_core          <= 1'b1;
              send_host          <= 1'b0;
              engine_state       <= ENGINE_SEND;
            end else if (job_snapshot) begin
              snapshot_request <= ~snapshot_request;
              engine_state     <= ENGINE_SNAPSHOT;
            end else if (job_core | job_host) begin
              send_core    <= job_core;
              send_host    <= job_host;
              engine_state <= ENGINE_SEND;
            end
          end
        end
        ENGINE_SEND: begin
          // Toggle one cycle after the source changed, so the set is settled when it is taken
          core_request <= core_request ^ send_core;
          host_request <= host_request ^ send_host;
          engine_state <= ENGINE_WAIT;
        end
        ENGINE_WAIT: begin
          if (~core_busy & ~host_busy) begin
            case (restart_step)
              STEP_HOLD_READER: begin
                // Hold the writing side once the reading side has taken its hold
                restart_step <= STEP_HOLD_WRITER;
                send_core    <= 1'b0;
                send_host    <= 1'b1;
                engine_state <= ENGINE_SEND;
              end
              STEP_HOLD_WRITER: begin
                if (restart_confirmed) begin
                  // Release the restarted domains on both sides
                  core_hold_register <= core_hold_register & ~restart_busy;
                  restart_step       <= STEP_COPY;
                  send_core          <= 1'b1;
                  send_host          <= 1'b1;
                  engine_state       <= ENGINE_SEND;
                end else begin
                  // Keep every hold and restart all domains again, as a fast reset cut this restart
                  // and a side released alone would fall twice
                  restart_again <= 1'b1;
                  restart_step  <= STEP_COPY;
                  engine_state  <= ENGINE_IDLE;
                end
              end
              default: begin
                restart_busy <= '0;
                engine_state <= ENGINE_IDLE;
              end
            endcase
          end
        end
        default: begin
          if (~snapshot_busy) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  // Writer hold bits
  // No reset: a register reset must not change the writer hold that the host may still take from an
  // earlier copy, or the writer could be held before its reader. The copy after every register reset
  // sets the bits before the host takes them.
  always_ff @(posedge apb_clock) begin
    if (copy_done & (restart_step == STEP_HOLD_READER)) begin
      host_hold_register <= host_hold_register | restart_busy;
    end else if (copy_done & (restart_step == STEP_HOLD_WRITER) & restart_confirmed) begin
      host_hold_register <= host_hold_register & ~restart_busy;
    end
  end

  // Mark a copy that holds every domain of its side as a restart
  assign core_restart_mark = &core_hold_register;
  assign host_restart_mark = &host_hold_register;

  assign core_data = {core_hold_register, capture_limit_register, start_high[3], start_low[3], start_high[2], start_low[2],
                      start_high[1], start_low[1], start_high[0], start_low[0], ctrl_stall, ctrl_capture, ctrl_replay};
  assign host_data = {host_hold_register, replay_limit_register};

  // Receivers on the free-running clocks
  erb_config_receive #(
    .WIDTH       (CORE_WIDTH),
    .RESET_VALUE (CORE_RESET)
  ) core_receive (
    .clock        (core_free_clock),
    .reset        (core_reset),
    .test_enable  (test_enable),
    .request      (core_request),
    .restart_mark (core_restart_mark),
    .data_in      (core_data),
    .acknowledge  (core_acknowledge),
    .restarted    (core_restarted),
    .data_out     (core_shadow)
  );

  erb_config_receive #(
    .WIDTH       (HOST_WIDTH),
    .RESET_VALUE (HOST_RESET)
  ) host_receive (
    .clock        (host_free_clock),
    .reset        (host_reset),
    .test_enable  (test_enable),
    .request      (host_request),
    .restart_mark (host_restart_mark),
    .data_in      (host_data),
    .acknowledge  (host_acknowledge),
    .restarted    (host_restarted),
    .data_out     (host_shadow)
  );

  assign {core_shadow_hold, capture_limit, start_count, stall_enable, capture_enable, replay_enable} = core_shadow;
  assign {host_shadow_hold, replay_limit} = host_shadow;

  // Hold every domain from a fast reset until its restart reaches the domain
  assign core_hold = core_shadow_hold | {4{~core_restarted}};
  assign host_hold = host_shadow_hold | {4{~host_restarted}};

  assign core_clock_on = clock_register[0];
  assign host_clock_on = clock_register[1];

  // Status word
  assign snapshot_busy_status = (engine_state == ENGINE_SNAPSHOT);
  assign blocked_stalled = blocked_sync & emu_stall_sync;
  assign status = {snapshot_busy_status, restart_busy, host_gate_sync, core_gate_sync, host_reset_sync, core_reset_sync,
                   blocked_stalled, emu_stall_sync, capture_stall_sync, stall_terms_sync};

  // Set errors on each rising level, clear them by writing ones
  always_ff @(posedge apb_clock) begin
    core_errors_last <= core_errors_sync;
    host_errors_last <= host_errors_sync;
  end

  assign error_set = {host_errors_sync[4] & ~host_errors_last[4],
                      blocked_stalled,
                      core_errors_sync[7:4] & ~core_errors_last[7:4],
                      core_errors_sync[3:0] & ~core_errors_last[3:0],
                      host_errors_sync[3:0] & ~host_errors_last[3:0]};

  always_ff @(posedge apb_clock) begin
    if (apb_reset) begin
      errors <= '0;
    end else if (apb_write & (paddr_q == ADDRESS_ERRORS)) begin
      errors <= (errors & ~pwdata_q[13:0]) | error_set;
    end else begin
      errors <= errors | error_set;
    end
  end

  // Interrupt output
  always_ff @(posedge apb_clock) begin
    if (apb_reset) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= |(errors & irq_enable);
    end
  end

endmodule
