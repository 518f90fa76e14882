# =============================================================================
# layer_rc.tcl
# Wire parasitics of the estimates, scaled by corner
# =============================================================================

# Sign-off extracts with the kit's nominal rules and scales the capacitance
# by 1.12 at the slow corner and 0.88 at the fast one. The platform's figures
# are read from its own file and set again for each corner with the same
# factors, so that repair sees the wires as sign-off will.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
    if {[regexp -- {-capacitance\s+(\S+)} $arguments -> capacitance]} {
      regsub -- {-capacitance\s+\S+} $arguments "-capacitance [expr {$capacitance * $scale}]" arguments
    }
    $command -corner $corner {*}$arguments
  }
}
