# =============================================================================
# checks.mk
# Sign-off and project checks of the single-port derivative
# =============================================================================
# Included by pdm150sp.mk. The checks are release 2.0's scripts, given the
# derivative's macros, outline and build folder.

SP_CHECK_CONFIG = pdm150sp/config.mk pdm150/config.mk flow/config.mk
SP_BUDGET       = $(SP_HOME)/sram_budget
SP_VIEWS        = $(SP_HOME)/views

# -----------------------------------------------------------------------------
# Macros and flow settings for the scripts
# -----------------------------------------------------------------------------

# X faces its pins south (R0) to the logic under it, Y and the phase store
# face theirs north (MX).
SP_STORE_LAYOUT      = edges
SP_SRAM_ORIENTATIONS = $(word 1,$(SP_SRAM_INSTANCES)) R0 $(word 2,$(SP_SRAM_INSTANCES)) MX \
                       $(word 3,$(SP_SRAM_INSTANCES)) MX

SP_KEEPOUT_FRACTION = $(firstword $(foreach file,$(SP_CHECK_CONFIG),$(shell \
                        awk '$$1 == "export" && $$2 == "KEEPOUT_FRACTION" { print $$4; exit }' $(file) 2>/dev/null)))

SP_SRAM_VARS      = PDM_SRAM_MASTERS="$(SP_SRAM_MASTERS)" PDM_SRAM_INSTANCES="$(SP_SRAM_INSTANCES)"
SP_FLOORPLAN_VARS = PDM_OUTLINE=$(SP_OUTLINE) CHECK_CONFIG="$(SP_CHECK_CONFIG)" PDM_STORE_LAYOUT=$(SP_STORE_LAYOUT) \
                    PDM_SRAM_ORIENTATIONS="$(SP_SRAM_ORIENTATIONS)"
SP_CHECK_VARS     = PDM_CONSTRAINTS=$(SP_CONSTRAINTS) PDM_LIMITS=$(SP_LIMITS) \
                    CHECK_SPEF_DIR=$(SP_SIGNOFF)/parasitics $(SP_SRAM_VARS)

.PHONY: pdm150sp-signoff pdm150sp-timing-rev pdm150sp-check-clocks pdm150sp-scan-shift pdm150sp-sram-budget \
        pdm150sp-check-floorplan pdm150sp-check-gds pdm150sp-check-spare-reach pdm150sp-check-spares \
        pdm150sp-views pdm150sp-views-check pdm150sp-picture

# -----------------------------------------------------------------------------
# Checks of the final database
# -----------------------------------------------------------------------------

# ODB=.. judges another database, such as the placed one in CI.
pdm150sp-check-floorplan:
	$(SP_FLOW) check-floorplan ODB=$(or $(ODB),$(SP_FINAL_ODB)) $(SP_FLOORPLAN_VARS)

pdm150sp-check-clocks:
	$(SP_FLOW) check-clocks ODB=$(SP_FINAL_ODB) $(SP_CHECK_VARS)

pdm150sp-check-gds:
	$(SP_FLOW) check-gds GDS=$(SP_FINAL_GDS)

pdm150sp-check-spare-reach:
	$(SP_FLOW) check-spare-reach ODB=$(SP_FINAL_ODB)

pdm150sp-check-spares:
	$(SP_FLOW) check-spares GDS=$(SP_FINAL_GDS) $(SP_SRAM_VARS)

pdm150sp-scan-shift:
	SCAN_RUN=$(SP_HOME)/scan $(SP_SRAM_VARS) bash scripts/scan_shift.sh $(SP_ECO_RESULTS)/6_final.v

pdm150sp-timing-rev:
	$(SP_FLOW) check-timing-rev ODB=$(SP_FINAL_ODB) $(SP_CHECK_VARS) REV_SPEF_DIR=$(SP_SIGNOFF)/parasitics

# -----------------------------------------------------------------------------
# SRAM clock offsets
# -----------------------------------------------------------------------------

