# =============================================================================
# post_cts.tcl
# Port budgets on the built tree, then timing repair
# =============================================================================

# The port delays follow the mean register arrival only once the tree exists,
# so the constraints are read again here.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
global_connect

# Balancing moves the mean arrivals, so the port delays are read once more.
source $::env(CLOCK_BALANCE_TCL)
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup first, then hold. The SRAM address and data inputs need about 1 ns of
# hold at the slow corner, which the repair meets with delay cells in the
# channels in front of the pins.
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
global_connect

# Slack at both corners
estimate_parasitics -placement
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
    puts [format "Worst %s slack, %s corner: %.3f ns" $delay $corner [sta::time_sta_ui [$path slack]]]
  }
}
report_tns

# Spares
source [file join [file dirname [file normalize [info script]]] spares_check.tcl]
