# =============================================================================
# sweeps_release.mk
# First SWEEPS load after each register-port reset
# =============================================================================

SWEEPS_HOME    ?= build/sweeps_release
SWEEPS_THREADS ?= 4
SWEEPS_RUNS     = test=cfg_reset test=core_reset test=concurrency

SWEEPS_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
               -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
               -DFUNCTIONAL -DUNIT_DELAY= -j $(SWEEPS_THREADS) --top-module pdm_tb

.PHONY: sweeps-release sweeps-release-1.3

# Arguments: name, design file. The locked bench of the design file, with
# tb/sweeps_release.sv bound to the top, runs the tests with port resets at
# the design's period. A load of counts taken before the release fails, and
# so does a run without port resets alone.
define SWEEPS_STEPS
	@home=$(SWEEPS_HOME)/$(1); design=$(2); mkdir -p $$home; \
	files=$$(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d['files'] + d['bench']['files']))" $$design) || exit 1; \
	period=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" $$design) || exit 1; \
	models=$$(bash scripts/bench_models.sh $$design) || { echo "SWEEPS RELEASE FAIL: no kit models for $$design"; exit 1; }; \
	verilator $(SWEEPS_FLAGS) -I$$(dirname $$design)/rtl --Mdir $$home/obj -o pdm_tb \
	  $$models $$files tb/sweeps_release.sv > $$home/build.log 2>&1 \
	  || { tail -30 $$home/build.log; echo "SWEEPS RELEASE FAIL: the bench did not build"; exit 1; }; \
	status=0; worst=0; releases=0; \
	for run in $(SWEEPS_RUNS); do \
	  log=$$home/$$(echo $$run | tr '=' '_').log; \
	  $$home/obj/pdm_tb +$$run +period_ns=$$period > $$log 2>&1; \
	  loads=$$(grep -c '^SWEEPS RELEASE load' $$log); \
	  stale=$$(grep '^SWEEPS RELEASE load' $$log | grep -c ' before it$$'); \
	  latest=$$(grep '^SWEEPS RELEASE load' $$log | awk '{ if ($$7 > m) m = $$7 } END { print m + 0 }'); \
	  echo "$(1) $$run at $$period ns: $$loads first loads after a port reset alone, the latest on clk_cfg edge $$latest, $$stale with counts from before the release"; \
	  [ "$$stale" = 0 ] || status=1; \
	  [ "$$latest" -gt "$$worst" ] && worst=$$latest; releases=$$((releases + loads)); \
	  grep -q '^BENCH PASS' $$log || { echo "$(1) $$run: no BENCH PASS, see $$log"; status=1; }; \
	  summary=$$(grep '^SWEEPS RELEASE SUMMARY' $$log); \
	  [ -n "$$summary" ] || { echo "$(1) $$run: no summary, see $$log"; status=1; continue; }; \
	  set -- $$summary; \
	  [ "$$5" = "$$loads" ] || { echo "$(1) $$run: $$5 port resets alone, $$loads loads"; status=1; }; \
	  [ "$$5" -gt 0 ] || { echo "$(1) $$run: no port reset alone"; status=1; }; \
	done; \
	echo "$(1): $$releases port resets alone, first load at most $$worst clk_cfg edges after rst_cfg_n rises"; \
	[ $$status = 0 ] && echo "SWEEPS RELEASE PASS $(1)" || echo "SWEEPS RELEASE FAIL $(1)"; \
	exit $$status
endef

# Releases 1.5, 2.1 and 3.0 on their patched copies
sweeps-release:
	@$(MAKE) --no-print-directory metal-source pdm150-source pdm150sp-source > /dev/null
	@status=0; \
	$(MAKE) --no-print-directory sweeps-release-level NAME=release-1.5 DESIGN=build/metal/source/design.json || status=1; \
	$(MAKE) --no-print-directory sweeps-release-level NAME=release-2.1 DESIGN=build/pdm150/source/design.json || status=1; \
	$(MAKE) --no-print-directory sweeps-release-level NAME=release-3.0 DESIGN=build/pdm150sp/source/design.json || status=1; \
	exit $$status

# Release 1.3's RTL, which loads the counts that waited through the reset,
# so this goal must fail
sweeps-release-1.3:
	$(call SWEEPS_STEPS,release-1.3,design.json)

.PHONY: sweeps-release-level
sweeps-release-level:
	$(call SWEEPS_STEPS,$(NAME),$(DESIGN))
