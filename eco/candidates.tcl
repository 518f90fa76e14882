# =============================================================================
# candidates.tcl
# Nets for inverter pairs from spares, by geometry and slack
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] metal_common.tcl]
read_metal_start
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set record [read_spare_record $::env(METAL_SPARES)]

# A pair adds two inv_1 delays and its detour to a path: at the slow corner
# about 0.3 ns a stage on 150 um of wire. Setup must keep this margin over
# that at both corners. Hold only gains from the pair, and must already
# hold with a margin.
set setup_margin 2.0
set hold_margin  0.1
set pair_span    [expr {100 * $dbu}]
set channel_min  [expr {50 * $dbu}]

proc um {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# -----------------------------------------------------------------------------
# Free inverters by group
# -----------------------------------------------------------------------------

set inverters [dict create]
foreach name [lsort [dict keys $record]] {
  if {[spare_kind $name] eq "inv" && [spare_state $record $name] eq "free"} {
    dict lappend inverters [spare_group $name] $name
  }
}

# -----------------------------------------------------------------------------
# Channels between SRAMs
# -----------------------------------------------------------------------------

# Two SRAMs one above the other, with at least channel_min between them.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set channels {}
foreach lower $macros {
  foreach upper $macros {
    set low [$lower getBBox]
    set high [$upper getBBox]
    if {[$high yMin] - [$low yMax] < $channel_min} continue
    if {[$low xMax] <= [$high xMin] || [$high xMax] <= [$low xMin]} continue
    set blocked 0
    foreach other $macros {
      set box [$other getBBox]
      if {[$box yMin] >= [$low yMax] && [$box yMax] <= [$high yMin] &&
          [$box xMax] > [$low xMin] && [$box xMin] < [$low xMax]} {
        set blocked 1
      }
    }
    if {$blocked} continue
    lappend channels [list "[$lower getName] to [$upper getName]" \
      [expr {max([$low xMin], [$high xMin])}] [$low yMax] [expr {min([$low xMax], [$high xMax])}] [$high yMin]]
  }
}

proc channel_of {point} {
  global channels
  lassign $point x y
  foreach channel $channels {
    lassign $channel name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $channel
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Functional nets
# -----------------------------------------------------------------------------

# One driving cell, one to four loads, no clock, scan or spare pin. Nets
# with an antenna diode are left out, because the diode protects a gate
# where it stands and would not follow the loads.
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} continue
  if {[string match spare_* [$net getName]]} continue
  set driver ""
  set loads {}
  set usable 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] ||
        [$master getName] in {sg13g2_tiehi sg13g2_tielo sg13g2_antennanp}} {
      set usable 0
      break
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {SCD SCE}} {
      set usable 0
      break
    } else {
      lappend loads $iterm
    }
  }
  if {!$usable || $driver eq "" || [llength $loads] == 0 || [llength $loads] > 4} continue
  lassign [$driver getAvgXY] found x y
  set points {}
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    lappend points [list $load_x $load_y]
    incr sum_x $load_x
    incr sum_y $load_y
  }
  set count [llength $loads]
  lappend nets [list $net [list $x $y] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $points $loads]
}

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

# The detour that a pair adds to a net: driver to first inverter, to the
# second, to the loads' centre, less the direct span.
proc detour {driver first second load} {
  return [expr {[distance $driver $first] + [distance $first $second] + [distance $second $load] - [distance $driver $load]}]
}

# Across two groups at least pair_span apart, one inverter from each, for
# nets that start near the first group or end near the second.
set reach [expr {150 * $dbu}]
set near_driver [dict create]
set near_load   [dict create]
dict for {group names} $inverters {
  set a [spare_centre [lindex $names 0]]
  dict set near_driver $group {}
  dict set near_load $group {}
  set index 0
  foreach entry $nets {
    lassign $entry net driver load
    if {[distance $driver $a] <= $reach} {
      dict lappend near_driver $group $index
    }
    if {[distance $load $a] <= $reach} {
      dict lappend near_load $group $index
    }
    incr index
  }
}
set across {}
set groups [dict keys $inverters]
foreach first_group $groups {
  foreach second_group $groups {
    if {$first_group eq $second_group} continue
    set first  [lindex [dict get $inverters $first_group] 0]
    set second [lindex [dict get $inverters $second_group] 0]
    set a [spare_centre $first]
    set b [spare_centre $second]
    if {[distance $a $b] < $pair_span} continue
    set indices [lsort -integer -unique [concat [dict get $near_driver $first_group] [dict get $near_load $second_group]]]
    foreach index $indices {
      lassign [lindex $nets $index] net driver load
      lappend across [list [detour $driver $a $b $load] $net $first $second]
    }
  }
}
set across [lrange [lsort -integer -index 0 $across] 0 199]

