# ============================================================================
# Makefile
# Build, check and sign off the pdm block
# ============================================================================

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

SIGNOFF_CONFIG := signoff/pdm.toml
RTL_FILES      := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
STDCELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.DEFAULT_GOAL := help

.PHONY: help lint function early ci

help:
	@echo "make lint       Verilator lint of the RTL"
	@echo "make bench      testbench runs on release 1.3's base RTL"
	@echo "make formal     SBY proofs"
	@echo "make formal-faults  each proof against its planted fault"
	@echo "make xcheck     four-state reset check in Icarus"
	@echo "make scan-shift scan shift simulation through every chain of a netlist"
	@echo "make synth      synthesis (build/pdm)"
	@echo "make gpl        flow through global placement, with its checks"
	@echo "make place      flow through detailed placement"
	@echo "make function   sign-off: lock, design, bench, coverage, mutants of release 1.5"
	@echo "make signoff    releases 1.5, 2.1 and 3.0 built, signed off and checked"
	@echo "make early      sign-off of constraints on the placed design"
	@echo "make views      hand-off views of releases 1.5, 2.1 and 3.0"
	@echo "make picture    runs/routed.png from the final GDS"
	@echo "make metal-eco CHANGE=F  metal-only change F on the final database (build/metal)"
	@echo "make spare-find X= Y= [N=] the N nearest free spares of each kind"
	@echo "make metal-release        release 1.5: patched copy, metal change, sign-off, checks"
	@echo "make metal-check-spares  spares of the metal variant against record and change"
	@echo "make metal-spare-reach   reach of the groups the change leaves complete"
	@echo "make metal-timing-rev    0.1.4 timing of the metal variant on its own extraction"
	@echo "make metal-picture       spares.png of the metal variant, used spares marked"
	@echo "make metal-parser-check  real router stops through the metal stage's parser"
	@echo "make pdm150-synth ... pdm150-eco  stages of the 150 MHz grade (build/pdm150)"
	@echo "make pdm150-signoff      release 2.1: the grade built, signed off and checked"
	@echo "make pdm150-classes      worst setup path of each unit pair on the grade's placement"
	@echo "make pdm150sp-synth ... pdm150sp-eco  stages of the single-port derivative (build/pdm150sp)"
	@echo "make pdm150sp-signoff    release 3.0: the derivative built, signed off and checked"
	@echo "make pdm150sp-classes    worst setup path of each unit pair on the derivative's placement"
	@echo "make ci         what continuous integration runs"

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

# The kit's models stand in for the instantiated cells and macros and are
# read as libraries, so only the project's files are linted.
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL --top-module pdm scripts/lint.vlt \
	  $(addprefix -v ,$(BENCH_MODELS)) $(RTL_FILES)

include tb/bench.mk
include formal/formal.mk
include scripts/checks.mk
include pdm150/pdm150.mk
include pdm150sp/pdm150sp.mk
include scripts/sram_power.mk
include scripts/sweeps_release.mk

# Release 1.5 is release 1.3's layout with the ID register and the SWEEPS
# load after a port reset made in metal. Its goals below run release 1.3's
# recipes, which stay in the frozen flow
# makefiles, as sub-makes, so those makefiles are read here only for other
# goals.
RELEASE_GOALS := signoff views views-check

ifeq ($(filter $(RELEASE_GOALS),$(MAKECMDGOALS)),)
include flow/flow.mk
include flow/views.mk
include eco/eco.mk
else
.PHONY: $(RELEASE_GOALS)

# Release 1.3's base layers through their ECO stage, then the metal change,
# release 1.5's sign-off and the project's checks on it. Release 1.3 itself
# is not signed off, since its RTL lacks the SWEEPS mend that the locked
# bench tests. The 150 MHz grade and its single-port derivative share no build folder with
# them, so each is built and signed off at the same time, at its own thread
# count. Each side writes its own log, and the verdict lines of all three are
# shown at the end.
SIGNOFF_LOGS = build/make_signoff

signoff:
	@mkdir -p $(SIGNOFF_LOGS); \
	{ status=0; \
	  $(MAKE) --no-print-directory -f flow/flow.mk eco || status=1; \
	  [ $$status = 1 ] || $(MAKE) --no-print-directory metal-release || status=1; \
	  exit $$status; } > $(SIGNOFF_LOGS)/release-1.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory pdm150-signoff > $(SIGNOFF_LOGS)/release-2.log 2>&1 & second=$$!; \
	$(MAKE) --no-print-directory pdm150sp-signoff > $(SIGNOFF_LOGS)/release-3.log 2>&1 & third=$$!; \
	status=0; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	wait $$third || status=1; \
	for log in release-1 release-2 release-3; do \
	  echo "== $(SIGNOFF_LOGS)/$$log.log"; \
	  grep -E "^(SIGNOFF |[A-Z0-9 ]+ (PASS|FAIL)|DROPIN |FAIL|make.*Error)" $(SIGNOFF_LOGS)/$$log.log; \
	done; \
	exit $$status

# Hand-off views of release 1.5, of the 150 MHz grade and of its single-port
# derivative. Release 1.3's are made with make -f flow/flow.mk -f
# flow/views.mk views.
views:
	$(MAKE) --no-print-directory metal-views
	$(MAKE) --no-print-directory pdm150-views
	$(MAKE) --no-print-directory pdm150sp-views

views-check:
	$(MAKE) --no-print-directory metal-views-check
	$(MAKE) --no-print-directory pdm150-views-check
	$(MAKE) --no-print-directory pdm150sp-views-check
endif

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Release 1.5's patched copy, since release 1.3's base RTL lacks the SWEEPS
# mend that the locked bench tests
function: metal-source
	signoff run eco/pdm_metal.toml --only lock,design,bench,coverage,mutants --out build/metal/signoff_function

early: gpl
	signoff run $(SIGNOFF_CONFIG) --early $(PDM_RESULTS)/3_3_place_gp.odb

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh
