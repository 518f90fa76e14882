# ============================================================================
# checks.mk
# Project checks beside sign-off
# ============================================================================

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: xcheck scan-shift

# Four-state reset check, Icarus
xcheck:
	cd $(CHECKS_ROOT) && bash scripts/xcheck.sh

# Scan shift through every chain, Verilator
# SCAN_NETLIST defaults to the final netlist of the main build.
scan-shift:
	cd $(CHECKS_ROOT) && bash scripts/scan_shift.sh $(SCAN_NETLIST)

# Recorded and written router stops through the ECO stage's parser, no database
.PHONY: eco-parser-check

eco-parser-check:
	cd $(CHECKS_ROOT) && tclsh scripts/eco_parser_check.tcl

# Feed points of the assumed chip grid, written into a configuration file
POWER_ODB  ?= build/pdm/results/ihp-sg13g2/pdm/eco/6_final.odb
POWER_TOML ?= signoff/pdm.floorplan.toml

.PHONY: power-sources

power-sources:
	cd $(CHECKS_ROOT) && POWER_ODB=$(POWER_ODB) POWER_TOML=$(POWER_TOML) \
	  openroad -no_splash -exit scripts/power_sources.tcl
