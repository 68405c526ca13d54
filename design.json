{
  "top": "mpf",
  "files": [
    "rtl/mpf_pkg.sv",
    "rtl/mpf.sv",
    "rtl/mpf_bank.sv",
    "rtl/mpf_clock_gate.sv",
    "rtl/mpf_core_config.sv",
    "rtl/mpf_counters.sv",
    "rtl/mpf_engine.sv",
    "rtl/mpf_expand.sv",
    "rtl/mpf_lookup_sched.sv",
    "rtl/mpf_merge.sv",
    "rtl/mpf_merge_count.sv",
    "rtl/mpf_merge_entry.sv",
    "rtl/mpf_merge_select.sv",
    "rtl/mpf_rank.sv",
    "rtl/mpf_regs.sv",
    "rtl/mpf_ring.sv",
    "rtl/mpf_sram.sv",
    "rtl/mpf_sync.sv",
    "rtl/mpf_trigger_in.sv",
    "rtl/mpf_update.sv",
    "rtl/mpf_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mpf_tb",
    "files": [
      "tb/mpf_ring_driver.sv",
      "tb/mpf_scoreboard.sv",
      "tb/mpf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=cases",
      "+test=training",
      "+test=merger",
      "+test=config",
      "+test=backpressure",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=clear_race,clear_merge,snapshot_reset,ring_first"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mpf_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mpf_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
