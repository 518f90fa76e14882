# =============================================================================
# eco.mk
# Metal-only ECO stage on spare cells
# =============================================================================
# Included after flow/flow.mk, whose ECO_RESULTS and PDM_RESULTS name the
# released database and its spare record.

METAL_HOME    ?= build/metal
METAL_START   ?= $(ECO_RESULTS)/6_final.odb
METAL_SPARES  ?= $(PDM_RESULTS)/spares.txt
METAL_RESULTS := $(METAL_HOME)/results/ihp-sg13g2/pdm/metal
METAL_LOGS    := $(METAL_HOME)/logs/ihp-sg13g2/pdm/metal
METAL_REPORTS := $(METAL_HOME)/reports/ihp-sg13g2/pdm/metal
METAL_SIGNOFF ?= $(METAL_HOME)/signoff

# The final report compares no spare with the build's record, since the change
# takes spares off their ties. metal.tcl compares every cell and spare with
# the start before it writes the database.
METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(METAL_HOME) NUM_CORES=$(NUM_CORES) \
             OUTLINE_FILE=$(PDM_OUTLINE) FLOW_VARIANT=metal POST_FINAL_REPORT_TCL=

.PHONY: metal-eco metal-candidates metal-signoff spare-find metal-start

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------

# Each run starts from a fresh copy of the released database, so that no
# result of an earlier change survives a failed one.
metal-start:
	@test -f $(METAL_START) -a -f $(basename $(METAL_START)).sdc || \
	  { echo "eco.mk: no released database $(METAL_START) with its .sdc"; exit 1; }
	@test -f $(METAL_SPARES) || { echo "eco.mk: no spare record $(METAL_SPARES)"; exit 1; }
	rm -rf $(METAL_RESULTS) $(METAL_LOGS) $(METAL_REPORTS) $(METAL_HOME)/objects/ihp-sg13g2/pdm/metal
	mkdir -p $(METAL_RESULTS) $(METAL_LOGS) $(METAL_REPORTS)
	cp $(METAL_START) $(METAL_RESULTS)/6_0_start.odb
	cp $(basename $(METAL_START)).sdc $(METAL_RESULTS)/6_0_start.sdc

# -----------------------------------------------------------------------------
# Change
# -----------------------------------------------------------------------------

# make metal-eco CHANGE=eco/rehearsal.change
# The flow's own record check is left out of the final report, because a
# used spare differs from the record by design. metal.tcl compares every
# spare itself, knowing which ones the change used.
metal-eco: metal-start
	@test -n "$(CHANGE)" -a -f "$(CHANGE)" || { echo "eco.mk: CHANGE names no change file"; exit 1; }
	METAL_CHANGE=$(abspath $(CHANGE)) METAL_SPARES=$(abspath $(METAL_SPARES)) \
	  $(METAL_ORFS) RUN_SCRIPT=$(CURDIR)/eco/metal.tcl RUN_LOG_NAME_STEM=6_0_metal run
	@test -f $(METAL_RESULTS)/6_1_fill.odb -a -f $(METAL_RESULTS)/6_1_fill.sdc || \
	  { echo "eco.mk: the change wrote no database, see $(METAL_LOGS)/6_0_metal.log"; exit 1; }
	$(METAL_ORFS) POST_FINAL_REPORT_TCL= do-6_report do-gds
	@grep -E "^(nets_rerouted|routing violations|antenna|compared):" $(METAL_REPORTS)/6_0_metal.rpt

# make metal-candidates: nets for inverter pairs, and a change for the best
metal-candidates: metal-start
	METAL_SPARES=$(abspath $(METAL_SPARES)) \
	  $(METAL_ORFS) RUN_SCRIPT=$(CURDIR)/eco/candidates.tcl RUN_LOG_NAME_STEM=6_0_candidates run

# make spare-find X=500 Y=300 (um)
spare-find:
	@test -n "$(X)" -a -n "$(Y)" || { echo "eco.mk: give X and Y in um"; exit 1; }
	SPARE_ODB=$(or $(ODB),$(METAL_START)) SPARE_RECORD=$(METAL_SPARES) SPARE_X=$(X) SPARE_Y=$(Y) \
	  openroad -no_splash -exit eco/spare_find.tcl

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

metal-signoff:
	signoff run eco/rehearsal.toml --only frozen,timing,layout,decks --out $(METAL_SIGNOFF) $(SIGNOFF_ARGS)

# -----------------------------------------------------------------------------
# Timing on Liberty 0.1.4
# -----------------------------------------------------------------------------

# The check reads the metal sign-off's own extraction. The released SPEF would
# time rewired nets on their old wires, which the check fails on.
METAL_REV_ODB      ?= $(METAL_RESULTS)/6_final.odb
METAL_REV_SPEF_DIR ?= $(METAL_SIGNOFF)/parasitics

.PHONY: metal-timing-rev

metal-timing-rev:
	REV_LIBS=$(REV_LIBS) REV_REVISION=$(REV_REVISION) REV_SPEF_DIR=$(METAL_REV_SPEF_DIR) \
	  REV_ODB=$(METAL_REV_ODB) REV_DIR=$(METAL_HOME)/timing_rev bash scripts/timing_rev.sh

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# flow/views.mk writes and checks the views of the database and GDS that it
# is given, so the metal variant only names its own.
METAL_VIEW_DIR ?= $(METAL_HOME)/views
METAL_VIEW_ODB ?= $(METAL_RESULTS)/6_final.odb
METAL_VIEW_GDS ?= $(METAL_RESULTS)/6_final.gds

METAL_VIEW_VARS = VIEW_DIR=$(METAL_VIEW_DIR) PDM_FINAL_ODB=$(METAL_VIEW_ODB) PDM_FINAL_GDS=$(METAL_VIEW_GDS)

.PHONY: metal-views metal-views-check

metal-views:
	$(MAKE) --no-print-directory -f flow/views.mk views $(METAL_VIEW_VARS)

metal-views-check:
	$(MAKE) --no-print-directory -f flow/views.mk views-check $(METAL_VIEW_VARS)
