# =============================================================================
# spare_reach.tcl
# Distance from every logic cell to a complete spare group
# =============================================================================
# openroad -no_splash -exit scripts/spare_reach.tcl, from the project root.
# CHECK_ODB names the database (default: the final one), SPARE_REACH_LIMIT the
# reach in um (default 150, the specification's). Antenna diodes are measured
# with the logic and counted on a line of their own, because each stands at a
# pin that a metal-only change may rewire.
# SPARE_CHANGE names the change file of a metal variant. Its claimed spares
# must be in use and no other, and their groups no longer count as complete.
# The reach is then reported but not checked, because a used group leaves
# cells beyond it by design.

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) :
                    "build/pdm/results/ihp-sg13g2/pdm/eco/6_final.odb"}]
set limit    [expr {[info exists ::env(SPARE_REACH_LIMIT)] ? $::env(SPARE_REACH_LIMIT) : 150}]

if {![string is double -strict $limit] || $limit <= 0} {
  puts "SPARE REACH FAIL: limit '$limit' is not a positive distance in um"
  exit 1
}
if {![file exists $odb_file]} {
  puts "SPARE REACH FAIL: $odb_file does not exist"
  exit 1
}

set change [expr {[info exists ::env(SPARE_CHANGE)] ? $::env(SPARE_CHANGE) : ""}]
set claimed {}
if {$change ne ""} {
  if {![file exists $change]} {
    puts "SPARE REACH FAIL: change file $change does not exist"
    exit 1
  }
  set handle [open $change]
  foreach {-> name} [regexp -all -inline -line {^\s*spare\s+(\S+)\s*(?:#.*)?$} [read $handle]] {
    lappend claimed $name
  }
  close $handle
  if {[llength $claimed] == 0} {
    puts "SPARE REACH FAIL: change file $change claims no spare"
    exit 1
  }
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "FAIL: $message"
  }
}

read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# -----------------------------------------------------------------------------
# Spare kinds
# -----------------------------------------------------------------------------

set kinds {
  inv_0   sg13g2_inv_1
  inv_1   sg13g2_inv_1
  buf_0   sg13g2_buf_1
  bufx_0  sg13g2_buf_4
  nand2_0 sg13g2_nand2_1
  nor2_0  sg13g2_nor2_1
  and2_0  sg13g2_and2_1
  or2_0   sg13g2_or2_1
  xor2_0  sg13g2_xor2_1
  xnor2_0 sg13g2_xnor2_1
  mux2_0  sg13g2_mux2_1
  aoi21_0 sg13g2_a21oi_1
  oai21_0 sg13g2_o21ai_1
  dff_0   sg13g2_sdfrbpq_1
}
set tie_masters {sg13g2_tiehi sg13g2_tielo}

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $::tie_masters} {
      return 1
    }
  }
  return 0
}

