# ============================================================================
# checks.mk
# Project checks beside sign-off
# ============================================================================

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: xcheck

# Four-state reset check, Icarus
xcheck:
	cd $(CHECKS_ROOT) && bash scripts/xcheck.sh
