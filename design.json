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
      "+test=workload +banks=4",
      "+test=miss +banks=4",
      "+test=large +banks=4",
      "+test=conflict +banks=4",
      "+test=starve +directed +banks=4",
      "+test=shootdown +banks=4",
      "+test=csr +banks=4",
      "+test=reset_core +banks=4",
      "+test=reset_cfg +banks=4",
      "+test=reset_both +banks=4",
      "+test=reset_crossing +banks=4",
      "+test=random +seed=3 +banks=4"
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
