# ------------------------------------------------------------------
# avezzano_tmo.toml    Sign-off configuration of revision A0
# ------------------------------------------------------------------

include = "signoff/avezzano_tmo.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/avezzano_tmo/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/avezzano_tmo/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/avezzano_tmo/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
