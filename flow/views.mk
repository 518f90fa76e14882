# =============================================================================
# views.mk
# Hand-off views of the final block and their check
# =============================================================================

VIEW_DIR         ?= build/views
VIEW_LOGS         = $(VIEW_DIR)/logs
VIEW_THREADS     ?= 3
VIEW_JOBS        ?= 6
PDM_FINAL_ODB    ?= build/pdm/results/ihp-sg13g2/pdm/eco/6_final.odb
PDM_FINAL_GDS    ?= build/pdm/results/ihp-sg13g2/pdm/eco/6_final.gds
PDM_CONSTRAINTS  ?= flow/constraints
KEEPOUT_FRACTION ?= $(shell awk '$$1 == "export" && $$2 == "KEEPOUT_FRACTION" { print $$4 }' flow/config.mk)

# -----------------------------------------------------------------------------
# Standard-cell Liberty revisions
# -----------------------------------------------------------------------------

# Revisions 0.1.3 (the platform's copy) and 0.1.4 (the kit's libs.ref) carry
# the same library and cell names, so a chip cannot time the block's netlist
# with one revision while its own logic uses the other. A Liberty model of the
# block is therefore written for each revision and corner, and a chip that
# mixes revisions times the block through the model of its own revision. The
# constraints name reference pins only, so they are written once, with 0.1.4.
VIEW_SETS              = rev013 rev014
VIEW_REVISION_rev013   = 0.1.3
VIEW_REVISION_rev014   = 0.1.4
VIEW_CELL_LIBS_rev013 ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEW_CELL_LIBS_rev014 ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
VIEW_SDC_SET           = rev014
VIEW_CORNERS           = slow typ fast

VIEW_MODELS = $(foreach set,$(VIEW_SETS),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/pdm_$(set)_$(corner).lib))

VIEW_ENV = VIEW_DIR=$(VIEW_DIR) VIEW_LOGS=$(VIEW_LOGS) VIEW_ODB=$(PDM_FINAL_ODB) \
           KEEPOUT_FRACTION=$(KEEPOUT_FRACTION) VIEW_SETS="$(VIEW_SETS)"

VIEW_OPENROAD = openroad -no_splash -exit -threads $(VIEW_THREADS)

# Every session of the model writing and of the check runs on one thread, and
# VIEW_JOBS of them at once.
VIEW_OPENROAD_1 = openroad -no_splash -exit -threads 1
VIEW_STA_1      = sta -no_splash -exit -threads 1

# A check session that runs past this many seconds fails.
VIEW_CHECK_TIMEOUT ?= 600

# A model arc may differ from the same figure of the flat views by this much
# (ns). On release 1.1's views, setup, hold and insertion agree within 0.01 ps,
# but clock-to-output on the outputs with the longest wires (scan_out[0],
# 0.24 pF) comes out up to 3.9 ps early in the model. A model written with the
# other revision differs by 58 to 101 ps on its worst arc, and by more than
# 5.4 ps on every arc, so one arc over this bound fails such a set.
VIEW_MODEL_TOLERANCE ?= 0.010

view_set     = $(word 1,$(subst _, ,$(1)))
view_mode    = $(word 2,$(subst _, ,$(1)))
view_corner  = $(lastword $(subst _, ,$(1)))
view_session = VIEW_SET=$(call view_set,$(1)) VIEW_REVISION=$(VIEW_REVISION_$(call view_set,$(1))) \
               VIEW_CELL_LIBS=$(VIEW_CELL_LIBS_$(call view_set,$(1))) VIEW_CORNER=$(call view_corner,$(1))

.PHONY: views views-check view-force

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# GDS as sign-off read it. Netlist, LEF and SPEF come from one session, the
# SDC of each mode from one with every corner, and each Liberty model from a
# session with only its own revision and corner.
views:
	@test -f $(PDM_FINAL_ODB) || { echo "views: no final database $(PDM_FINAL_ODB)"; exit 1; }
	@test -f $(PDM_FINAL_GDS) || { echo "views: no final GDS $(PDM_FINAL_GDS)"; exit 1; }
	@test -n "$(KEEPOUT_FRACTION)" || { echo "views: no KEEPOUT_FRACTION in flow/config.mk"; exit 1; }
	mkdir -p $(VIEW_LOGS)
	rm -f $(VIEW_DIR)/pdm_*.lib
	cp $(PDM_FINAL_GDS) $(VIEW_DIR)/pdm.gds
	$(VIEW_ENV) $(VIEW_OPENROAD) -log $(VIEW_LOGS)/layout.log flow/scripts/views.tcl > /dev/null \
	  || { echo "views: layout views failed, see $(VIEW_LOGS)/layout.log"; exit 1; }
	for mode in func shift; do \
	  $(VIEW_ENV) VIEW_MODE=$$mode VIEW_CELL_LIBS=$(VIEW_CELL_LIBS_$(VIEW_SDC_SET)) PDM_CONSTRAINTS=$(PDM_CONSTRAINTS) \
	    $(VIEW_OPENROAD) -log $(VIEW_LOGS)/sdc_$$mode.log flow/scripts/views_sdc.tcl > /dev/null \
	    || { echo "views: $$mode constraints failed, see $(VIEW_LOGS)/sdc_$$mode.log"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) $(VIEW_MODELS)
	ls -l $(VIEW_DIR)

