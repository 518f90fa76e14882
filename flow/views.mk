# =============================================================================
# views.mk
# Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC
# =============================================================================

VIEW_DIR      ?= build/views
PDM_FINAL_ODB ?= $(PDM_RESULTS)/6_final.odb
PDM_FINAL_GDS ?= $(PDM_RESULTS)/6_final.gds

.PHONY: views

views:
	@test -f $(PDM_FINAL_ODB) || { echo "views: no final database $(PDM_FINAL_ODB)"; exit 1; }
	mkdir -p $(VIEW_DIR)
	for view in slow:func typ:func fast:func typ:shift; do \
	  corner=$${view%%:*}; mode=$${view#*:}; \
	  VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_DIR=$(VIEW_DIR) VIEW_ODB=$(PDM_FINAL_ODB) \
	  VIEW_SDC=flow/constraints/pdm_$$mode.sdc \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	    openroad -no_splash -exit -threads 4 -log $(VIEW_DIR)/views_$${corner}_$$mode.log flow/scripts/views.tcl \
	    > /dev/null || { echo "views: $$view failed, see $(VIEW_DIR)/views_$${corner}_$$mode.log"; exit 1; }; \
	done
	cp $(PDM_FINAL_GDS) $(VIEW_DIR)/pdm.gds
	ls -l $(VIEW_DIR)
