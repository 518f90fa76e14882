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
