# =============================================================================
# pdm150sp.mk
# Build, checks and sign-off of the single-port derivative
# =============================================================================
# Included by the top Makefile. The derivative runs flow/flow.mk's stages in
# its own build folder with its own design file, configuration, outline and
# floorplan scripts, and the 150 MHz grade's constraint set.

SP_HOME        ?= build/pdm150sp
SP_RESULTS      = $(SP_HOME)/results/ihp-sg13g2/pdm/base
SP_REPORTS      = $(SP_HOME)/reports/ihp-sg13g2/pdm/base
SP_LOGS         = $(SP_HOME)/logs/ihp-sg13g2/pdm/base
SP_ECO_RESULTS  = $(SP_HOME)/results/ihp-sg13g2/pdm/eco
SP_FINAL_ODB    = $(SP_ECO_RESULTS)/6_final.odb
SP_FINAL_GDS    = $(SP_ECO_RESULTS)/6_final.gds
SP_DESIGN_FILE  = pdm150sp/design.json
SP_CONSTRAINTS  = pdm150/constraints
SP_CONFIG       = signoff/pdm150sp.toml
SP_LIMITS       = signoff/pdm150sp.limits.toml
SP_SIGNOFF      = build/signoff/pdm150sp
SP_SOURCE       = $(SP_HOME)/source
SP_OUTLINE      = pdm150sp/outline.mk
SP_THREADS     ?= 6

# SRAM masters and instances, for the project's checks
SP_SRAM_MASTERS   = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SP_SRAM_INSTANCES = u_store.u_store_x.u_macro u_store.u_store_y.u_macro u_unwrap.u_phase_store.u_macro

SP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(SP_DESIGN_FILE)'))['files']))")

include pdm150sp/verify.mk
include pdm150sp/checks.mk

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

# As flow.mk's lists, with the derivative's design file, outline, base
# configurations, floorplan scripts and pin table added where they act.
SP_INPUTS_synth     = $(SP_DESIGN_FILE) $(SP_RTL) $(wildcard $(SP_CONSTRAINTS)/*.sdc) /opt/signoff/sdc.tcl \
                      flow/scripts/outline.tcl flow/config.mk pdm150/config.mk
SP_INPUTS_floorplan = $(SP_OUTLINE) $(addprefix flow/scripts/,tracks.tcl fastroute.tcl floorplan.tcl scan.tcl \
                      tapcell.tcl pdn.tcl) pdm150sp/scripts/macro_place.tcl pdm150/scripts/pins.tcl \
                      pdm150sp/pins.txt

SP_OUTLINE_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

SP_FLOW = PDM_SRAM_MASTERS="$(SP_SRAM_MASTERS)" PDM_SRAM_INSTANCES="$(SP_SRAM_INSTANCES)" PDM_STORE_LAYOUT=edges \
          $(MAKE) --no-print-directory -f flow/flow.mk \
          WORK_HOME=$(SP_HOME) DESIGN_CONFIG=pdm150sp/config.mk NUM_CORES=$(SP_THREADS) \
          PDM_DESIGN=$(SP_DESIGN_FILE) PDM_CONSTRAINTS=$(SP_CONSTRAINTS) PDM_OUTLINE=$(SP_OUTLINE) \
          OUTLINE_LIBS="$(SP_OUTLINE_LIBS)" PDM_LIMITS=$(SP_LIMITS) \
          PDM_INPUTS_synth="$(SP_INPUTS_synth)" PDM_INPUTS_floorplan="$(SP_INPUTS_floorplan)"

.PHONY: pdm150sp-synth pdm150sp-outline pdm150sp-floorplan pdm150sp-gpl pdm150sp-place pdm150sp-cts \
        pdm150sp-grt pdm150sp-route pdm150sp-final pdm150sp-eco pdm150sp-classes

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

pdm150sp-synth:
	$(SP_FLOW) synth

# Writes the outline that the derivative's synthesized area gives at 54%
# utilization over pdm150sp/outline.mk, which is done only at its RTL freeze.
pdm150sp-outline: pdm150sp-synth
	cp $(SP_HOME)/outline_synth.mk $(SP_OUTLINE)

pdm150sp-floorplan:
	$(SP_FLOW) floorplan

pdm150sp-gpl:
	$(SP_FLOW) gpl

pdm150sp-place: pdm150sp-floorplan
	$(SP_FLOW) place

pdm150sp-cts: pdm150sp-place
	$(SP_FLOW) cts

pdm150sp-grt: pdm150sp-cts
	$(SP_FLOW) grt

pdm150sp-route: pdm150sp-grt
	$(SP_FLOW) route

pdm150sp-final: pdm150sp-route
	$(SP_FLOW) final

pdm150sp-eco: pdm150sp-final
	$(SP_FLOW) eco

# -----------------------------------------------------------------------------
# Supply feeds
# -----------------------------------------------------------------------------

# Feed points of the assumed chip grid on the derivative's TopMetal1 straps,
# written into its own sign-off settings
pdm150sp-power-sources:
	$(MAKE) --no-print-directory power-sources POWER_ODB=$(or $(ODB),$(SP_FINAL_ODB)) \
	  POWER_TOML=signoff/pdm150sp.floorplan.toml

# -----------------------------------------------------------------------------
# Path classes
# -----------------------------------------------------------------------------

# Worst setup path of each launch and capture unit on the placed design, on
# both cell Liberty revisions; SP_CLASS_PROPAGATED=1 on a database with its
# clock tree
SP_CLASS_ODB ?= $(SP_RESULTS)/3_place.odb
SP_CLASS_DIR ?= $(SP_REPORTS)/classes
SP_CLASS_ENV  = PDM_SRAM_MASTERS="$(SP_SRAM_MASTERS)" CLASS_ODB=$(SP_CLASS_ODB) \
                CLASS_SDC=$(SP_CONSTRAINTS)/pdm_func.sdc CLASS_PROPAGATED=$(or $(SP_CLASS_PROPAGATED),0)

pdm150sp-classes:
	mkdir -p $(SP_CLASS_DIR)
	$(SP_CLASS_ENV) CLASS_LIBS=$(FLOW_HOME)/platforms/ihp-sg13g2/lib CLASS_OUT=$(SP_CLASS_DIR)/rev013.txt \
	  openroad -no_splash -exit -threads 4 pdm150/scripts/path_classes.tcl > $(SP_CLASS_DIR)/rev013.log 2>&1 & first=$$!; \
	$(SP_CLASS_ENV) CLASS_LIBS=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib CLASS_OUT=$(SP_CLASS_DIR)/rev014.txt \
	  openroad -no_splash -exit -threads 4 pdm150/scripts/path_classes.tcl > $(SP_CLASS_DIR)/rev014.log 2>&1 & second=$$!; \
	status=0; wait $$first || status=1; wait $$second || status=1; \
	grep -h "CLASS FAIL" $(SP_CLASS_DIR)/rev01[34].log; exit $$status
