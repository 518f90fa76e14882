# =============================================================================
# eco_common.tcl
# Reports and snapshots shared by the ECO sessions
# =============================================================================

proc worst_slack {corner delay} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
  if {$path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path slack]]
}

proc report_corners {label} {
  foreach corner {slow fast} {
    foreach delay {max min} {
      set slack [worst_slack $corner $delay]
      puts [format "%-9s %s %s slack: %s ns" $label $corner $delay \
        [expr {$slack eq "" ? "none" : [format %.3f $slack]}]]
    }
  }
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Cell places and each net's pins, to count what a repair touched.
proc snapshot {} {
  set places [dict create]
  set pins   [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return [list $places $pins]
}

# Extraction with sign-off's rules at nominal RC. Sign-off scales the
# capacitance by corner through the SPEF unit (1.12 at slow, 0.88 at fast),
# so each corner reads a copy with that unit.
proc extract_as_signoff {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  read_signoff_parasitics $stem
}

proc read_signoff_parasitics {stem} {
  set handle [open $stem.spef]
  set text [read $handle]
  close $handle
  foreach {corner unit} {slow 1.12 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $unit PF" scaled]} {
      utl::error FLW 964 "No capacitance unit in $stem.spef."
    }
    set handle [open ${stem}_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
