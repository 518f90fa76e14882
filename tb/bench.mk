# ============================================================================
# bench.mk
# Verilator build and runs of the top-level testbench
# ============================================================================

BENCH_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_BUILD   := $(BENCH_ROOT)/build/tb
BENCH_THREADS ?= 4
BENCH_KIT     := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref

BENCH_JSON   = $(shell python3 -c "import json; d = json.load(open('$(BENCH_ROOT)/design.json')); print($(1))")
BENCH_RTL    := $(call BENCH_JSON,' '.join(d['files']))
BENCH_FILES  := $(call BENCH_JSON,' '.join(d['bench']['files']))
BENCH_RUNS   := $(call BENCH_JSON,' '.join('@'.join(a.split()) for a in d['bench']['plusargs']))
BENCH_PERIOD := $(call BENCH_JSON,d['clocks'][0]['period_ns'])

# kit models of the two cells and the SRAM macros behind the wrappers
BENCH_MODELS := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
               -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
               -DFUNCTIONAL -DUNIT_DELAY= -j $(BENCH_THREADS) --top-module pdm_tb -I$(BENCH_ROOT)/rtl

.PHONY: bench bench-build

bench-build: $(BENCH_BUILD)/obj/pdm_tb

$(BENCH_BUILD)/obj/pdm_tb: $(addprefix $(BENCH_ROOT)/,$(BENCH_RTL) $(BENCH_FILES))
	mkdir -p $(BENCH_BUILD)
	cd $(BENCH_ROOT) && verilator $(BENCH_FLAGS) --Mdir $(BENCH_BUILD)/obj -o pdm_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || (tail -30 $(BENCH_BUILD)/build.log; exit 1)

# every run from the project root, as sign-off runs it, with the clock period last
bench: bench-build
	@cd $(BENCH_ROOT) && status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr '@' ' '); \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_BUILD)/$$name.log; \
	  $(BENCH_BUILD)/obj/pdm_tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep '^BENCH' $$log | tail -1); \
	  printf "%-24s %s\n" "$$name" "$${verdict:-no verdict}"; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status
