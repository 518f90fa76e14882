# =============================================================================
# config.mk
# ORFS design configuration of the single-port derivative
# =============================================================================

SP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

DESIGN_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(SP_DIR)/design.json'))['files']))" 2>/dev/null)

# Every setting of the 150 MHz grade holds unless it is set again below. The
# constraint set is the grade's.
include $(SP_DIR)/../pdm150/config.mk

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

SRAM_STORE := RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS       = $(SRAM_DIR)/lef/$(SRAM_STORE).lef \
                               $(SRAM_DIR)/lef/$(SRAM_1P).lef
export ADDITIONAL_GDS        = $(SRAM_DIR)/gds/$(SRAM_STORE).gds \
                               $(SRAM_DIR)/gds/$(SRAM_1P).gds
export ADDITIONAL_SLOW_LIBS  = $(SRAM_DIR)/lib/$(SRAM_STORE)_slow_1p08V_125C.lib \
                               $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS  = $(SRAM_DIR)/lib/$(SRAM_STORE)_fast_1p32V_m55C.lib \
                               $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS   = $(SRAM_DIR)/lib/$(SRAM_STORE)_typ_1p20V_25C.lib \
                               $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The derivative's outline (pdm150sp/outline.mk) comes from its own
# synthesized area, and its macros and pins have places of their own. Its pin
# table is written by pdm150sp/scripts/pin_table.py and placed by the grade's
# pin script.
export MACRO_PLACEMENT_TCL = $(SP_DIR)/scripts/macro_place.tcl
export DROPIN_TABLE        = $(SP_DIR)/pins.txt
export SRAM_MASTERS        = $(SRAM_STORE) $(SRAM_1P)

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Routing starts only when every logic class keeps +0.3 ns at placement on
# cell revision 0.1.4, so the placed repair aims 0.05 ns beyond that. Without
# a margin it stopped at +0.07 ns (CORDIC stage) and +0.26 ns (u_norm E8 to
# E9), with single-drive XOR gates and flop outputs driving five to seven
# loads at 0.5 to 0.8 ns of slew.
export PLACE_SETUP_MARGIN = 0.35