$(VIEW_DIR)/pdm_rev%.lib: view-force
	$(VIEW_ENV) $(call view_session,rev$*) $(VIEW_OPENROAD_1) -log $(VIEW_LOGS)/liberty_rev$*.log \
	  flow/scripts/views_liberty.tcl > /dev/null \
	  || { echo "views: Liberty pdm_rev$* failed, see $(VIEW_LOGS)/liberty_rev$*.log"; exit 1; }

view-force:

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# The LEF and every Liberty model in OpenROAD. Then, for each revision set,
# netlist, SPEF and SDC of each mode at the slow and fast corners, and each
# model against the flat views at its corner, in OpenSTA. Every session runs
# even after a failure, and the target fails if any did.
VIEW_CHECK_TIMING = $(foreach set,$(VIEW_SETS),$(foreach view,func_slow func_fast shift_slow shift_fast,$(VIEW_LOGS)/check_$(set)_$(view).log))
VIEW_CHECK_MODEL  = $(foreach set,$(VIEW_SETS),$(foreach corner,$(VIEW_CORNERS),$(VIEW_LOGS)/check_model_$(set)_$(corner).log))
VIEW_CHECK_LOGS   = $(VIEW_LOGS)/check_lef.log $(VIEW_CHECK_TIMING) $(VIEW_CHECK_MODEL)

# Each session ends its log with its exit status, which a crash or a time-out
# makes nonzero.
$(VIEW_LOGS)/check_lef.log: view-force
	$(VIEW_ENV) timeout $(VIEW_CHECK_TIMEOUT) $(VIEW_OPENROAD_1) flow/scripts/views_check_lef.tcl > $@ 2>&1; \
	  echo "Session exit status $$?" >> $@

$(VIEW_LOGS)/check_model_%.log: view-force
	$(VIEW_ENV) $(call view_session,$*) VIEW_MODEL_TOLERANCE=$(VIEW_MODEL_TOLERANCE) \
	  timeout $(VIEW_CHECK_TIMEOUT) $(VIEW_STA_1) flow/scripts/views_check_model.tcl > $@ 2>&1; \
	  echo "Session exit status $$?" >> $@

$(VIEW_LOGS)/check_rev%.log: view-force
	$(VIEW_ENV) $(call view_session,rev$*) VIEW_MODE=$(call view_mode,rev$*) \
	  timeout $(VIEW_CHECK_TIMEOUT) $(VIEW_STA_1) flow/scripts/views_check_timing.tcl > $@ 2>&1; \
	  echo "Session exit status $$?" >> $@

views-check:
	@mkdir -p $(VIEW_LOGS)
	@rm -f $(VIEW_CHECK_LOGS)
	@$(MAKE) --no-print-directory -s -j $(VIEW_JOBS) $(VIEW_CHECK_LOGS)
	@status=0; \
	for log in $(VIEW_CHECK_LOGS); do \
	  session=$$(basename $$log .log); \
	  if [ ! -f $$log ]; then echo "views-check: $$session wrote no log"; status=1; continue; fi; \
	  grep -E "^(FAIL|Error|Outline|Keep-out|Supply|LEF|Liberty|Parasitics|Earliest|VIEWS)" $$log; \
	  grep -q "^Session exit status 0$$" $$log \
	    || { echo "views-check: $$session ended with $$(tail -n 1 $$log), see $$log"; status=1; }; \
	  grep -q "^VIEWS .*PASS" $$log \
	    || { echo "views-check: $$session gave no pass, see $$log"; status=1; }; \
	done; \
	echo ""; \
	echo "Port paths: worst slack of the views (ns)"; \
	printf "%-6s %-5s %-6s %9s %9s %9s %9s\n" set mode corner "in setup" "in hold" "out setup" "out hold"; \
	for log in $(VIEW_CHECK_TIMING); do \
	  sed -n 's/^row //p' $$log 2>/dev/null | grep . || { echo "$$(basename $$log .log): no figures"; status=1; }; \
	done; \
	echo ""; \
	echo "Liberty models: worst arcs, and their largest difference from the flat views (ns)"; \
	printf "%-6s %-6s %5s %8s %8s %9s %9s %9s  %s\n" set corner arcs setup hold "clk-q max" "clk-q min" \
	  "largest" "at"; \
	for log in $(VIEW_CHECK_MODEL); do \
	  sed -n 's/^model //p' $$log 2>/dev/null | grep . || { echo "$$(basename $$log .log): no figures"; status=1; }; \
	done; \
	echo ""; \
	echo "Insertion stated by the models: min and max clock tree path, rise (ns)"; \
	printf "%-6s %-6s %-8s %9s %9s\n" set corner clock min max; \
	for log in $(VIEW_CHECK_MODEL); do \
	  sed -n 's/^insertion //p' $$log 2>/dev/null | grep . || { echo "$$(basename $$log .log): no insertion"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "views-check: FAIL"; else echo "views-check: PASS"; fi; \
	exit $$status
