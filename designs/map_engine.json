{
  "top": "map_engine",
  "files": [
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_hist.sv",
    "rtl/lib/sram_seedlog.sv",
    "rtl/map_engine/bank_xbar.sv",
    "rtl/map_engine/colin_filter.sv",
    "rtl/map_engine/diag_lane.sv",
    "rtl/map_engine/engine_mbist.sv",
    "rtl/map_engine/hist_bank.sv",
    "rtl/map_engine/hit_unpack.sv",
    "rtl/map_engine/lane_spread.sv",
    "rtl/map_engine/map_engine.sv",
    "rtl/map_engine/read_ctx.sv",
    "rtl/map_engine/seed_log.sv",
    "rtl/map_engine/shift_fifo.sv",
    "rtl/map_engine/sync_fifo.sv",
    "rtl/map_engine/top8_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7143,
      "target_ns": 0.7143
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "map_engine_tb",
    "files": [
      "tb/models/*.sv",
      "tb/model/*.sv",
      "tb/map_engine_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=row_forwarding",
      "+test=reopen",
      "+test=bank_order",
      "+test=power_up",
      "+test=column_change",
      "+test=reset",
      "+test=commands",
      "+test=memory_test +macro_faults",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/model/engine_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/map_engine/config.tcl",
    "sdc": [
      "constraints/map_engine/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
