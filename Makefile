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
	@echo "make bench      testbench runs on the RTL"
	@echo "make formal     SBY proofs"
	@echo "make formal-faults  each proof against its planted fault"
	@echo "make xcheck     four-state reset check in Icarus"
	@echo "make scan-shift scan shift simulation through every chain of a netlist"
	@echo "make synth      synthesis (build/pdm)"
	@echo "make gpl        flow through global placement, with its checks"
	@echo "make place      flow through detailed placement"
	@echo "make function   sign-off: lock, design, bench, coverage, mutants"
	@echo "make early      sign-off of constraints on the placed design"
	@echo "make views      hand-off views of the final block in build/views"
	@echo "make picture    runs/routed.png from the final GDS"
	@echo "make metal-eco CHANGE=F  metal-only change F on the final database (build/metal)"
	@echo "make spare-find X= Y=     nearest free spare of each kind"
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
include flow/flow.mk
include scripts/checks.mk
include flow/views.mk
include eco/eco.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

early: gpl
	signoff run $(SIGNOFF_CONFIG) --early $(PDM_RESULTS)/3_3_place_gp.odb

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh
