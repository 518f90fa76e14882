# ======================================================================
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

.PHONY: metal-eco metal-candidates metal-signoff spare-find metal-start \
        metal-source metal-synth metal-build metal-xcheck metal-scan-shift metal-release \
        metal-mask-diff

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

# make spare-find X=500 Y=300 [N=3] (um, N spares of each kind)
spare-find:
	@test -n "$(X)" -a -n "$(Y)" || { echo "eco.mk: give X and Y in um"; exit 1; }
	SPARE_ODB=$(or $(ODB),$(METAL_START)) SPARE_RECORD=$(METAL_SPARES) SPARE_X=$(X) SPARE_Y=$(Y) \
	  SPARE_COUNT=$(or $(N),1) openroad -no_splash -exit eco/spare_find.tcl

# -----------------------------------------------------------------------------
# Spares of the metal variant
# -----------------------------------------------------------------------------

.PHONY: metal-check-spares metal-spare-reach metal-picture metal-parser-check

# The change that made the variant in METAL_HOME: CHANGE, or else release
# 1.4's own
CHECKED_CHANGE = $(or $(CHANGE),$(METAL_CHANGE_FILE))

metal-check-spares:
	@test -f "$(CHECKED_CHANGE)" || { echo "eco.mk: no change file '$(CHECKED_CHANGE)'"; exit 1; }
	$(or $(PYTHON_EXE),python3) scripts/check_spares.py --record $(METAL_SPARES) --change $(CHECKED_CHANGE) \
	  --netlist $(METAL_RESULTS)/6_final.v --gds $(METAL_RESULTS)/6_final.gds

metal-spare-reach:
	@test -f "$(CHECKED_CHANGE)" || { echo "eco.mk: no change file '$(CHECKED_CHANGE)'"; exit 1; }
	CHECK_ODB=$(METAL_RESULTS)/6_final.odb SPARE_CHANGE=$(CHECKED_CHANGE) \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/spare_reach.tcl

# Spare groups in orange, the spares that the change uses in blue. The
# README's picture is made with METAL_PICTURE=runs/routed.png and a width of 900.
METAL_PICTURE       ?= $(METAL_REPORTS)/spares.png
METAL_PICTURE_WIDTH ?= 600

metal-picture:
	@test -f "$(CHECKED_CHANGE)" || { echo "eco.mk: no change file '$(CHECKED_CHANGE)'"; exit 1; }
	$(or $(PYTHON_EXE),python3) scripts/layout_png.py $(METAL_RESULTS)/6_final.gds $(METAL_PICTURE) $(METAL_PICTURE_WIDTH) \
	  $(METAL_SPARES) $(CHECKED_CHANGE)

# Real router stops through the parser of the metal stage, no database
metal-parser-check:
	tclsh eco/parser_check.tcl tests/fixtures/router_stops.txt

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

metal-signoff:
	signoff run eco/rehearsal.toml --only frozen,timing,layout,decks --out $(METAL_SIGNOFF) $(SIGNOFF_ARGS)

# =============================================================================
# Release 1.5: the ID register and the SWEEPS load after a port reset in metal
# =============================================================================

METAL_CHANGE_FILE ?= eco/sweeps.change
METAL_RTL_PATCH    = eco/id_rtl.patch eco/sweeps_rtl.patch
METAL_PATCHES      = $(METAL_RTL_PATCH) eco/id_bench.patch
METAL_SOURCE       = $(METAL_HOME)/source
METAL_SYNTH_HOME   = $(METAL_HOME)/synth
METAL_SYNTH        = $(METAL_SYNTH_HOME)/results/ihp-sg13g2/pdm/base/1_2_yosys.v
METAL_CONFIG       = eco/pdm_metal.toml

# A step is redone when the content of its inputs changes, as for the stages
# of flow.mk: each keeps a sha256 stamp of its inputs beside its results.
metal_stamp = cat $(1) | sha256sum | cut -d' ' -f1

# -----------------------------------------------------------------------------
# Patched RTL and bench
# -----------------------------------------------------------------------------