# The two store macros and the phase store, at three corners on both cell
# Liberty revisions, from sign-off's extraction
pdm150sp-sram-budget:
	@mkdir -p $(SP_BUDGET); \
	for set in $(BUDGET_LIBS); do \
	  for pair in $(BUDGET_CORNERS); do \
	    corner=$${pair%%:*}; name=$${pair#*:}; \
	    BUDGET_ODB=$(SP_FINAL_ODB) BUDGET_SPEF=$(SP_SIGNOFF)/parasitics/$$name.spef BUDGET_CORNER=$$corner \
	    BUDGET_CELL_LIB=$${set#*:}/sg13g2_stdcell_$$name.lib PDM_CONSTRAINTS=$(SP_CONSTRAINTS) $(SP_SRAM_VARS) \
	      timeout 900 openroad -no_splash -exit -threads 2 pdm150/scripts/sram_budget.tcl \
	      > $(SP_BUDGET)/$${set%%:*}_$$corner.log 2>&1 & \
	  done; \
	done; \
	wait; \
	status=0; \
	for set in $(BUDGET_LIBS); do \
	  for pair in $(BUDGET_CORNERS); do \
	    log=$(SP_BUDGET)/$${set%%:*}_$${pair%%:*}.log; \
	    echo "$${set%%:*}:"; grep "^BUDGET" $$log || echo "BUDGET FAIL: no figures in $$log"; \
	    grep -q "^BUDGET PASS" $$log || status=1; \
	  done; \
	done; \
	if [ $$status = 0 ]; then echo "SRAM BUDGET PASS"; else echo "SRAM BUDGET FAIL"; fi; \
	exit $$status

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Every stage, sign-off and the project's checks on the final database. Each
# check runs even when an earlier one fails. There is no drop-in comparison,
# because the derivative has an outline of its own. The SRAM power estimate
# stands in for sign-off's power figure, which weighs the SRAMs' correlated
# enables as independent pins.
pdm150sp-signoff: pdm150sp-eco pdm150sp-source
	@status=0; \
	signoff run $(SP_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory pdm150sp-check-floorplan || status=1; \
	$(MAKE) --no-print-directory pdm150sp-check-clocks || status=1; \
	$(MAKE) --no-print-directory pdm150sp-check-gds || status=1; \
	$(MAKE) --no-print-directory pdm150sp-check-spare-reach || status=1; \
	$(MAKE) --no-print-directory pdm150sp-check-spares || status=1; \
	$(MAKE) --no-print-directory pdm150sp-scan-shift || status=1; \
	$(MAKE) --no-print-directory pdm150sp-xcheck || status=1; \
	$(MAKE) --no-print-directory pdm150sp-timing-rev || status=1; \
	$(MAKE) --no-print-directory pdm150sp-sram-budget || status=1; \
	$(MAKE) --no-print-directory pdm150sp-sram-power || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

SP_VIEW_VARS = VIEW_DIR=$(SP_VIEWS) PDM_FINAL_ODB=$(SP_FINAL_ODB) PDM_FINAL_GDS=$(SP_FINAL_GDS) \
               PDM_CONSTRAINTS=$(SP_CONSTRAINTS) KEEPOUT_FRACTION=$(SP_KEEPOUT_FRACTION) \
               PDM_STORE_LAYOUT=$(SP_STORE_LAYOUT) $(SP_SRAM_VARS)

pdm150sp-views:
	$(MAKE) --no-print-directory -f flow/views.mk views $(SP_VIEW_VARS)

pdm150sp-views-check:
	$(MAKE) --no-print-directory -f flow/views.mk views-check $(SP_VIEW_VARS)

pdm150sp-picture:
	$(or $(PYTHON_EXE),python3) scripts/layout_png.py $(SP_FINAL_GDS) $(or $(SP_PICTURE),runs/routed150sp.png) \
	  $(or $(SP_PICTURE_WIDTH),600) $(SP_RESULTS)/spares.txt
