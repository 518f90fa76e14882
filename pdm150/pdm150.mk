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
GRADE_THREADS     ?= 6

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

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

.PHONY: pdm150-signoff pdm150-sram-budget pdm150-timing-rev pdm150-check-clocks pdm150-scan-shift pdm150-xcheck \
        pdm150-dropin pdm150-views pdm150-views-check pdm150-picture

GRADE_CHECK_VARS = PDM_LIMITS=signoff/pdm150.limits.toml CHECK_SPEF_DIR=$(GRADE_SIGNOFF)/parasitics

pdm150-timing-rev:
	$(GRADE_FLOW) check-timing-rev ODB=$(GRADE_FINAL_ODB) $(GRADE_CHECK_VARS) REV_SPEF_DIR=$(GRADE_SIGNOFF)/parasitics

pdm150-check-clocks:
	$(GRADE_FLOW) check-clocks ODB=$(GRADE_FINAL_ODB) $(GRADE_CHECK_VARS)

pdm150-scan-shift:
	SCAN_RUN=$(GRADE_HOME)/scan bash scripts/scan_shift.sh $(GRADE_ECO_RESULTS)/6_final.v

pdm150-xcheck:
	XCHECK_DESIGN=$(GRADE_DESIGN_FILE) XCHECK_BUILD=$(GRADE_HOME)/xcheck bash scripts/xcheck.sh

# Each SRAM's clock offset from the mean register arrival, and the worst
# setup and hold of its inputs and of its read data, at three corners on both
# cell Liberty revisions, from sign-off's extraction
GRADE_BUDGET = $(GRADE_HOME)/sram_budget
BUDGET_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
BUDGET_LIBS = rev013:$(FLOW_HOME)/platforms/ihp-sg13g2/lib rev014:$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

