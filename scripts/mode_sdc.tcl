# =============================================================================
# mode_sdc.tcl
# A mode's constraints as sign-off reads them
# =============================================================================
# Sourced with ::project (the project root) and ::mode (func or shift) set,
# after the Liberty files, the database and the parasitics.

# sdc.tcl, which the constraints source, is read first as sign-off reads it,
# and a port held constant by the mode loses the reference pin of its input
# delay. In scan shift scan_mode and scan_en select and gate the clock ahead
# of their own reference pin, and a path search with -from then never
# returns. A constant port starts no path, so no timing changes.
source /opt/signoff/sdc.tcl
rename ::clock_arrival::set_delay ::clock_arrival::set_delay_with_reference
proc ::clock_arrival::set_delay {port edge clock clock_edge reference args} {
  if {$reference ne "NULL" && [sta::pin_sim_logic_value $port] in {0 1}} {
    set reference NULL
  }
  ::clock_arrival::set_delay_with_reference $port $edge $clock $clock_edge $reference {*}$args
}

# PDM_CONSTRAINTS names the constraint set, a folder relative to the project
# root, and defaults to the 135 MHz set.
set constraint_set flow/constraints
if {[info exists ::env(PDM_CONSTRAINTS)] && $::env(PDM_CONSTRAINTS) ne ""} {
  set constraint_set $::env(PDM_CONSTRAINTS)
}

set ::clock_tree_built 1
set here [pwd]
cd $::project
source $constraint_set/pdm_$::mode.sdc
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The clocks have no common period, and the timer says so on every search.
suppress_message STA 1010
