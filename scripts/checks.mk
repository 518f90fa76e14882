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
