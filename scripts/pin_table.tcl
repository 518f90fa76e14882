# =============================================================================
# pin_table.tcl
# Block pins by edge, layer and position
# =============================================================================
# openroad -no_splash -exit scripts/pin_table.tcl, from the project root, with
# PIN_ODB naming the database. It reads the database and writes nothing.

read_db $::env(PIN_ODB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------

# Positions run along the edge: x on the south and north edges, y on the west
# and east edges, at the pin centre.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name  [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    utl::error FLW 951 "Pin $name has [llength $boxes] shapes, not one."
  }
  set box [lindex $boxes 0]
  set x1  [um [$box xMin]]
  set y1  [um [$box yMin]]
  set x2  [um [$box xMax]]
  set y2  [um [$box yMax]]
  if {$y1 <= 0.0} {
    set edge south
  } elseif {$y2 >= $height} {
    set edge north
  } elseif {$x1 <= 0.0} {
    set edge west
  } elseif {$x2 >= $width} {
    set edge east
  } else {
    utl::error FLW 952 "Pin $name lies on no edge of the die."
  }
  if {$edge in {south north}} {
    set position [expr {($x1 + $x2) / 2}]
  } else {
    set position [expr {($y1 + $y2) / 2}]
  }
  lappend rows [list $edge $position $name [[$box getTechLayer] getName] [string tolower [$bterm getIoType]]]
}
if {[llength $rows] == 0} {
  utl::error FLW 953 "No signal pins in $::env(PIN_ODB)."
}

# -----------------------------------------------------------------------------
# Buses by edge
# -----------------------------------------------------------------------------

# A bus is split where its pins are more than 100 um apart, as the two
# channels' halves of in_data are.
set gap 100.0
foreach row $rows {
  lassign $row edge position name layer direction
  set bus $name
  set bit {}
  regexp {^(.*)\[(\d+)\]$} $name -> bus bit
  lappend group([list $edge $bus $layer $direction]) [list $position $bit]
}

proc bus_label {bus bits} {
  if {[llength $bits] == 0} {
    return $bus
  }
  set bits [lsort -integer $bits]
  if {[lindex $bits end] - [lindex $bits 0] + 1 == [llength $bits]} {
    return "$bus\[[lindex $bits end]:[lindex $bits 0]\]"
  }
  return "$bus\[[join [lsort -integer -decreasing $bits] ,]\]"
}

set summary {}
foreach key [array names group] {
  lassign $key edge bus layer direction
  set run {}
  foreach item [lsort -real -index 0 $group($key)] {
    if {[llength $run] > 0 && [lindex $item 0] - [lindex $run end 0] > $gap} {
      lappend runs($key) $run
      set run {}
    }
    lappend run $item
  }
  lappend runs($key) $run
  foreach run $runs($key) {
    set bits {}
    foreach item $run {
      if {[lindex $item 1] ne ""} {
        lappend bits [lindex $item 1]
      }
    }
    lappend summary [list $edge [lindex $run 0 0] [bus_label $bus $bits] $layer $direction \
      [llength $run] [lindex $run end 0]]
  }
}

puts [format "%-6s %-22s %-7s %-7s %5s %10s %10s" edge pins layer dir count "from um" "to um"]
foreach item [lsort -index 1 -real [lsort -index 0 $summary]] {
  lassign $item edge from label layer direction count to
  lappend by_edge($edge) [format "%-6s %-22s %-7s %-7s %5d %10.2f %10.2f" $edge $label $layer $direction $count $from $to]
}
foreach edge {west east south north} {
  if {[info exists by_edge($edge)]} {
    puts [join $by_edge($edge) "\n"]
  }
}

# -----------------------------------------------------------------------------
# Every pin
# -----------------------------------------------------------------------------

puts ""
puts [format "%-6s %-18s %-7s %-7s %10s" edge pin layer dir "at um"]
foreach edge {west east south north} {
  foreach row [lsort -real -index 1 $rows] {
    lassign $row pin_edge position name layer direction
    if {$pin_edge eq $edge} {
      puts [format "%-6s %-18s %-7s %-7s %10.2f" $edge $name $layer $direction $position]
    }
  }
}

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------

# Straps that run the core height are counted with their pitch, shorter
# pieces are listed on their own.
puts ""
puts [format "%-4s %-10s %6s %9s %9s %9s %9s %9s %9s" net layer straps "width um" "first x" "last x" \
  "pitch um" "from y" "to y"]
set core        [$block getCoreArea]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
foreach net {VDD VSS} {
  set bterms [[$block findNet $net] getBTerms]
  if {[llength $bterms] == 0} {
    utl::error FLW 954 "Supply net $net has no pin."
  }
  set straps {}
  set pieces {}
  foreach bterm $bterms {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set item [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [um [expr {[$box xMax] - [$box xMin]}]] \
          [[$box getTechLayer] getName] [um [$box yMin]] [um [$box yMax]]]
        if {[lindex $item 4] - [lindex $item 3] >= $core_height} {
          lappend straps $item
        } else {
          lappend pieces $item
        }
      }
    }
  }
  set straps [lsort -real -index 0 $straps]
  set steps  {}
  set layers {}
  set widths {}
  set low    $height
  set high   0.0
  for {set i 0} {$i < [llength $straps]} {incr i} {
    lassign [lindex $straps $i] x strap_width layer y1 y2
    lappend layers $layer
    lappend widths [format "%.2f" $strap_width]
    set low  [expr {min($low, $y1)}]
    set high [expr {max($high, $y2)}]
    if {$i > 0} {
      lappend steps [format "%.2f" [expr {$x - [lindex $straps [expr {$i - 1}] 0]}]]
    }
  }
  if {[llength $straps] > 0} {
    puts [format "%-4s %-10s %6d %9s %9.2f %9.2f %9s %9.2f %9.2f" $net [join [lsort -unique $layers] ,] \
      [llength $straps] [join [lsort -unique $widths] ,] [lindex $straps 0 0] [lindex $straps end 0] \
      [join [lsort -unique $steps] ,] $low $high]
  }
  foreach item [lsort -real -index 3 $pieces] {
    lassign $item x strap_width layer y1 y2
    puts [format "%-4s %-10s %6d %9.2f %9.2f %9.2f %9s %9.2f %9.2f" $net $layer 1 $strap_width $x $x - $y1 $y2]
  }
}
