# ----------------------------------------------------------------
# bench.mk    Verilator build of the top-level testbench
# ----------------------------------------------------------------

BENCH_SRAMS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS = $(BENCH_SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(BENCH_SRAMS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
               $(BENCH_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(BENCH_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               scripts/sim_models/sg13g2_slgcp_1.v

# One RTL under one testbench into $(1)/obj/bench. The C++ is compiled
# without optimization through the make jobserver, so that several builds
# share four jobs. The testbench file alone takes about 12 s, and at the
# usual -Os the bench builds for two minutes.
define verilate_bench
	test -n "$(PDK_ROOT)"
	rm -rf $(1)
	mkdir -p $(1)
	verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 \
	  --top-module avezzano_tmo_tb --prefix Vbench -o bench -Mdir $(1)/obj \
	  $(BENCH_MODELS) $(2)/*.sv $(3) > $(1)/verilate.log 2>&1
	+$(MAKE) -s -C $(1)/obj -f Vbench.mk OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 > $(1)/compile.log 2>&1
endef