# Both inverters of one group in a channel, for a net that lies in it.
set inside {}
dict for {group names} $inverters {
  if {[llength $names] < 2} continue
  lassign $names first second
  set a [spare_centre $first]
  set b [spare_centre $second]
  set channel [channel_of $a]
  if {$channel eq ""} continue
  foreach entry $nets {
    lassign $entry net driver load points
    if {[channel_of $driver] ne $channel} continue
    set outside 0
    foreach point $points {
      if {[channel_of $point] ne $channel} {
        set outside 1
      }
    }
    if {$outside} continue
    lappend inside [list [detour $driver $a $b $load] $net $first $second [lindex $channel 0]]
  }
}
set inside [lrange [lsort -integer -index 0 $inside] 0 199]

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

# Constraints from the project after the extraction, as in the stage.
extract_as_signoff $::env(RESULTS_DIR)/6_0_candidates
set ::clock_tree_built 1
read_sdc flow/constraints/pdm_flow.sdc
set_propagated_clock [all_clocks]
read_signoff_parasitics $::env(RESULTS_DIR)/6_0_candidates

proc slacks {net} {
  set values {}
  foreach {delay corner} {max slow max fast min slow min fast} {
    set path [lindex [find_timing_paths -through [get_nets [$net getName]] -path_delay $delay -scenes $corner -sort_by_slack] 0]
    lappend values [expr {$path eq "" ? "" : [sta::time_sta_ui [$path slack]]}]
  }
  return $values
}

proc passes {values} {
  global setup_margin hold_margin
  lassign $values setup_slow setup_fast hold_slow hold_fast
  if {"" in $values} {
    return 0
  }
  return [expr {$setup_slow >= $setup_margin && $setup_fast >= $setup_margin &&
                $hold_slow >= $hold_margin && $hold_fast >= $hold_margin}]
}

set report [open $::env(REPORTS_DIR)/6_0_candidates.rpt w]
set change [open $::env(RESULTS_DIR)/candidates.change w]
puts $report "margins: setup $setup_margin ns, hold $hold_margin ns, both corners"
puts $report "channels: [llength $channels], groups with two free inverters: [dict size $inverters]"
set pair 0
set taken {}

proc write_pair {net first second} {
  global change pair
  incr pair
  set middle metal_${pair}_mid
  set output metal_${pair}_out
  set name [$net getName]
  puts $change "\n# pair $pair on $name"
  puts $change "spare      $first"
  puts $change "spare      $second"
  puts $change "net        $middle"
  puts $change "net        $output"
  puts $change "connect    $first/A $name"
  puts $change "connect    $first/Y $middle"
  puts $change "connect    $second/A $middle"
  puts $change "connect    $second/Y $output"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in [list $first $second]} continue
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts $change "disconnect $pin $name"
    puts $change "connect    $pin $output"
  }
}

foreach {title list} [list "across two groups" $across "inside a channel" $inside] {
  puts $report "\n$title"
  puts $report [format "%-40s %-18s %-18s %9s %9s %9s %9s %9s  %s" net first second detour_um \
    setup_slow setup_fast hold_slow hold_fast result]
  set passed 0
  foreach candidate $list {
    lassign $candidate detour net first second
    if {$first in $taken || $second in $taken} continue
    set values [slacks $net]
    set ok [passes $values]
    set shown [lmap value $values {if {$value eq ""} {string cat none} else {format %.3f $value}}]
    set result [expr {$ok ? ($passed == 0 ? "proposed" : "passes") : "fails margin"}]
    puts $report [format "%-40s %-18s %-18s %9s %9s %9s %9s %9s  %s" [$net getName] $first $second [um $detour] \
      {*}$shown $result]
    if {$ok} {
      if {$passed == 0} {
        write_pair $net $first $second
        lappend taken $first $second
      }
      incr passed
    }
    if {$passed >= 5} break
  }
  if {$passed == 0} {
    puts $report "no candidate met the margins"
  }
}
close $report
close $change
puts "Candidates in $::env(REPORTS_DIR)/6_0_candidates.rpt, proposed change in $::env(RESULTS_DIR)/candidates.change"
