{
  "top": "atu",
  "files": [
    "rtl/atu_pkg.sv",
    "rtl/atu_reset_sync.sv",
    "rtl/atu_clock_gate.sv",
    "rtl/atu_clocks.sv",
    "rtl/atu_sram_128x64.sv",
    "rtl/atu_sram_256x64.sv",
    "rtl/atu_port.sv",
    "rtl/atu_crossbar.sv",
    "rtl/atu_miss_queue.sv",
    "rtl/atu_way_compare.sv",
    "rtl/atu_tlb_bank.sv",
    "rtl/atu_walk_cache.sv",
    "rtl/atu_context_table.sv",
    "rtl/atu_walker.sv",
    "rtl/atu_shootdown.sv",
    "rtl/atu_cfg.sv",
    "rtl/atu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "atu_tb",
    "files": [
      "model/atu_model_pkg.sv",
      "tb/atu_handshake_check.sv",
      "tb/atu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss",
      "+test=large",
      "+test=conflict",
      "+test=starve",
      "+test=shootdown",
      "+test=csr",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=reset_crossing",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/atu_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/atu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_translations_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
