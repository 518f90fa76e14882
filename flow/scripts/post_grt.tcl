# =============================================================================
# post_grt.tcl
# Slack at global route for the detailed-routing gate
# =============================================================================

# The flow constraints bound the scan ports by set_max_delay without -to, so
# the input pin of every antenna diode on a scan net becomes an endpoint of its
# own, with a slack that no register sees. The gate before detailed routing
# reads the worst slack of the other endpoints, written here.
proc worst_slack {delay corner} {
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 200] {
    set cell [get_cells -quiet -of_objects [$path pin]]
    if {[llength $cell] > 0 && [get_property $cell ref_name] eq "sg13g2_antennanp"} continue
    return [sta::time_sta_ui [$path slack]]
  }
  return ""
}

set report [open $::env(REPORTS_DIR)/5_1_grt_slack.txt w]
foreach corner {slow fast} {
  foreach {delay check} {max setup min hold} {
    set slack [worst_slack $delay $corner]
    puts $report "$check $corner $slack"
    puts "Global route $check slack, $corner corner, diodes aside: $slack ns"
  }
}
close $report

# Spares
source [file join [file dirname [file normalize [info script]]] spares_check.tcl]
