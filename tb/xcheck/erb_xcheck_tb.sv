// Four-state reset check

`timescale 1ns/1ps

module erb_xcheck_tb;

  // Clock periods
  localparam real CORE_HALF = 0.625;
  localparam real HOST_HALF = 0.5;
  localparam real APB_HALF = 5.0;
  localparam real SCAN_HALF = 5.0;
  localparam real APB_PERIOD = 2.0 * APB_HALF;

  // Drive inputs this long after each edge
  localparam real DRIVE = 0.1;

  // Register addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h060;
  localparam logic [11:0] UNMAPPED = 12'hFFC;

  // Run settings
  int  reset_cycles = 8;
  real check_ns = 4000.0;
  bit  check_in_reset = 0;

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
  logic         host_out_tready = 1;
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

  erb dut (.*);

  // Clocks, each from its own phase
  initial begin
    #0.31;
    forever begin
      clk_core = 1;
      #CORE_HALF;
      clk_core = 0;
      #CORE_HALF;
    end
  end

  initial begin
    #0.07;
    forever begin
      clk_host = 1;
      #HOST_HALF;
      clk_host = 0;
      #HOST_HALF;
    end
  end

  initial begin
    #1.7;
    forever begin
      pclk = 1;
      #APB_HALF;
      pclk = 0;
      #APB_HALF;
    end
  end

  initial begin
    #3.3;
    forever begin
      scan_clk = 1;
      #SCAN_HALF;
      scan_clk = 0;
      #SCAN_HALF;
    end
  end

  // Check the control outputs in the middle of every cycle of their clock
  bit checking = 0;
  int checks = 0;
  int unknowns = 0;

  task automatic unknown(string name, logic [31:0] value, string clock_name);
    unknowns++;
    if (unknowns <= 30) $display("UNKNOWN %0.3f ns: %s is %b in a %s cycle", $realtime, name, value, clock_name);
  endtask

  always @(negedge clk_host) begin
    if (checking) begin
      checks++;
      if ($isunknown(host_in_tready)) unknown("host_in_tready", host_in_tready, "clk_host");
      if ($isunknown(host_in_free)) unknown("host_in_free", host_in_free, "clk_host");
      if ($isunknown(host_out_tvalid)) unknown("host_out_tvalid", host_out_tvalid, "clk_host");
      if ($isunknown(host_out_tkeep)) unknown("host_out_tkeep", host_out_tkeep, "clk_host");
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      checks++;
      if ($isunknown(emu_out_valid)) unknown("emu_out_valid", emu_out_valid, "clk_core");
      if ($isunknown(emu_stall)) unknown("emu_stall", emu_stall, "clk_core");
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      checks++;
      if ($isunknown(apb_pready)) unknown("apb_pready", apb_pready, "pclk");
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr", apb_pslverr, "pclk");
      if ($isunknown(apb_irq)) unknown("apb_irq", apb_irq, "pclk");
    end
  end

  // Read one register, giving up after 64 pclk cycles
  task automatic apb_read(logic [11:0] address);
    int cycles;

    @(posedge pclk);
    #DRIVE;
    apb_paddr = address;
    apb_pwrite = 0;
    apb_psel = 1;
    @(posedge pclk);
    #DRIVE;
    apb_penable = 1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 64);
    $display("xcheck: %0.1f ns, read of 0x%03h gave %h, pslverr %b, after %0d cycles", $realtime, address,
             apb_prdata, apb_pslverr, cycles);
    #DRIVE;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // Pulse resets at their lengths in operation, keeping every other input as it is
  task automatic pulse_resets(bit core, bit host, bit apb);
    real   length;
    string names;

    length = apb ? 4 * APB_PERIOD : 16 * 2.0 * CORE_HALF;
    names = "";
    if (core) names = {names, " rst_core_n"};
    if (host) names = {names, " rst_host_n"};
    if (apb) names = {names, " rst_apb_n"};
    $display("xcheck: %0.1f ns, resets%s for %0.1f ns", $realtime, names, length);
    if (core) rst_core_n = 0;
    if (host) rst_host_n = 0;
    if (apb) rst_apb_n = 0;
    if (apb && (core || host)) begin
      #(16 * 2.0 * CORE_HALF);
      rst_core_n = 1;
      rst_host_n = 1;
      #(length - 16 * 2.0 * CORE_HALF);
    end else begin
      #length;
    end
    rst_core_n = 1;
    rst_host_n = 1;
    rst_apb_n = 1;
  endtask

  string note;
  real   reset_end;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_ns=%f", check_ns));
    check_in_reset = $test$plusargs("check_in_reset");
    note = check_in_reset ? ", checking from the start" : "";
    $display("xcheck: resets held for %0d pclk cycles from an unknown start, then %0.0f ns of checks%s",
             reset_cycles, check_ns, note);
    if (reset_cycles < 8) begin
      $display("xcheck: %0d pclk cycles is below the 8 that the interface specification asks for at power-up",
               reset_cycles);
    end
    if (check_in_reset) checking = 1;

    // Assert every reset from the start and release them together, the fast ones no earlier than rst_apb_n
    #(reset_cycles * APB_PERIOD);
    rst_apb_n = 1;
    rst_core_n = 1;
    rst_host_n = 1;
    reset_end = $realtime;
    checking = 1;
    $display("xcheck: resets released at %0.1f ns", reset_end);

    // Read known registers, one in a fast domain and one outside the map
    #400.0;
    apb_read(ID);
    apb_read(STATUS);
    apb_read(CTRL);
    apb_read(UNMAPPED);
    $display("xcheck: %0.1f ns, %0d checks, %0d unknown", $realtime, checks, unknowns);

    // Reset each domain alone and all together, at the shortest lengths in operation
    // A run whose reads waited long is already past the mark, and a negative delay would never end.
    if ($realtime < reset_end + check_ns / 3.0) #(reset_end + check_ns / 3.0 - $realtime);
    pulse_resets(1, 0, 0);
    #400.0;
    pulse_resets(0, 1, 0);
    #400.0;
    pulse_resets(0, 0, 1);
    #400.0;
    pulse_resets(1, 1, 1);
    #400.0;
    apb_read(STATUS);
    $display("xcheck: %0.1f ns, %0d checks, %0d unknown", $realtime, checks, unknowns);

    if ($realtime < reset_end + check_ns) #(reset_end + check_ns - $realtime);
    checking = 0;
    $display("xcheck: %0d checks over %0.0f ns after the power-up reset, %0d unknown", checks, check_ns, unknowns);
    if (checks > 0 && unknowns == 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("XCHECK FAIL (%0d unknown of %0d checks)", unknowns, checks);
      $fatal(1, "control outputs unknown after reset");
    end
  end

endmodule