# A gate is free while its inputs are tied and its output drives nothing, a
# flop while D and RESET_B are tied. Its other pins are live.
proc spare_free {inst} {
  set flop [expr {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$mterm getName]
    if {$flop} {
      if {$pin in {D RESET_B} && ![tied $iterm]} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && ![tied $iterm]} {
      return 0
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
              [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}

# -----------------------------------------------------------------------------
# Cells by class
# -----------------------------------------------------------------------------

set logic       {}
set diodes      0
set unplaced    0
set others      0
set logic_area  0.0
set filler_area 0.0
set spare_area  0.0
set groups [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set type [$master getType]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set name [$inst getName]

  if {[regexp {^(spare_g\d+)_(.+)$} $name -> group member]} {
    dict lappend groups $group [list $member $inst]
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  if {$type eq "CORE_SPACER"} {
    set filler_area [expr {$filler_area + $area}]
    continue
  }
  if {![string match CORE* $type]} {
    incr others
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  if {$type eq "CORE_ANTENNACELL"} {
    incr diodes
  }
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  set logic_area [expr {$logic_area + $area}]
}

if {$unplaced > 0} {
  fail "$unplaced logic cells are not placed"
}
if {$others > 0} {
  fail "$others cells are neither standard cells nor macros"
}
if {[llength $logic] == 0} {
  fail "no placed logic cell"
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

set complete {}
if {[dict size $groups] == 0} {
  fail "the database holds no spare cell"
}
puts "Spare groups: centre (um), cells, state"
foreach group [lsort [dict keys $groups]] {
  set members [dict create]
  set x1 ""
  foreach entry [dict get $groups $group] {
    lassign $entry member inst
    dict set members $member $inst
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    } else {
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
  }
  if {$x1 eq ""} {
    fail "$group has no placed cell"
    continue
  }
  set centre_x [expr {($x1 + $x2) / 2}]
  set centre_y [expr {($y1 + $y2) / 2}]

  set lacking {}
  set used {}
  foreach {member cell} $kinds {
    if {![dict exists $members $member]} {
      lappend lacking "$member missing"
      continue
    }
    set inst [dict get $members $member]
    set free [spare_free $inst]
    if {[[$inst getMaster] getName] ne $cell} {
      lappend lacking "$member is [[$inst getMaster] getName]"
    } elseif {[$inst getPlacementStatus] eq "NONE"} {
      lappend lacking "$member unplaced"
    } elseif {[$inst getName] in $claimed} {
      if {$free} {
        lappend lacking "$member claimed by the change but free"
      } else {
        lappend used $member
      }
    } elseif {!$free} {
      lappend lacking "$member in use"
    }
  }
  set ties 0
  dict for {member inst} $members {
    if {[regexp {^tie(hi|lo)_\d+$} $member -> level]} {
      if {[[$inst getMaster] getName] eq "sg13g2_tie$level"} {
        incr ties
      } else {
        lappend lacking "$member is [[$inst getMaster] getName]"
      }
    } elseif {![dict exists $kinds $member]} {
      lappend lacking "unknown member $member"
    }
  }
  if {$ties == 0} {
    lappend lacking "no tie cell"
  }

  set state [expr {[llength $lacking] + [llength $used] == 0 ? "complete" : "incomplete"}]
  if {[llength $used] > 0} {
    append state ", used by the change: [join $used {, }]"
  }
  puts [format "  %-10s %9.2f %9.2f %4d  %s" $group [um $centre_x] [um $centre_y] [dict size $members] $state]
  if {[llength $lacking] > 0} {
    fail "$group lacks a kind: [join $lacking {, }]"
  } elseif {[llength $used] == 0} {
    lappend complete [list $centre_x $centre_y $group]
  }
}
foreach name $claimed {
  if {![regexp {^(spare_g\d+)_(.+)$} $name -> group member] || ![dict exists $groups $group] ||
      [lsearch -exact -index 0 [dict get $groups $group] $member] < 0 || ![dict exists $kinds $member]} {
    fail "$name, claimed by the change, is no spare gate or flop of the database"
  }
}
puts [format "Groups: %d, complete: %d" [dict size $groups] [llength $complete]]
if {[dict size $groups] > 0 && [llength $complete] == 0} {
  fail "no complete spare group"
}

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------

set limit_dbu [expr {$limit * $dbu}]
set worst     -1
set worst_at  ""
set beyond    {}
if {[llength $complete] > 0} {
  foreach cell $logic {
    lassign $cell x y inst
    set nearest ""
    foreach group $complete {
      lassign $group gx gy
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_group [lindex $group 2]
      }
    }
    if {$nearest > $worst} {
      set worst    $nearest
      set worst_at [list $inst $nearest_group]
    }
    if {$nearest > $limit_dbu} {
      lappend beyond [list $nearest $inst $nearest_group]
    }
  }
}

# Beyond the reach is a failure only on the released database.
proc beyond_reach {message} {
  if {$::change eq ""} {
    fail $message
  } else {
    puts "REPORT: $message"
  }
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $beyond] 0 4] {
  lassign $entry distance inst group
  beyond_reach [format "%s (%s) at (%.2f, %.2f) is %.2f um from %s, the nearest complete group" \
    [$inst getName] [[$inst getMaster] getName] [um [lindex [$inst getLocation] 0]] \
    [um [lindex [$inst getLocation] 1]] [um $distance] $group]
}
if {[llength $beyond] > 0} {
  beyond_reach [format "%d logic cells are farther than %.1f um from a complete group" [llength $beyond] $limit]
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

puts [format "Cells measured: %d, antenna diodes among them: %d" [llength $logic] $diodes]
if {$worst_at ne ""} {
  lassign $worst_at inst group
  puts [format "Worst distance: %.2f um, %s (%s) to %s" [um $worst] [$inst getName] \
    [[$inst getMaster] getName] $group]
}
puts [format "Area: spares %.1f um2, logic %.1f um2, fillers %.1f um2, spares %.2f %% of the logic" \
  $spare_area $logic_area $filler_area [expr {$logic_area > 0 ? 100 * $spare_area / $logic_area : 0}]]
if {[llength $complete] == 0} {
  puts "Reach: not measured, no complete group"
} else {
  puts [format "Reach: %d of %d cells within %.1f um of a complete group, %d beyond, worst %.2f um" \
    [expr {[llength $logic] - [llength $beyond]}] [llength $logic] $limit [llength $beyond] [um $worst]]
}
if {$change ne ""} {
  puts "Reach is reported, not checked, on this metal variant: groups that lost a spare to $change do not count."
}

if {$failures > 0} {
  puts "SPARE REACH FAIL: $failures problems"
  exit 1
}
if {$change ne ""} {
  puts "SPARE REACH PASS: spares in use exactly as claimed, reach reported only"
} else {
  puts "SPARE REACH PASS"
}
