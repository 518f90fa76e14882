# =============================================================================
# sram_power.mk
# SRAM clock-pin power from the workload's enable states
# =============================================================================

SRAM_POWER_HOME    ?= build/sram_power
SRAM_POWER_THREADS ?= 4
SRAM_POWER_RUN      = +test=workload

SRAM_POWER_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
                   -DFUNCTIONAL -DUNIT_DELAY= -j $(SRAM_POWER_THREADS) --top-module pdm_tb

.PHONY: pdm150sp-sram-power pdm150-sram-power

# -----------------------------------------------------------------------------
# Bench with the state counters, workload run and estimate
# -----------------------------------------------------------------------------

# Arguments: level, sign-off folder, sign-off configuration, release name.
# The bench is the level's patched copy with tb/sram_states.sv bound to the
# SRAM wrappers, built with tb/bench.mk's flags and the kit models of the
# design file's macros.
define SRAM_POWER_STEPS
	@home=$(SRAM_POWER_HOME)/$(1); design=$$home/source/design.json; \
	files=$$(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d['files'] + d['bench']['files']))" $$design) || exit 1; \
	period=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" $$design) || exit 1; \
	models=$$(bash scripts/bench_models.sh $$design) || { echo "SRAM POWER FAIL: no kit models for $$design"; exit 1; }; \
	echo "$(1): building the bench with the SRAM state counters in $$home/obj"; \
	verilator $(SRAM_POWER_FLAGS) -I$$home/source/rtl --Mdir $$home/obj -o pdm_tb \
	  $$models $$files tb/sram_states.sv > $$home/build.log 2>&1 \
	  || { tail -30 $$home/build.log; echo "SRAM POWER FAIL: the bench did not build"; exit 1; }; \
	$$home/obj/pdm_tb $(SRAM_POWER_RUN) +period_ns=$$period > $$home/workload.log 2>&1; \
	$(or $(PYTHON_EXE),python3) scripts/sram_power.py --counts $$home/workload.log --signoff $(2) --config $(3) \
	  --run $$(echo $(SRAM_POWER_RUN) | tr -d '+' | tr ' ' ',') --period-ns $$period --label "$(4)" > $$home/report.txt; \
	status=$$?; cat $$home/report.txt; exit $$status
endef

# Release 3.0
pdm150sp-sram-power:
	@$(MAKE) --no-print-directory pdm150sp-source SP_SOURCE=$(SRAM_POWER_HOME)/pdm150sp/source
	$(call SRAM_POWER_STEPS,pdm150sp,$(or $(SIGNOFF_DIR),build/signoff/pdm150sp),signoff/pdm150sp.toml,release 3.0)

# Release 2.1, whose sign-off folder may be that of another build
pdm150-sram-power:
	@$(MAKE) --no-print-directory pdm150-source GRADE_SOURCE=$(SRAM_POWER_HOME)/pdm150/source
	$(call SRAM_POWER_STEPS,pdm150,$(or $(SIGNOFF_DIR),build/signoff/pdm150),signoff/pdm150.toml,release 2.1)

# Release 1.5, on the metal variant's sign-off folder
.PHONY: metal-sram-power
metal-sram-power:
	@$(MAKE) --no-print-directory metal-source METAL_SOURCE=$(SRAM_POWER_HOME)/metal/source
	$(call SRAM_POWER_STEPS,metal,$(or $(SIGNOFF_DIR),build/metal/signoff),eco/pdm_metal.toml,release 1.5)
