{
  "top": "bookcache",
  "files": [
    "rtl/bookcache_reset_sync.sv",
    "rtl/bookcache_clock_gate.sv",
    "rtl/bookcache_sram_256x128.sv",
    "rtl/bookcache_sram_256x256.sv",
    "rtl/bookcache_ingress.sv",
    "rtl/bookcache_sort.sv",
    "rtl/bookcache_tier_regs.sv",
    "rtl/bookcache_top_store.sv",
    "rtl/bookcache_free_map.sv",
    "rtl/bookcache_leaf.sv",
    "rtl/bookcache_chain.sv",
    "rtl/bookcache_scheduler.sv",
    "rtl/bookcache_egress.sv",
    "rtl/bookcache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bookcache_tb",
    "files": [
      "tb/bookcache_model.sv",
      "tb/bookcache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=same_book",
      "+test=spread,chain_mix",
      "+test=workload",
      "+test=latency",
      "+test=deep",
      "+test=pool",
      "+test=config",
      "+test=errors",
      "+test=reset",
      "+test=one_bank",
      "+test=evict",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bookcache_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/bookcache.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
