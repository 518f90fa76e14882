# =============================================================================
# pdm150.mk
# Build, checks and sign-off of the 150 MHz grade
# =============================================================================
# Included by the top Makefile. The grade runs flow/flow.mk's stages in its own
# build folder with its own design file, configuration and constraint set.

GRADE_HOME        ?= build/pdm150
GRADE_RESULTS      = $(GRADE_HOME)/results/ihp-sg13g2/pdm/base
GRADE_REPORTS      = $(GRADE_HOME)/reports/ihp-sg13g2/pdm/base
GRADE_ECO_RESULTS  = $(GRADE_HOME)/results/ihp-sg13g2/pdm/eco
GRADE_FINAL_ODB    = $(GRADE_ECO_RESULTS)/6_final.odb
GRADE_FINAL_GDS    = $(GRADE_ECO_RESULTS)/6_final.gds
GRADE_DESIGN_FILE  = pdm150/design.json
GRADE_CONSTRAINTS  = pdm150/constraints
GRADE_CONFIG       = signoff/pdm150.toml
GRADE_SIGNOFF      = build/signoff/pdm150
GRADE_SOURCE       = $(GRADE_HOME)/source
GRADE_THREADS     ?= 8

include pdm150/dropin.mk

GRADE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GRADE_DESIGN_FILE)'))['files']))")

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

# As flow.mk's lists, with the grade's design file, constraints, base
# configuration and pin table added where they act.
GRADE_INPUTS_synth     = $(GRADE_DESIGN_FILE) $(GRADE_RTL) $(wildcard $(GRADE_CONSTRAINTS)/*.sdc) \
                         /opt/signoff/sdc.tcl flow/scripts/outline.tcl flow/config.mk
GRADE_INPUTS_floorplan = flow/outline.mk $(addprefix flow/scripts/,tracks.tcl fastroute.tcl floorplan.tcl scan.tcl \
                         macro_place.tcl tapcell.tcl pdn.tcl) pdm150/scripts/pins.tcl pdm150/dropin.txt

GRADE_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk \
             WORK_HOME=$(GRADE_HOME) DESIGN_CONFIG=pdm150/config.mk NUM_CORES=$(GRADE_THREADS) \
             PDM_DESIGN=$(GRADE_DESIGN_FILE) PDM_CONSTRAINTS=$(GRADE_CONSTRAINTS) \
             PDM_INPUTS_synth="$(GRADE_INPUTS_synth)" PDM_INPUTS_floorplan="$(GRADE_INPUTS_floorplan)"

.PHONY: pdm150-source pdm150-synth pdm150-floorplan pdm150-place pdm150-cts pdm150-grt \
        pdm150-route pdm150-final pdm150-eco pdm150-classes

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The grade's RTL with the locked bench patched for its ID value, as sign-off
# reads them
pdm150-source:
	$(or $(PYTHON_EXE),python3) eco/source.py --design $(GRADE_DESIGN_FILE) --out $(GRADE_SOURCE) pdm150/id_bench.patch

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

pdm150-synth:
	$(GRADE_FLOW) synth

# The pins and straps are compared with release 1.4's as soon as the power
# grid exists, so that a difference stops the build early.
pdm150-floorplan:
	$(GRADE_FLOW) floorplan
	$(MAKE) --no-print-directory check-dropin ODB=$(GRADE_RESULTS)/2_floorplan.odb

pdm150-place: pdm150-floorplan
	$(GRADE_FLOW) place

pdm150-cts: pdm150-place
	$(GRADE_FLOW) cts

pdm150-grt: pdm150-cts
	$(GRADE_FLOW) grt

pdm150-route: pdm150-grt
	$(GRADE_FLOW) route

pdm150-final: pdm150-route
	$(GRADE_FLOW) final

pdm150-eco: pdm150-final
	$(GRADE_FLOW) eco

# -----------------------------------------------------------------------------
# Path classes
# -----------------------------------------------------------------------------

# Worst setup path of each launch and capture unit on the placed design, on
# both cell Liberty revisions
CLASS_ODB ?= $(GRADE_RESULTS)/3_place.odb
CLASS_DIR ?= $(GRADE_REPORTS)/classes

pdm150-classes:
	mkdir -p $(CLASS_DIR)
	CLASS_ODB=$(CLASS_ODB) CLASS_SDC=$(GRADE_CONSTRAINTS)/pdm_func.sdc CLASS_LIBS=$(FLOW_HOME)/platforms/ihp-sg13g2/lib \
	  CLASS_OUT=$(CLASS_DIR)/rev013.txt openroad -no_splash -exit -threads 4 pdm150/scripts/path_classes.tcl
	CLASS_ODB=$(CLASS_ODB) CLASS_SDC=$(GRADE_CONSTRAINTS)/pdm_func.sdc CLASS_LIBS=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib \
	  CLASS_OUT=$(CLASS_DIR)/rev014.txt openroad -no_splash -exit -threads 4 pdm150/scripts/path_classes.tcl
