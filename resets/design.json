{
  "top": "epc_engine",
  "files": [
    "build/epc_engine_resets/src/rtl/epc_pkg.sv",
    "build/epc_engine_resets/src/rtl/epc_sync.sv",
    "build/epc_engine_resets/src/rtl/epc_reset_sync.sv",
    "build/epc_engine_resets/src/rtl/epc_clock_gate.sv",
    "build/epc_engine_resets/src/rtl/epc_sram_256x64.sv",
    "build/epc_engine_resets/src/rtl/epc_tile_loader.sv",
    "build/epc_engine_resets/src/rtl/epc_edge_queue.sv",
    "build/epc_engine_resets/src/rtl/epc_site_generator.sv",
    "build/epc_engine_resets/src/rtl/epc_sample_lane.sv",
    "build/epc_engine_resets/src/rtl/epc_bank_arbiter.sv",
    "build/epc_engine_resets/src/rtl/epc_read_crossbar.sv",
    "build/epc_engine_resets/src/rtl/epc_edge_fit.sv",
    "build/epc_engine_resets/src/rtl/epc_result_packer.sv",
    "build/epc_engine_resets/src/rtl/epc_regs.sv",
    "build/epc_engine_resets/src/rtl/epc_cfg_bridge.sv",
    "build/epc_engine_resets/src/rtl/epc_pass_through.sv",
    "build/epc_engine_resets/src/rtl/epc_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "epc_tb",
    "files": [
      "build/epc_engine_resets/src/tb/epc_model_pkg.sv",
      "build/epc_engine_resets/src/tb/epc_stim_pkg.sv",
      "build/epc_engine_resets/src/tb/epc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +lanes=8",
      "+test=directions +seed=11",
      "+test=backpressure +seed=12",
      "+test=empty_clip +seed=13",
      "+test=fit_cases +seed=14",
      "+test=true_offset +seed=15",
      "+test=registers +seed=16",
      "+test=table_change +seed=17",
      "+test=core_reset +seed=18 +then=core_reset_pulse,status_in_core_reset",
      "+test=cfg_reset +seed=19 +then=long_cfg_reset",
      "+test=frame_error +seed=20",
      "+test=edge_last +seed=22"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/epc_engine_resets/src/tb/epc_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "low_power/config.tcl",
    "sdc": [
      "constraints/epc_engine_resets_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
