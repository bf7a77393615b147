// Horsforth-ERB top-level testbench

`timescale 1ns/1ps

module erb_tb;

  import erb_ref_pkg::*;

  // Timing of the block as the specification states it
  localparam int TICK_TO_OUTPUT = 2;
  localparam int CAPTURE_TICK_LAG = 2;
  localparam int RESPONSE_LATENCY = 2;
  localparam int FREE_LATENCY = 2;

  // Drive inputs this long after each edge
  localparam real DRIVE = 0.1;

  // Clock periods
  real core_period = 1.25;
  real host_period = 1.0;
  real apb_period = 10.0;
  real scan_period = 10.0;

  // Run settings
  string  test_name;
  int     seed;
  longint watchdog_ns;

  // Ports
  logic         clk_core = 0;
  logic         clk_host = 0;
  logic         pclk = 0;
  logic         scan_clk = 0;
  logic         rst_core_n = 0;
  logic         rst_host_n = 0;
  logic         rst_apb_n = 0;
  logic [255:0] host_in_tdata = '0;
  logic [31:0]  host_in_tkeep = '0;
  logic         host_in_tvalid = 0;
  logic         host_in_tready;
  logic [31:0]  host_in_free;
  logic [255:0] host_out_tdata;
  logic [31:0]  host_out_tkeep;
  logic         host_out_tvalid;
  logic         host_out_tready = 0;
  logic [255:0] emu_out_data;
  logic [3:0]   emu_out_valid;
  logic [255:0] emu_in_data = '0;
  logic [3:0]   emu_in_valid = '0;
  logic [3:0]   emu_tick = '0;
  logic         emu_stall;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  // Port copies of the bench's input values
  logic          port_scan_clk;
  logic          port_rst_core_n;
  logic          port_rst_host_n;
  logic          port_rst_apb_n;
  logic [255:0]  port_host_in_tdata;
  logic [31:0]   port_host_in_tkeep;
  logic          port_host_in_tvalid;
  logic          port_host_out_tready;
  logic [255:0]  port_emu_in_data;
  logic [3:0]    port_emu_in_valid;
  logic [3:0]    port_emu_tick;
  logic [11:0]   port_apb_paddr;
  logic          port_apb_psel;
  logic          port_apb_penable;
  logic          port_apb_pwrite;
  logic [31:0]   port_apb_pwdata;
  logic          port_test_mode;
  logic          port_scan_en;
  logic [31:0]   port_scan_in;

  // Copy the inputs to the ports in module scope, so that logic fed straight from them is evaluated
  // again even when a class method changed them
  always begin
    port_scan_clk <= scan_clk;
    port_rst_core_n <= rst_core_n;
    port_rst_host_n <= rst_host_n;
    port_rst_apb_n <= rst_apb_n;
    port_host_in_tdata <= host_in_tdata;
    port_host_in_tkeep <= host_in_tkeep;
    port_host_in_tvalid <= host_in_tvalid;
    port_host_out_tready <= host_out_tready;
    port_emu_in_data <= emu_in_data;
    port_emu_in_valid <= emu_in_valid;
    port_emu_tick <= emu_tick;
    port_apb_paddr <= apb_paddr;
    port_apb_psel <= apb_psel;
    port_apb_penable <= apb_penable;
    port_apb_pwrite <= apb_pwrite;
    port_apb_pwdata <= apb_pwdata;
    port_test_mode <= test_mode;
    port_scan_en <= scan_en;
    port_scan_in <= scan_in;
    @(scan_clk or rst_core_n or rst_host_n or rst_apb_n or host_in_tdata or host_in_tkeep or host_in_tvalid or
      host_out_tready or emu_in_data or emu_in_valid or emu_tick or apb_paddr or apb_psel or apb_penable or
      apb_pwrite or apb_pwdata or test_mode or scan_en or scan_in);
  end

  // Capture depth of the design: its own default unless the build defines ERB_TB_CAP_DEPTH
`ifdef ERB_TB_CAP_DEPTH
  `define ERB_TB_DUT_PARAMETERS #(.CAP_DEPTH(`ERB_TB_CAP_DEPTH))
