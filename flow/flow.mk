# =============================================================================
# flow.mk
# Implementation targets from synthesis to GDS and sign-off
# =============================================================================
# make -f flow/flow.mk synth | floorplan | gpl | place | cts | grt | route |
#   final | eco | signoff | check-floorplan | check-clocks | check-gds
# Run from the project root. WORK_HOME selects the build folder.

export FLOW_HOME ?= /opt/orfs/flow
WORK_HOME     ?= build/pdm
NUM_CORES     ?= 8
DESIGN_CONFIG ?= flow/config.mk

export TMPDIR ?= /tmp

PDM_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/pdm/base
PDM_REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/pdm/base
PDM_LOGS    := $(WORK_HOME)/logs/ihp-sg13g2/pdm/base
PDM_OBJECTS := $(WORK_HOME)/objects/ihp-sg13g2/pdm/base
PDM_OUTLINE := flow/outline.mk
PDM_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

ECO_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/pdm/eco
ECO_LOGS    := $(WORK_HOME)/logs/ihp-sg13g2/pdm/eco
ECO_OBJECTS := $(WORK_HOME)/objects/ihp-sg13g2/pdm/eco

# The hand-off views and sign-off read the ECO stage's database and GDS.
PDM_FINAL_ODB = $(ECO_RESULTS)/6_final.odb
PDM_FINAL_GDS = $(ECO_RESULTS)/6_final.gds

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
       OUTLINE_FILE=$(PDM_OUTLINE)

# -----------------------------------------------------------------------------
# Stage stamps
# -----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, never because of
# file dates: a restored build folder meets a checkout with fresh dates. Each
# stage keeps a sha256 stamp of its inputs and of every earlier stage's stamp
# beside its results. A stamp that differs removes the stage's results and all
# later ones. A stamp that matches touches the results in stage order, so that
# ORFS's date rules find nothing to rebuild.

PDM_STAGES = synth floorplan place cts grt route final eco

# PDM_DESIGN names the design file and PDM_CONSTRAINTS the constraint set, a
# folder with one SDC file for each mode; the 150 MHz grade sets its own.
PDM_DESIGN      ?= design.json
PDM_CONSTRAINTS ?= flow/constraints
PDM_RTL = $(PDM_DESIGN) $(shell python3 -c "import json; print(' '.join(json.load(open('$(PDM_DESIGN)'))['files']))")

