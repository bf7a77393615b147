{
  "top": "erb",
  "files": [
    "rtl/erb_pkg.sv",
    "rtl/erb.sv",
    "rtl/erb_capture.sv",
    "rtl/erb_capture_merge.sv",
    "rtl/erb_capture_slice.sv",
    "rtl/erb_clock_gate.sv",
    "rtl/erb_clocks.sv",
    "rtl/erb_config_receive.sv",
    "rtl/erb_counters.sv",
    "rtl/erb_drain.sv",
    "rtl/erb_ingress.sv",
    "rtl/erb_occ.sv",
    "rtl/erb_pclk_control.sv",
    "rtl/erb_regs.sv",
    "rtl/erb_replay.sv",
    "rtl/erb_replay_counter.sv",
    "rtl/erb_replay_entry.sv",
    "rtl/erb_replay_slice.sv",
    "rtl/erb_reset_sync.sv",
    "rtl/erb_ring.sv",
    "rtl/erb_root_gate.sv",
    "rtl/erb_sram.sv",
    "rtl/erb_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_host",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "erb_tb",
    "files": [
      "model/erb_ref_pkg.sv",
      "tb/erb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=replay",
      "+test=ingress",
      "+test=capture",
      "+test=registers",
      "+test=resets",
      "+test=sweep +verilator+rand+reset+2 +verilator+seed+7",
      "+test=modes",
      "+test=random +seed=3",
      "+test=random +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=gates"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/erb_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/erb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingest_records_per_host_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