pdm150-sram-budget:
	@mkdir -p $(GRADE_BUDGET); \
	for set in $(BUDGET_LIBS); do \
	  for pair in $(BUDGET_CORNERS); do \
	    corner=$${pair%%:*}; name=$${pair#*:}; \
	    BUDGET_ODB=$(GRADE_FINAL_ODB) BUDGET_SPEF=$(GRADE_SIGNOFF)/parasitics/$$name.spef BUDGET_CORNER=$$corner \
	    BUDGET_CELL_LIB=$${set#*:}/sg13g2_stdcell_$$name.lib PDM_CONSTRAINTS=$(GRADE_CONSTRAINTS) \
	      timeout 900 openroad -no_splash -exit -threads 2 pdm150/scripts/sram_budget.tcl \
	      > $(GRADE_BUDGET)/$${set%%:*}_$$corner.log 2>&1 & \
	  done; \
	done; \
	wait; \
	status=0; \
	for set in $(BUDGET_LIBS); do \
	  for pair in $(BUDGET_CORNERS); do \
	    log=$(GRADE_BUDGET)/$${set%%:*}_$${pair%%:*}.log; \
	    echo "$${set%%:*}:"; grep "^BUDGET" $$log || echo "BUDGET FAIL: no figures in $$log"; \
	    grep -q "^BUDGET PASS" $$log || status=1; \
	  done; \
	done; \
	if [ $$status = 0 ]; then echo "SRAM BUDGET PASS"; else echo "SRAM BUDGET FAIL"; fi; \
	exit $$status

# The final abstract compared with release 1.4's, beside the final database
pdm150-dropin:
	$(MAKE) --no-print-directory check-dropin ODB=$(GRADE_FINAL_ODB)

# Every stage of the grade, sign-off and the project's checks on the final
# database. Each check runs even when an earlier one fails.
pdm150-signoff: pdm150-eco pdm150-source
	@status=0; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(GRADE_FLOW) check-floorplan ODB=$(GRADE_FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory pdm150-check-clocks || status=1; \
	$(GRADE_FLOW) check-gds GDS=$(GRADE_FINAL_GDS) || status=1; \
	$(GRADE_FLOW) check-spare-reach ODB=$(GRADE_FINAL_ODB) || status=1; \
	$(GRADE_FLOW) check-spares || status=1; \
	$(MAKE) --no-print-directory pdm150-scan-shift || status=1; \
	$(MAKE) --no-print-directory pdm150-xcheck || status=1; \
	$(MAKE) --no-print-directory pdm150-timing-rev || status=1; \
	$(MAKE) --no-print-directory pdm150-sram-budget || status=1; \
	$(MAKE) --no-print-directory pdm150-dropin || status=1; \
	$(MAKE) --no-print-directory pdm150-sram-power || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

GRADE_VIEW_VARS = VIEW_DIR=$(GRADE_HOME)/views PDM_FINAL_ODB=$(GRADE_FINAL_ODB) PDM_FINAL_GDS=$(GRADE_FINAL_GDS) \
                  PDM_CONSTRAINTS=$(GRADE_CONSTRAINTS)

pdm150-views:
	$(MAKE) --no-print-directory -f flow/views.mk views $(GRADE_VIEW_VARS)
	$(MAKE) --no-print-directory check-dropin-lef LEF=$(GRADE_HOME)/views/pdm.lef

pdm150-views-check:
	$(MAKE) --no-print-directory -f flow/views.mk views-check $(GRADE_VIEW_VARS)

pdm150-picture:
	$(or $(PYTHON_EXE),python3) scripts/layout_png.py $(GRADE_FINAL_GDS) $(or $(GRADE_PICTURE),runs/routed150.png) \
	  $(or $(GRADE_PICTURE_WIDTH),600) $(GRADE_RESULTS)/spares.txt

# -----------------------------------------------------------------------------
# Formal proofs
# -----------------------------------------------------------------------------

# The proofs of formal/ on the grade's RTL: each of its own files in its
# design file replaces the file of that name in a copy of the proof, and the register proof reads
# the grade's ID value at 0x6. Planted faults are release 1.3's and stay with
# make formal-faults.
GRADE_FORMAL = $(GRADE_HOME)/formal
GRADE_ID     = 32'h000A2100

.PHONY: pdm150-formal

pdm150-formal:
	@mkdir -p $(GRADE_FORMAL); \
	failed=0; \
	for proof in $(FORMAL_PROOFS); do \
	  copy=$(GRADE_FORMAL)/$$proof.sby; \
	  cp formal/$$proof.sby $$copy; \
	  for file in $(filter pdm150/%,$(GRADE_RTL)); do \
	    name=$$(basename $$file); \
	    sed -i -e "s#^rtl/$$name\$$#$$file#" -e "s#^~fault: rtl/$$name\$$#~fault: $$file#" $$copy; \
	  done; \
	  if [ $$proof = regs ]; then \
	    sed -i "s#--top regs_harness#--top regs_harness -G ID_VALUE=$(GRADE_ID)#" $$copy; \
	    grep -q "ID_VALUE=$(GRADE_ID)" $$copy || { echo "pdm150-formal: the ID value was not set in $$copy"; failed=1; }; \
	  fi; \
	  for task in prove reach; do \
	    log=$(GRADE_FORMAL)/$${proof}_$$task.log; \
	    TMPDIR=/tmp sby -f -d $(GRADE_FORMAL)/$${proof}_$$task $$copy $$task > $$log 2>&1; \
	    rc=$$?; \
	    status=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $$log); \
	    printf "%-10s %-6s %s\n" $$proof $$task "$${status:-ERROR}"; \
	    if [ $$rc -ne 0 ]; then grep -E "failed|Unreached|ERROR" $$log | head -5; failed=1; fi; \
	  done; \
	done; \
	exit $$failed

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------

.PHONY: pdm150-lint

pdm150-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL --top-module pdm scripts/lint.vlt \
	  $(addprefix -v ,$(BENCH_MODELS)) $(GRADE_RTL)