`else
  `define ERB_TB_DUT_PARAMETERS
`endif

  erb `ERB_TB_DUT_PARAMETERS dut (
    .clk_core        (clk_core),
    .clk_host        (clk_host),
    .pclk            (pclk),
    .scan_clk        (port_scan_clk),
    .rst_core_n      (port_rst_core_n),
    .rst_host_n      (port_rst_host_n),
    .rst_apb_n       (port_rst_apb_n),
    .host_in_tdata   (port_host_in_tdata),
    .host_in_tkeep   (port_host_in_tkeep),
    .host_in_tvalid  (port_host_in_tvalid),
    .host_in_tready  (host_in_tready),
    .host_in_free    (host_in_free),
    .host_out_tdata  (host_out_tdata),
    .host_out_tkeep  (host_out_tkeep),
    .host_out_tvalid (host_out_tvalid),
    .host_out_tready (port_host_out_tready),
    .emu_out_data    (emu_out_data),
    .emu_out_valid   (emu_out_valid),
    .emu_in_data     (port_emu_in_data),
    .emu_in_valid    (port_emu_in_valid),
    .emu_tick        (port_emu_tick),
    .emu_stall       (emu_stall),
    .apb_paddr       (port_apb_paddr),
    .apb_psel        (port_apb_psel),
    .apb_penable     (port_apb_penable),
    .apb_pwrite      (port_apb_pwrite),
    .apb_pwdata      (port_apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .test_mode       (port_test_mode),
    .scan_en         (port_scan_en),
    .scan_in         (port_scan_in),
    .scan_out        (scan_out)
  );

  erb_ref_model model;

  int mismatches = 0;

  // Report one miss of the bench itself
  function automatic void miss(string text);
    mismatches++;
    $display("MISMATCH %0t: %s", $time, text);
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s", $time, text);
  endfunction

  // Clock generators
  bit core_clock_run = 1;
  bit host_clock_run = 1;
  bit apb_clock_run = 1;
  bit scan_clock_run = 1;
  bit scan_clock_manual = 0;

  initial begin
    #(0.31);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core & core_clock_run;
    end
  end

  initial begin
    #(0.17);
    forever begin
      #(host_period / 2.0);
      clk_host = ~clk_host & host_clock_run;
    end
  end

  initial begin
    #(1.3);
    forever begin
      #(apb_period / 2.0);
      pclk = ~pclk & apb_clock_run;
    end
  end

  initial begin
    #(2.9);
    forever begin
      #(scan_period / 2.0);
      if (!scan_clock_manual) scan_clk = ~scan_clk & scan_clock_run;
    end
  end

  `include "erb_tb_agents.svh"
  `include "erb_tb_monitors.svh"

  // Steps and runs as methods, so that each is built once and not copied into every caller
  class erb_tb_runs;
    `include "erb_tb_helpers.svh"
    `include "erb_tb_tests.svh"
  endclass

  // Watchdog
  initial begin
    #1;
    #(watchdog_ns * 1.0);
    $display("MISMATCH watchdog: run %s did not finish within %0d ns", test_name, watchdog_ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Run one test
  initial begin
    real period;
    erb_tb_runs runs;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    watchdog_ns = 400000;
    void'($urandom(seed));
    model = new("model");
    runs = new;
    note($sformatf("run %s seed %0d clk_core %0.3f ns", test_name, seed, core_period));

    case (test_name)
      "workload": runs.test_workload();
      "idle":     runs.test_idle();
      "replay":   runs.test_replay();
      "ingress":  runs.test_ingress();
      "capture":  runs.test_capture();
      "registers": runs.test_registers();
      "resets":   runs.test_resets();
      "sweep":    runs.test_reset_sweep();
      "modes":    runs.test_modes();
      "random":   runs.test_random();
      "gates":    runs.test_gates();
      "overlap":  runs.test_overlap();
      "limit_lower": runs.test_limit_lower();
      "limit_lower_held": runs.test_limit_lower_held();
      "reset_reads": runs.test_reset_reads();
      default: miss($sformatf("unknown test %s", test_name));
    endcase

    runs.finish_run();
  end

endmodule