PDM_INPUTS_synth     ?= $(PDM_RTL) $(wildcard $(PDM_CONSTRAINTS)/*.sdc) /opt/signoff/sdc.tcl flow/scripts/outline.tcl
PDM_INPUTS_floorplan ?= $(PDM_OUTLINE) $(addprefix flow/scripts/,tracks.tcl fastroute.tcl floorplan.tcl scan.tcl \
                        macro_place.tcl tapcell.tcl pdn.tcl)
PDM_INPUTS_place     ?= $(addprefix flow/scripts/,layer_rc.tcl pins.tcl spares.tcl spares_record.tcl spares_check.tcl \
                        stitch.tcl place.tcl place_repair.tcl)
PDM_INPUTS_cts       ?= $(addprefix flow/scripts/,clock_roots.tcl clock_groups.tcl clock_tree.tcl clock_balance.tcl post_cts.tcl)
PDM_INPUTS_grt       ?= $(addprefix flow/scripts/,global_route.tcl post_grt.tcl)
PDM_INPUTS_route     ?=
PDM_INPUTS_final     ?=
PDM_INPUTS_eco       ?= $(addprefix flow/scripts/,eco.tcl eco_common.tcl eco_routed.tcl eco_clock.tcl)

# Results of each stage, in the order ORFS makes them.
PDM_OUTPUTS_synth     = $(PDM_RESULTS)/clock_period.txt $(PDM_RESULTS)/1_1_* $(PDM_RESULTS)/1_2_* $(PDM_RESULTS)/1_synth.*
PDM_OUTPUTS_floorplan = $(PDM_RESULTS)/2_1_* $(PDM_RESULTS)/2_2_* $(PDM_RESULTS)/2_3_* $(PDM_RESULTS)/2_4_* \
                        $(PDM_RESULTS)/2_floorplan.*
PDM_OUTPUTS_place     = $(PDM_RESULTS)/3_1_* $(PDM_RESULTS)/3_2_* $(PDM_RESULTS)/3_3_* $(PDM_RESULTS)/3_4_* \
                        $(PDM_RESULTS)/3_5_* $(PDM_RESULTS)/3_place.* $(PDM_RESULTS)/spares.txt
PDM_OUTPUTS_cts       = $(PDM_RESULTS)/4_1_* $(PDM_RESULTS)/4_cts.*
PDM_OUTPUTS_grt       = $(PDM_RESULTS)/5_1_* $(PDM_RESULTS)/route.guide
PDM_OUTPUTS_route     = $(PDM_RESULTS)/5_2_* $(PDM_RESULTS)/5_3_* $(PDM_RESULTS)/5_route.*
PDM_OUTPUTS_final     = $(PDM_RESULTS)/6_1_fill.* $(PDM_LOGS)/6_report.log $(PDM_RESULTS)/6_final.odb \
                        $(PDM_RESULTS)/6_final.def $(PDM_RESULTS)/6_final.v $(PDM_RESULTS)/6_final.sdc \
                        $(PDM_RESULTS)/6_final.spef $(PDM_OBJECTS)/klayout* $(PDM_RESULTS)/6_1_merged.gds \
                        $(PDM_RESULTS)/6_final.gds
PDM_OUTPUTS_eco       = $(ECO_RESULTS)/6_1_fill.* $(ECO_LOGS)/6_report.log $(ECO_RESULTS)/6_final.odb \
                        $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.sdc \
                        $(ECO_RESULTS)/6_final.spef $(ECO_OBJECTS)/klayout* $(ECO_RESULTS)/6_1_merged.gds \
                        $(ECO_RESULTS)/6_final.gds

# config.mk is read section by section: a change under its "Clock tree" title
# reruns from the clock tree, one under "Placement" from placement. Lines
# under any other title count for synthesis, and comments count for none.
PDM_SECTIONS = floorplan:Floorplan place:Placement cts:Clock_tree grt:Routing final:Final eco:ECO

# $(1): stage. Prints the stamp of the stage, chained through the earlier ones.
define pdm_stamp
stamp=""; \
for stage in $(PDM_STAGES); do \
  case $$stage in \
    synth)     files="$(PDM_INPUTS_synth)" ;; \
    floorplan) files="$(PDM_INPUTS_floorplan)" ;; \
    place)     files="$(PDM_INPUTS_place)" ;; \
    cts)       files="$(PDM_INPUTS_cts)" ;; \
    grt)       files="$(PDM_INPUTS_grt)" ;; \
    route)     files="$(PDM_INPUTS_route)" ;; \
    final)     files="$(PDM_INPUTS_final)" ;; \
    eco)       files="$(PDM_INPUTS_eco)" ;; \
  esac; \
  settings=$$(awk -v stage=$$stage -v map="$(PDM_SECTIONS)" ' \
    BEGIN { n = split(map, pairs, " "); for (i = 1; i <= n; i++) { split(pairs[i], kv, ":"); gsub("_", " ", kv[2]); owner[kv[2]] = kv[1] } \
            current = "synth" } \
    /^# -+$$/ { if (title != "") { current = (title in owner) ? owner[title] : "synth"; title = "" } else opened = 1; next } \
    opened && /^# / { title = substr($$0, 3); opened = 0; next } \
    { opened = 0; if (current == stage && $$0 !~ /^[ \t]*(#|$$)/) print }' $(DESIGN_CONFIG) | sha256sum); \
  for file in $$files; do \
    test -f $$file || { echo "flow.mk: stage input $$file is missing" >&2; exit 1; }; \
  done; \
  stamp=$$( { echo "$$stamp"; echo "$$settings"; [ -z "$$files" ] || sha256sum $$files; } | sha256sum | cut -c1-64); \
  [ $$stage = $(1) ] && break; \
done; \
echo $$stamp
endef

# $(1): stage. Removes stale results, or touches the current ones in order.
define pdm_refresh
	@mkdir -p $(PDM_RESULTS)
	@stamp=$$($(call pdm_stamp,$(1))) || exit 1; \
	 file=$(PDM_RESULTS)/$(1).sha256; \
	 if [ -f $$file ] && [ "$$(cat $$file)" = "$$stamp" ]; then \
	   for result in $(PDM_OUTPUTS_$(1)); do [ -e "$$result" ] && touch "$$result"; done; true; \
	 else \
	   echo "flow.mk: inputs of stage $(1) changed, rerunning from $(1)"; \
	   later=0; \
	   for stage in $(PDM_STAGES); do \
	     [ $$stage = $(1) ] && later=1; \
	     [ $$later = 1 ] || continue; \
	     rm -f $(PDM_RESULTS)/$$stage.sha256; \
	     case $$stage in \
	       synth)     rm -f $(PDM_OUTPUTS_synth) ;; \
	       floorplan) rm -f $(PDM_OUTPUTS_floorplan) ;; \
	       place)     rm -f $(PDM_OUTPUTS_place) ;; \
	       cts)       rm -f $(PDM_OUTPUTS_cts) ;; \
	       grt)       rm -f $(PDM_OUTPUTS_grt) $(PDM_RESULTS)/5_1_grt-failed.odb ;; \
	       route)     rm -f $(PDM_OUTPUTS_route) ;; \
	       final)     rm -f $(PDM_OUTPUTS_final) ;; \
	       eco)       rm -f $(PDM_OUTPUTS_eco) ;; \
	     esac; \
	   done; \
	   echo $$stamp > $$file; \
	 fi
endef

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

.PHONY: picture outline synth floorplan gpl place cts grt route final eco signoff \
        check-gpl check-grt check-floorplan check-clocks check-gds check-timing-rev \
        check-spare-reach check-spares

# The outline is frozen in flow/outline.mk. Each synthesis also writes the
# outline that its own area would give, for comparison, and make outline
# copies that one over the frozen file, which is done only at RTL freeze.
OUTLINE_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(PDM_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
               $(PDM_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

synth:
	$(call pdm_refresh,synth)
	$(ORFS) synth
	tclsh flow/scripts/outline.tcl $(PDM_REPORTS)/synth_stat.txt $(WORK_HOME)/outline_synth.mk $(OUTLINE_LIBS)
	@grep utilization $(PDM_OUTLINE) | sed 's/^#/frozen outline:/'

outline: synth
	cp $(WORK_HOME)/outline_synth.mk $(PDM_OUTLINE)

floorplan: synth
	$(call pdm_refresh,floorplan)
	$(ORFS) floorplan

gpl: floorplan
	$(call pdm_refresh,place)
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory -f flow/flow.mk check-gpl

place: gpl
	$(call pdm_refresh,place)
	$(ORFS) place

cts: place
	$(call pdm_refresh,cts)
	$(ORFS) cts

# Global routing stops on overflow (GRT-0116), so no congested design reaches
# the detailed router.
grt: cts
	$(call pdm_refresh,grt)
	$(ORFS) grt
	$(MAKE) --no-print-directory -f flow/flow.mk check-grt

route: grt
	$(call pdm_refresh,route)
	$(ORFS) route

final: route
	$(call pdm_refresh,final)
	$(ORFS) finish

# The ECO stage reads the routed database of the base variant and writes
# 6_1_fill.odb of the eco variant, from which ORFS makes the final views. The
# clk_cfg delay chain is then fitted on its extraction, and a repair round on
# the extraction follows in each mode.
eco: final
	$(call pdm_refresh,eco)
	@if [ ! -f $(ECO_RESULTS)/6_1_fill.odb ]; then \
	  mkdir -p $(ECO_RESULTS) $(ECO_LOGS) && \
	  ECO_BASE=$(PDM_RESULTS) \
	    $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run; \
	  test -f $(ECO_RESULTS)/6_1_fill.odb -a -f $(ECO_RESULTS)/6_1_fill.sdc || \
	  { echo "flow.mk: the ECO stage wrote no database, see $(ECO_LOGS)/6_0_eco.log"; exit 1; }; \
	  $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_clock.tcl RUN_LOG_NAME_STEM=6_0_eco_clock run || \
	  { echo "flow.mk: the clk_cfg chain session failed, see $(ECO_LOGS)/6_0_eco_clock.log"; exit 1; }; \
	  for mode in func shift; do \
	    ECO_MODE=$$mode $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_routed.tcl \
	      RUN_LOG_NAME_STEM=6_0_eco_routed_$$mode run || \
	    echo "flow.mk: WARNING the routed repair round in mode $$mode stopped, the database before it stands, see $(ECO_LOGS)/6_0_eco_routed_$$mode.log"; \
	  done; \
	fi
	@if [ ! -f $(ECO_RESULTS)/6_final.gds ]; then \
	  $(ORFS) FLOW_VARIANT=eco do-6_report do-gds; \
	fi

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Every stage from a clean checkout through the ECO stage, then the sign-off
# command and the project's own checks on the final database. Each check runs
# even when an earlier one fails, and the target fails if any did.
# SIGNOFF_ARGS passes flags to the command, such as --record for a run whose
# figures go into runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_ODB   = $(PDM_FINAL_ODB)
SIGNOFF_GDS   = $(PDM_FINAL_GDS)

signoff: eco
	@status=0; \
	signoff run signoff/pdm.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk check-floorplan ODB=$(SIGNOFF_ODB) || status=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk check-clocks ODB=$(SIGNOFF_ODB) || status=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk check-gds GDS=$(SIGNOFF_GDS) || status=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk check-spare-reach ODB=$(SIGNOFF_ODB) || status=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk check-spares || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory -f flow/flow.mk check-timing-rev ODB=$(SIGNOFF_ODB) || status=1; \
	exit $$status

# The README's picture of the routed block, from the final GDS.
PYTHON_EXE ?= python3

picture:
	$(PYTHON_EXE) scripts/layout_png.py $(PDM_FINAL_GDS) runs/routed.png 900 $(PDM_RESULTS)/spares.txt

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
	  CHECK_ODB=$(CHECK_ODB) CHECK_MODE=$$mode CHECK_SDC=$(PDM_CONSTRAINTS)/pdm_$$mode.sdc \
	    openroad -no_splash -exit -threads $(NUM_CORES) -log $$log flow/scripts/check_gpl.tcl > /dev/null 2>&1 \
	    || { echo "check-gpl: $$mode failed, see $$log"; grep -E "^(FAIL|\[ERROR)" $$log; status=1; }; \
	  if grep -E "\[WARNING STA-[0-9]+\].*not found" $$log; then \
	    echo "check-gpl: $$mode constraints name objects that do not exist"; status=1; fi; \
	  grep -E "^(PASS|FAIL)" $$log || true; \
	done; \
	exit $$status

# Detailed routing costs most of the run, so it starts only when global
# routing left setup within GRT_SETUP_FLOOR of closing and hold met at both
# corners. post_grt.tcl writes the slacks, antenna diode pins aside.
GRT_SETUP_FLOOR ?= -0.15

check-grt:
	@test -f $(PDM_REPORTS)/5_1_grt_slack.txt || { echo "check-grt: no slack report from global routing"; exit 1; }
	@awk -v floor=$(GRT_SETUP_FLOOR) ' \
	  { print "check-grt: " $$1 " slack at the " $$2 " corner " $$3 " ns"; \
	    if ($$3 == "" || ($$1 == "setup" && $$3 < floor) || ($$1 == "hold" && $$3 < 0)) bad = 1; count++ } \
	  END { if (bad || count != 4) { print "check-grt: timing at global route is not close enough to start detailed routing"; exit 1 } }' \
	  $(PDM_REPORTS)/5_1_grt_slack.txt

check-floorplan:
	CHECK_ODB=$(or $(ODB),$(PDM_RESULTS)/3_place.odb) OUTLINE_FILE=$(PDM_OUTLINE) \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

check-clocks:
	CHECK_ODB=$(or $(ODB),$(SIGNOFF_ODB)) NUM_CORES=$(NUM_CORES) \
	  PDM_CONSTRAINTS=$(PDM_CONSTRAINTS) PDM_LIMITS=$(PDM_LIMITS) \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/check_clocks.tcl

check-gds:
	$(or $(PYTHON_EXE),python3) scripts/check_gds.py $(or $(GDS),$(SIGNOFF_GDS)) $(basename $(or $(GDS),$(SIGNOFF_GDS))).def

# Every logic cell within reach of a complete spare group, and every spare of
# the record in the final netlist and GDS with its inputs tied.
check-spare-reach:
	CHECK_ODB=$(or $(ODB),$(SIGNOFF_ODB)) openroad -no_splash -exit -threads $(NUM_CORES) scripts/spare_reach.tcl

check-spares:
	$(or $(PYTHON_EXE),python3) scripts/check_spares.py --record $(PDM_RESULTS)/spares.txt \
	  --netlist $(ECO_RESULTS)/6_final.v --gds $(or $(GDS),$(SIGNOFF_GDS))

# Sign-off times the cells with the platform's Liberty, revision 0.1.3. This
# check times both modes at three corners with the kit's revision 0.1.4 on
# sign-off's extraction of the final database, so it runs after sign-off.
REV_LIBS     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
REV_REVISION ?= 0.1.4
REV_SPEF_DIR ?= build/signoff/pdm/parasitics
PDM_LIMITS   ?= signoff/pdm.limits.toml

check-timing-rev:
	REV_LIBS=$(REV_LIBS) REV_REVISION=$(REV_REVISION) REV_SPEF_DIR=$(REV_SPEF_DIR) \
	  PDM_CONSTRAINTS=$(PDM_CONSTRAINTS) PDM_LIMITS=$(PDM_LIMITS) \
	  REV_ODB=$(or $(ODB),$(SIGNOFF_ODB)) REV_DIR=$(WORK_HOME)/timing_rev bash scripts/timing_rev.sh
