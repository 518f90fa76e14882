# =============================================================================
# macro_place.tcl
# Store SRAMs and phase store placement, derivative
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]

set site_width [$site getWidth]
set row_height [$site getHeight]
set core_x1    [$core xMin]
set core_y1    [$core yMin]
set core_x2    [$core xMax]
set core_y2    [$core yMax]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Expected one macro matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

# Lower-left corner on the site and row grid of the core, in DBU.
proc snap_x {x} {
  upvar site_width site_width core_x1 core_x1
  return [expr {$core_x1 + int(round(double($x - $core_x1) / $site_width)) * $site_width}]
}

proc snap_y {y} {
  upvar row_height row_height core_y1 core_y1
  return [expr {$core_y1 + int(round(double($y - $core_y1) / $row_height)) * $row_height}]
}

proc place_at {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation
  puts [format "Macro %-32s %-3s at (%.2f, %.2f)" [$inst getName] $orientation \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# -----------------------------------------------------------------------------
# Prior-sweep store, one SRAM for each channel
# -----------------------------------------------------------------------------

# X runs along the north edge with its pins facing south and Y along the
# south edge with its pins facing north, both flush with the core so that no
# row too short for a tap cell is left beside them. The channel logic sits
# under each SRAM's pins and the input registers between the two, near the
# in_* pins on the west edge.
set store_x [find_macro *u_store_x.*]
set store_y [find_macro *u_store_y.*]
set phase   [find_macro *u_phase_store*]

set sram_height [[$store_x getMaster] getHeight]
set store_left  [snap_x [expr {[[$block getDieArea] xMin] + 60 * $dbu}]]
set x_bottom    [expr {$core_y1 + (($core_y2 - $sram_height - $core_y1) / $row_height) * $row_height}]

# R0 keeps the pins on the south edge, MX turns them to face north.
place_at $store_y $store_left $core_y1  MX
place_at $store_x $store_left $x_bottom R0

# -----------------------------------------------------------------------------
# Phase store, south-east corner
# -----------------------------------------------------------------------------

# place_macro moves a macro by up to a track pitch to put its pins on the
# tracks, so the phase store keeps one micron from the core's east edge.
set phase_width [[$phase getMaster] getWidth]
set phase_left  [expr {$core_x1 + (($core_x2 - $dbu - $phase_width - $core_x1) / $site_width) * $site_width}]

place_at $phase $phase_left $core_y1 MX

foreach inst [list $store_x $store_y $phase] {
  $inst setPlacementStatus FIRM
}
