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
repair_timing_helper -setup

detailed_placement
optimize_mirroring
utl::info FLW 941 "Placement violations after repair: [check_placement -verbose]."
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Spares
source [file join [file dirname [file normalize [info script]]] spares_check.tcl]
