{
  "top": "avezzano_tmo",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/video_skid.sv",
    "rtl/luma_calc.sv",
    "rtl/zone_stats.sv",
    "rtl/curve_gen.sv",
    "rtl/curve_store.sv",
    "rtl/exchange_link.sv",
    "rtl/tone_mapper.sv",
    "rtl/gamut_matcher.sv",
    "rtl/ring_node.sv",
    "rtl/ring_bridge.sv",
    "rtl/config_regs.sv",
    "rtl/avezzano_tmo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "avezzano_tmo_tb",
    "files": [
      "tb/avezzano_tmo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=stall_positions",
      "+test=reset_core",
      "+test=reset_ring +seed=3",
      "+test=reset_both +seed=4",
      "+test=tables",
      "+test=exchange +seed=5",
      "+test=edges",
      "+test=blanking",
      "+test=table_stall",
      "+test=exchange_span"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/avezzano_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/avezzano_tmo.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}