# =============================================================================
# placed_boxes.tcl
# Instance boxes of a placed database by unit
# =============================================================================
# openroad -no_splash -exit scripts/placed_boxes.tcl with BOXES_ODB and
# BOXES_OUT set. Writes the die, the keep-out blockage and one line for each
# placed instance: unit, x1, y1, x2, y2 in microns.

read_db $::env(BOXES_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

set handle [open $::env(BOXES_OUT) w]
set die [$block getDieArea]
puts $handle "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $handle "keepout [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Unit of a cell: its top-level instance, macros and spares apart. Flat
# synthesis keeps names only on registers, so every other cell takes the unit
# of the cells that its output drives, nearest first.
proc unit_of_name {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  } elseif {[string match spare_* $name]} {
    return spare
  } elseif {[string match u_*.* $name]} {
    return [lindex [split $name .] 0]
  }
  return ""
}

set unit [dict create]
set open {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  set name_unit [unit_of_name $inst]
  if {$name_unit ne ""} {
    dict set unit $inst $name_unit
  } else {
    lappend open $inst
  }
}

for {set pass 0} {$pass < 40 && [llength $open] > 0} {incr pass} {
  set left {}
  set found {}
  foreach inst $open {
    set taken ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach sink [$net getITerms] {
        set other [$sink getInst]
        if {[dict exists $unit $other] && ![[$other getMaster] isBlock]} {
          set taken [dict get $unit $other]
          break
        }
      }
      if {$taken ne ""} break
    }
    if {$taken eq ""} {
      lappend left $inst
    } else {
      lappend found $inst $taken
    }
  }
  foreach {inst taken} $found {
    dict set unit $inst $taken
  }
  set open $left
}
foreach inst $open {
  dict set unit $inst other
}

dict for {inst name} $unit {
  set box [$inst getBBox]
  puts $handle "$name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $handle
