# =============================================================================
# flow.mk
# Implementation targets from synthesis to detailed placement
# =============================================================================
# make -f flow/flow.mk synth | floorplan | gpl | place | check-floorplan
# Run from the project root. WORK_HOME selects the build folder.

export FLOW_HOME ?= /opt/orfs/flow
WORK_HOME     ?= build/pdm
NUM_CORES     ?= 8
DESIGN_CONFIG ?= flow/config.mk

export TMPDIR ?= /tmp

PDM_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/pdm/base
PDM_REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/pdm/base
PDM_LOGS    := $(WORK_HOME)/logs/ihp-sg13g2/pdm/base
PDM_OUTLINE := $(WORK_HOME)/outline.mk
PDM_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
       OUTLINE_FILE=$(PDM_OUTLINE)

# -----------------------------------------------------------------------------
# Stage inputs that ORFS does not track
# -----------------------------------------------------------------------------

# A stage result older than one of its own scripts or constraints is removed,
# so ORFS reruns the flow from that stage.
PDM_STAGE_INPUTS = \
  1_2_yosys.v:flow/constraints/pdm_flow.sdc \
  1_2_yosys.v:flow/constraints/pdm_common.sdc \
  1_2_yosys.v:flow/constraints/pdm_crossings.sdc \
  1_2_yosys.v:flow/constraints/pdm_streams.sdc \
  2_1_floorplan.odb:$(PDM_OUTLINE) \
  2_1_floorplan.odb:flow/scripts/floorplan.tcl \
  2_1_floorplan.odb:flow/scripts/tracks.tcl \
  2_1_floorplan.odb:flow/scripts/fastroute.tcl \
  2_2_floorplan_macro.odb:flow/scripts/scan.tcl \
  3_2_place_iop.odb:flow/scripts/pins.tcl \
  3_3_place_gp.odb:flow/scripts/stitch.tcl \
  3_3_place_gp.odb:flow/scripts/place.tcl \
  3_4_place_resized.odb:flow/scripts/place.tcl \
  3_5_place_dp.odb:flow/scripts/place_repair.tcl

define pdm_refresh
	@for entry in $(PDM_STAGE_INPUTS); do \
	  result=$(PDM_RESULTS)/$${entry%%:*}; source=$${entry#*:}; \
	  if [ -f "$$result" ] && [ -f "$$source" ] && [ "$$source" -nt "$$result" ]; then \
	    echo "flow.mk: $$source changed, rerunning from $${entry%%:*}"; rm -f "$$result"; \
	  fi; \
	done
endef

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

.PHONY: synth floorplan gpl place check-gpl check-floorplan

synth:
	$(pdm_refresh)
	$(ORFS) synth
	tclsh flow/scripts/outline.tcl $(PDM_REPORTS)/synth_stat.txt $(PDM_OUTLINE).new \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(PDM_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	  $(PDM_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
	@if cmp -s $(PDM_OUTLINE).new $(PDM_OUTLINE); then rm $(PDM_OUTLINE).new; \
	 else mv $(PDM_OUTLINE).new $(PDM_OUTLINE); fi

floorplan: synth
	$(pdm_refresh)
	$(ORFS) floorplan

gpl: floorplan
	$(pdm_refresh)
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory -f flow/flow.mk check-gpl

place: gpl
	$(pdm_refresh)
	$(ORFS) place

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Every mode's constraints against the placed netlist, then the macros and the
# supply connections. A name that matches nothing shows up as a warning of the
# timer, so the session logs are searched for them.
CHECK_ODB ?= $(PDM_RESULTS)/3_3_place_gp.odb

check-gpl:
	@mkdir -p $(PDM_LOGS)
	@status=0; \
	for mode in flow func shift; do \
	  log=$(PDM_LOGS)/check_gpl_$$mode.log; \
	  CHECK_ODB=$(CHECK_ODB) CHECK_MODE=$$mode CHECK_SDC=flow/constraints/pdm_$$mode.sdc \
	    openroad -no_splash -exit -threads $(NUM_CORES) -log $$log flow/scripts/check_gpl.tcl > /dev/null 2>&1 \
	    || { echo "check-gpl: $$mode failed, see $$log"; grep -E "^(FAIL|\[ERROR)" $$log; status=1; }; \
	  if grep -E "\[WARNING STA-[0-9]+\].*not found" $$log; then \
	    echo "check-gpl: $$mode constraints name objects that do not exist"; status=1; fi; \
	  grep -E "^(PASS|FAIL)" $$log || true; \
	done; \
	exit $$status

check-floorplan:
	CHECK_ODB=$(or $(ODB),$(PDM_RESULTS)/3_place.odb) OUTLINE_FILE=$(PDM_OUTLINE) \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl
