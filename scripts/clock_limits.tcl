# =============================================================================
# clock_limits.tcl
# Clock periods of the constraints against the locked limits
# =============================================================================

# PDM_LIMITS names the limits file, relative to the project root, and
# defaults to the 135 MHz grade's.
proc limits_file {} {
  if {[info exists ::env(PDM_LIMITS)] && $::env(PDM_LIMITS) ne ""} {
    return $::env(PDM_LIMITS)
  }
  return signoff/pdm.limits.toml
}

# Every clock that a mode's SDC file created must have the period that the
# limits file gives it in that mode, to 1 ps. A limits entry names
# a clock or a pattern, and the first that matches holds, as in the file.
# Needs ::project, the project root. Returns one message for each miss.
proc clock_period_misses {mode sdc_file} {
  set file [limits_file]
  set path [file join $::project $file]
  if {![file exists $path]} {
    return [list "limits file $file does not exist"]
  }

  set reader {
import fnmatch, sys, tomllib
with open(sys.argv[1], "rb") as handle:
    entries = tomllib.load(handle).get("timing", {}).get("clock", [])
for name in sys.argv[3:]:
    periods = [entry.get("period_ns") for entry in entries
               if fnmatch.fnmatchcase(name, entry.get("name", "")) and sys.argv[2] in entry.get("modes", [sys.argv[2]])]
    print(name, periods[0] if periods and periods[0] is not None else "-")
}
  set clocks {}
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      dict set clocks [get_property $clock name] [get_property $clock period]
    }
  }
  if {[dict size $clocks] == 0} {
    return [list "$sdc_file creates no clock"]
  }
  if {[catch {exec python3 -c $reader $path $mode {*}[dict keys $clocks]} output]} {
    return [list "limits file $file cannot be read: $output"]
  }

  set limits [dict create]
  foreach line [split $output \n] {
    dict set limits [lindex $line 0] [lindex $line 1]
  }
  set misses {}
  dict for {name period} $clocks {
    set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : "-"}]
    if {![string is double -strict $limit]} {
      lappend misses "$file gives no period for clock $name in mode $mode"
    } elseif {abs($period - $limit) > 0.0005} {
      lappend misses "clock $name has a period of [format %.3f $period] ns in $sdc_file, $file gives $limit ns in mode $mode"
    }
  }
  return $misses
}
