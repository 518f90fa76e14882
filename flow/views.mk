# =============================================================================
# views.mk
# Hand-off views of the final block and their check
# =============================================================================

VIEW_DIR         ?= build/views
VIEW_LOGS         = $(VIEW_DIR)/logs
VIEW_THREADS     ?= 3
PDM_FINAL_ODB    ?= build/pdm/results/ihp-sg13g2/pdm/eco/6_final.odb
PDM_FINAL_GDS    ?= build/pdm/results/ihp-sg13g2/pdm/eco/6_final.gds
KEEPOUT_FRACTION ?= $(shell awk '$$1 == "export" && $$2 == "KEEPOUT_FRACTION" { print $$4 }' flow/config.mk)

# The standard-cell Liberty is the platform's copy, which the flow and sign-off
# read. The kit's own later revision in libs.ref times the worst setup path of
# run 23 about 0.24 ns slower, so the two must not be mixed.
VIEW_ENV = VIEW_DIR=$(VIEW_DIR) VIEW_LOGS=$(VIEW_LOGS) VIEW_ODB=$(PDM_FINAL_ODB) \
           KEEPOUT_FRACTION=$(KEEPOUT_FRACTION) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2

VIEW_OPENROAD = openroad -no_splash -exit -threads $(VIEW_THREADS)

# A check session that runs past this many seconds fails.
VIEW_CHECK_TIMEOUT ?= 600

.PHONY: views views-check

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# GDS as sign-off read it. Netlist, LEF and SPEF come from one session, the
# SDC of each mode from one with every corner, and each Liberty model from a
# session with only its own corner.
views:
	@test -f $(PDM_FINAL_ODB) || { echo "views: no final database $(PDM_FINAL_ODB)"; exit 1; }
	@test -f $(PDM_FINAL_GDS) || { echo "views: no final GDS $(PDM_FINAL_GDS)"; exit 1; }
	@test -n "$(KEEPOUT_FRACTION)" || { echo "views: no KEEPOUT_FRACTION in flow/config.mk"; exit 1; }
	mkdir -p $(VIEW_LOGS)
	cp $(PDM_FINAL_GDS) $(VIEW_DIR)/pdm.gds
	$(VIEW_ENV) $(VIEW_OPENROAD) -log $(VIEW_LOGS)/layout.log flow/scripts/views.tcl > /dev/null \
	  || { echo "views: layout views failed, see $(VIEW_LOGS)/layout.log"; exit 1; }
	for mode in func shift; do \
	  $(VIEW_ENV) VIEW_MODE=$$mode $(VIEW_OPENROAD) -log $(VIEW_LOGS)/sdc_$$mode.log flow/scripts/views_sdc.tcl > /dev/null \
	    || { echo "views: $$mode constraints failed, see $(VIEW_LOGS)/sdc_$$mode.log"; exit 1; }; \
	done
	for corner in slow typ fast; do \
	  $(VIEW_ENV) VIEW_CORNER=$$corner $(VIEW_OPENROAD) -log $(VIEW_LOGS)/liberty_$$corner.log flow/scripts/views_liberty.tcl > /dev/null \
	    || { echo "views: $$corner Liberty failed, see $(VIEW_LOGS)/liberty_$$corner.log"; exit 1; }; \
	done
	ls -l $(VIEW_DIR)

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# The LEF and Liberty in OpenROAD, then netlist, SPEF and SDC of each mode at
# the slow and fast corners in OpenSTA. Every session runs even after a
# failure, and the target fails if any did.
views-check:
	@mkdir -p $(VIEW_LOGS)
	@status=0; \
	$(VIEW_ENV) timeout $(VIEW_CHECK_TIMEOUT) $(VIEW_OPENROAD) -log $(VIEW_LOGS)/check_lef.log \
	  flow/scripts/views_check_lef.tcl > /dev/null 2>&1 \
	  || { echo "views-check: the LEF check ended with status $$?, see $(VIEW_LOGS)/check_lef.log"; status=1; }; \
	grep -E "^(FAIL|Error|Outline|Keep-out|Supply|LEF|Liberty|VIEWS)" $(VIEW_LOGS)/check_lef.log \
	  || { echo "views-check: the LEF check printed nothing, see $(VIEW_LOGS)/check_lef.log"; status=1; }; \
	for view in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${view%%:*}; corner=$${view#*:}; log=$(VIEW_LOGS)/check_$${mode}_$$corner.log; \
	  $(VIEW_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	    timeout $(VIEW_CHECK_TIMEOUT) sta -no_splash -exit -threads $(VIEW_THREADS) flow/scripts/views_check_timing.tcl \
	    > $$log 2>&1 || { echo "views-check: $$mode $$corner ended with status $$?, see $$log"; status=1; }; \
	  grep -E "^(FAIL|Error|Parasitics|VIEWS)" $$log \
	    || { echo "views-check: $$mode $$corner printed nothing, see $$log"; status=1; }; \
	done; \
	echo ""; \
	echo "Port paths: worst slack of the views, beside the worst arcs of the functional Liberty model (ns)"; \
	printf "%-5s %-6s %9s %9s %9s %9s  %9s %9s %9s %9s\n" mode corner "in setup" "in hold" "out setup" "out hold" \
	  "lib setup" "lib hold" "clk-q max" "clk-q min"; \
	for view in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${view%%:*}; corner=$${view#*:}; \
	  sed -n 's/^row //p' $(VIEW_LOGS)/check_$${mode}_$$corner.log | grep . \
	    || { echo "$$mode  $$corner  no figures"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "views-check: FAIL"; else echo "views-check: PASS"; fi; \
	exit $$status
