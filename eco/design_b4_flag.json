{
  "top": "avezzano_tmo",
  "files": [
    "build/b4_flag/rtl/clock_gate.sv",
    "build/b4_flag/rtl/sync_2ff.sv",
    "build/b4_flag/rtl/reset_sync.sv",
    "build/b4_flag/rtl/sram_256x32.sv",
    "build/b4_flag/rtl/sram_256x48.sv",
    "build/b4_flag/rtl/sram_256x64.sv",
    "build/b4_flag/rtl/video_skid.sv",
    "build/b4_flag/rtl/luma_calc.sv",
    "build/b4_flag/rtl/zone_stats.sv",
    "build/b4_flag/rtl/curve_gen.sv",
    "build/b4_flag/rtl/curve_store.sv",
    "build/b4_flag/rtl/exchange_link.sv",
    "build/b4_flag/rtl/tone_mapper.sv",
    "build/b4_flag/rtl/gamut_matcher.sv",
    "build/b4_flag/rtl/ring_node.sv",
    "build/b4_flag/rtl/ring_bridge.sv",
    "build/b4_flag/rtl/config_regs.sv",
    "build/b4_flag/rtl/avezzano_tmo.sv"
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
      "build/b4_flag/tb/avezzano_tmo_tb.sv"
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
      "+test=late_set_link_disable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/b4_flag/model/avezzano_model.py",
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
