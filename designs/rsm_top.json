{
  "top": "rsm_top",
  "files": [
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_dir.sv",
    "rtl/lib/sram_hist.sv",
    "rtl/lib/sram_poslist.sv",
    "rtl/lib/sram_seedlog.sv",
    "rtl/lib/sync_2ff.sv",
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
    "rtl/map_engine/top8_tracker.sv",
    "rtl/rsm_top/decision_collector.sv",
    "rtl/rsm_top/ev_quantizer.sv",
    "rtl/rsm_top/hit_dispatch.sv",
    "rtl/rsm_top/index_loader.sv",
    "rtl/rsm_top/index_lookup.sv",
    "rtl/rsm_top/jtag_tap.sv",
    "rtl/rsm_top/mbist_ctrl.sv",
    "rtl/rsm_top/read_table.sv",
    "rtl/rsm_top/reg_block.sv",
    "rtl/rsm_top/rsm_top.sv",
    "rtl/rsm_top/seed_hasher.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7143,
      "target_ns": 0.7143
    },
    {
      "port": "axi_clk",
      "period_ns": 1.4286,
      "target_ns": 1.4286
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsm_top_tb",
    "files": [
      "tb/models/*.sv",
      "tb/model/*.sv",
      "tb/rsm_top_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=mbist +directory_faults +position_faults=5",
      "+test=regs",
      "+test=refill",
      "+test=resets",
      "+test=dr04",
      "+test=dr05",
      "+test=dr06",
      "+test=dr12",
      "+test=dr13",
      "+test=dr15",
      "+test=crafted"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/model/top_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_128x64",
    "map_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsm_top/config.tcl",
    "sdc": [
      "constraints/rsm_top/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
