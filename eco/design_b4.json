{
  "top": "avezzano_tmo",
  "files": [
    "build/b4/rtl/clock_gate.sv",
    "build/b4/rtl/sync_2ff.sv",
    "build/b4/rtl/reset_sync.sv",
    "build/b4/rtl/sram_256x32.sv",
    "build/b4/rtl/sram_256x48.sv",
    "build/b4/rtl/sram_256x64.sv",
    "build/b4/rtl/video_skid.sv",
    "build/b4/rtl/luma_calc.sv",
    "build/b4/rtl/zone_stats.sv",
    "build/b4/rtl/curve_gen.sv",
    "build/b4/rtl/curve_store.sv",
    "build/b4/rtl/exchange_link.sv",
    "build/b4/rtl/tone_mapper.sv",
    "build/b4/rtl/gamut_matcher.sv",
    "build/b4/rtl/ring_node.sv",
    "build/b4/rtl/ring_bridge.sv",
    "build/b4/rtl/config_regs.sv",
    "build/b4/rtl/avezzano_tmo.sv"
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
      "build/b4/tb/avezzano_tmo_tb.sv"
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
      "+test=stall_positions +case=b0_overlay",
      "+test=reset_core",
      "+test=reset_ring +seed=3",
      "+test=reset_both +seed=4",
      "+test=tables +case=b0_tables",
      "+test=exchange +seed=5",
      "+test=edges",
      "+test=blanking",
      "+test=table_stall",
      "+test=late_set_link_disable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/b4/model/avezzano_model.py",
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
