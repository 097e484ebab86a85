{
  "top": "rss",
  "files": [
    "rtl/rss_pkg.sv",
    "rtl/rss.sv",
    "rtl/rss_apb_bridge.sv",
    "rtl/rss_apb_target.sv",
    "rtl/rss_bank_queue.sv",
    "rtl/rss_clock_gate.sv",
    "rtl/rss_count_bank.sv",
    "rtl/rss_dispatch.sv",
    "rtl/rss_drain_slot.sv",
    "rtl/rss_fifo.sv",
    "rtl/rss_hold.sv",
    "rtl/rss_ingress.sv",
    "rtl/rss_lane.sv",
    "rtl/rss_rebalancer.sv",
    "rtl/rss_regs.sv",
    "rtl/rss_reset_sync.sv",
    "rtl/rss_slots.sv",
    "rtl/rss_sram_bank.sv",
    "rtl/rss_sram_history.sv",
    "rtl/rss_sram_hold.sv",
    "rtl/rss_sram_table.sv",
    "rtl/rss_sync.sv",
    "rtl/rss_table_maint.sv",
    "rtl/rss_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.12,
      "target_ns": 1.12
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rss_tb",
    "files": [
      "model/rss_ref_pkg.sv",
      "tb/rss_tb_common.sv",
      "tb/rss_parser.sv",
      "tb/rss_scoreboard.sv",
      "tb/rss_qm.sv",
      "tb/rss_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=migration",
      "+test=release",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=credits",
      "+test=saturate",
      "+test=rebal_pair",
      "+test=rebal_skew",
      "+test=rebal_history",
      "+test=full_epoch"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rss_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rss_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