# The copy is written again on every call, since it is cheap. Synthesis of
# the copy, with the released settings, is the reference of the equivalence
# check and runs only when the copy or the flow's synthesis inputs change.
metal-source:
	$(or $(PYTHON_EXE),python3) eco/source.py --out $(METAL_SOURCE) $(METAL_PATCHES)

METAL_SYNTH_INPUTS = $(METAL_RTL_PATCH) design.json $(PDM_INPUTS_synth) flow/config.mk

metal-synth: metal-source
	@stamp=$$($(call metal_stamp,$(METAL_SYNTH_INPUTS) $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null))); \
	if [ -f $(METAL_SYNTH) ] && [ "$$(cat $(METAL_SYNTH_HOME)/stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "eco.mk: synthesis of the patched copy is current"; \
	else \
	  rm -rf $(METAL_SYNTH_HOME) && mkdir -p $(METAL_SYNTH_HOME) && \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
	    WORK_HOME=$(METAL_SYNTH_HOME) NUM_CORES=$(NUM_CORES) OUTLINE_FILE=$(PDM_OUTLINE) \
	    DESIGN_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(METAL_SOURCE)/design.json'))['files']))")" \
	    synth && \
	  echo $$stamp > $(METAL_SYNTH_HOME)/stamp; \
	fi
	@test -f $(METAL_SYNTH) || { echo "eco.mk: no netlist of the patched copy"; exit 1; }

# -----------------------------------------------------------------------------
# Metal-only change on release 1.3's final database
# -----------------------------------------------------------------------------

METAL_BUILD_INPUTS = $(METAL_CHANGE_FILE) eco/metal.tcl eco/metal_common.tcl \
                     flow/scripts/eco_common.tcl $(METAL_START) $(METAL_SPARES)

# The released database comes from flow.mk's eco goal, which make signoff
# runs first. It is not a prerequisite here, because ORFS remakes synthesis
# by file dates when a restored build folder meets a fresh checkout.
metal-build:
	@test -f $(METAL_START) || { echo "eco.mk: no released database $(METAL_START), run make -f flow/flow.mk eco"; exit 1; }
	@stamp=$$($(call metal_stamp,$(METAL_BUILD_INPUTS))); \
	if [ -f $(METAL_RESULTS)/6_final.gds ] && [ "$$(cat $(METAL_RESULTS)/stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "eco.mk: the metal variant is current"; \
	else \
	  $(MAKE) --no-print-directory metal-eco CHANGE=$(METAL_CHANGE_FILE) && \
	  echo $$stamp > $(METAL_RESULTS)/stamp; \
	fi

# -----------------------------------------------------------------------------
# Checks of the metal variant
# -----------------------------------------------------------------------------

metal-xcheck: metal-source
	XCHECK_BUILD=$(METAL_HOME)/xcheck bash scripts/xcheck.sh $(METAL_SOURCE)/rtl

metal-scan-shift:
	SCAN_RUN=$(METAL_HOME)/scan bash scripts/scan_shift.sh $(METAL_RESULTS)/6_final.v

# Layers of the metal variant's GDS that differ from release 1.3's, for the
# integration notes
metal-mask-diff:
	$(or $(PYTHON_EXE),python3) scripts/mask_diff.py $(ECO_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds \
	  | tee $(METAL_REPORTS)/mask_diff.txt

# Sign-off of release 1.5 with its own configuration, then the project's
# checks on its final database. Each runs even when an earlier one fails.
metal-release: metal-synth metal-build
	@status=0; \
	signoff run $(METAL_CONFIG) --out $(METAL_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk check-floorplan ODB=$(METAL_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk check-clocks ODB=$(METAL_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk check-gds GDS=$(METAL_RESULTS)/6_final.gds || status=1; \
	$(MAKE) --no-print-directory metal-spare-reach || status=1; \
	$(MAKE) --no-print-directory metal-check-spares || status=1; \
	$(MAKE) --no-print-directory metal-scan-shift || status=1; \
	$(MAKE) --no-print-directory metal-xcheck || status=1; \
	$(MAKE) --no-print-directory metal-timing-rev || status=1; \
	$(MAKE) --no-print-directory metal-mask-diff || status=1; \
	$(MAKE) --no-print-directory metal-sram-power || status=1; \
	exit $$status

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
