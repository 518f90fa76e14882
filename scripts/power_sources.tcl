# =============================================================================
# power_sources.tcl
# Feed points of the assumed chip grid, into pdm.toml
# =============================================================================

# Writes the [power] sources of signoff/pdm.toml from the TopMetal1 supply
# straps of a database (4 um wide, the block's supply pins): one point where
# each assumed TopMetal2 strap of the chip crosses a strap of the same net. The chip's straps run east to west at a
# pitch of 100 um for each net, VDD at y = 50 + 100k um and VSS midway between.

set pitch        100.0
set strap_width  4.0
set offset [dict create VDD 50.0 VSS 100.0]
set config $::env(POWER_TOML)

read_db $::env(POWER_ODB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# -----------------------------------------------------------------------------
# Supply pin centres by net
# -----------------------------------------------------------------------------

set lines {}
foreach name {VDD VSS} {
  set points {}
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
        if {[[$box getTechLayer] getName] ne "TopMetal1" || abs($width - $strap_width) > 0.01} {
          continue
        }
        set x    [format "%.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
        set low  [expr {double([$box yMin]) / $dbu}]
        set high [expr {double([$box yMax]) / $dbu}]
        for {set y [dict get $offset $name]} {$y < $height} {set y [expr {$y + $pitch}]} {
          if {$y >= $low && $y <= $high} {
            lappend points [list $x $y]
          }
        }
      }
    }
  }
  set points [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
  if {[llength $points] == 0} {
    utl::error FLW 941 "No TopMetal1 strap of $name."
  }

  lappend lines "sources.$name = \["
  set items {}
  foreach point $points {
    lappend items "\[\"TopMetal1\", [lindex $point 0], [lindex $point 1]\]"
  }
  for {set i 0} {$i < [llength $items]} {incr i 4} {
    set row [join [lrange $items $i [expr {$i + 3}]] ", "]
    if {$i + 4 < [llength $items]} {
      append row ","
    }
    lappend lines "  $row"
  }
  lappend lines "\]"
  puts "$name: [llength $points] feed points"
}

# -----------------------------------------------------------------------------
# Splice into the configuration
# -----------------------------------------------------------------------------

set handle [open $config r]
set text   [split [read -nonewline $handle] "\n"]
close $handle

set first [lsearch -exact $text "sources.VDD = \["]
set last  [lsearch -exact [lrange $text $first end] "\]"]
set last  [lsearch -exact [lrange $text [expr {$first + $last + 1}] end] "\]"]
if {$first < 0} {
  utl::error FLW 942 "No sources.VDD list in $config."
}
set end   [expr {[lsearch -exact $text "sources.VSS = \["] + $last + 1}]
set text  [concat [lrange $text 0 [expr {$first - 1}]] $lines [lrange $text [expr {$end + 1}] end]]

set handle [open $config w]
puts $handle [join $text "\n"]
close $handle
