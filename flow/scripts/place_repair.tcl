# =============================================================================
# place_repair.tcl
# Setup repair at both corners on the legal placement
# =============================================================================

# The stock placement stage repairs only slew and capacitance. Setup is
# repaired once the placement is legal, so the new buffers and sizes move few
# cells when they are legalized in turn.
global_connect

# The stock detailed placement step sets the platform's wire figures for every
# corner, so the corner-scaled ones are set again.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# A level that routes only with a placed margin names it in PLACE_SETUP_MARGIN
# (ns). Without it, repair stops at zero slack, since the flow's setup margin
# does not reach this stage.
if {[info exists ::env(PLACE_SETUP_MARGIN)]} {
  repair_timing_helper -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
} else {
  repair_timing_helper -setup
}

detailed_placement
optimize_mirroring
utl::info FLW 941 "Placement violations after repair: [check_placement -verbose]."
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Spares
source [file join [file dirname [file normalize [info script]]] spares_check.tcl]
