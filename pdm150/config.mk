# =============================================================================
# config.mk
# ORFS design configuration of the 150 MHz grade
# =============================================================================

GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The grade's file list comes from its own design file. GRADE_DESIGN can name
# another one, such as the trial's copy of release 1.4's RTL.
GRADE_DESIGN ?= $(GRADE_DIR)/design.json
DESIGN_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(GRADE_DESIGN)'))['files']))" 2>/dev/null)

export SDC_FILE      ?= $(GRADE_DIR)/constraints/pdm_flow.sdc
export FLOW_SDC_FILE ?= $(SDC_FILE)

# Every setting of release 1.3's flow holds unless it is set again below.
include $(GRADE_DIR)/../flow/config.mk

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 6666

# The platform reads FOOTPRINT_TCL (floorplan below) as a pad ring and adds
# its pad libraries, from which synthesis would take input pads as buffers.
export LOAD_ADDITIONAL_FILES = 0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Every signal pin is placed at release 1.4's position from the drop-in table,
# so ORFS skips the pin placer.
export FOOTPRINT_TCL = $(GRADE_DIR)/scripts/pins.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# ORFS drops FOOTPRINT_TCL after the floorplan and runs the pin placer on the
# pins that are left, which are none. Release 1.3's pin regions name placed
# pins and would stop it.
export PRE_IO_PLACEMENT_TCL =

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Each SRAM is clocked this much (ns) ahead of the registers, so that its read
# data reaches the capture registers at its pins within the shorter period.
export SRAM_CLOCK_ADVANCE = 0.6

# The branches are balanced to the 80th percentile of their arrivals instead
# of the latest, which the grade's far E3 and E4 gates in channel Y set 0.16 ns
# later. Balanced to the latest, the mean register insertion came out at
# 1.903 ns at sign-off against a limit of 1.8 ns (run 58).
export BALANCE_QUANTILE = 0.8
