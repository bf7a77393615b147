// Runs of the testbench

  `include "erb_tb_workload.svh"
  `include "erb_tb_replay.svh"
  `include "erb_tb_ingress.svh"
  `include "erb_tb_capture.svh"
  `include "erb_tb_registers.svh"
  `include "erb_tb_resets.svh"
  `include "erb_tb_sweep.svh"
  `include "erb_tb_modes.svh"
  `include "erb_tb_gates.svh"
  `include "erb_tb_overlap.svh"
