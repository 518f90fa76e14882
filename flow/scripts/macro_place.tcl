# =============================================================================
# macro_place.tcl
# SRAM column and phase store placement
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
# Prior-sweep store column
# -----------------------------------------------------------------------------

set store_x0 [find_macro *u_store_x0*]
set store_x1 [find_macro *u_store_x1*]
set store_y0 [find_macro *u_store_y0*]
set store_y1 [find_macro *u_store_y1*]
set phase    [find_macro *u_phase_store*]

set sram_height [[$store_x0 getMaster] getHeight]
set column_left [snap_x [expr {[[$block getDieArea] xMin] + 60 * $dbu}]]

# The backs of X1 and Y1 face each other across a gap that their halos fill.
set back_gap [expr {int(2 * $::env(SRAM_HALO) * $dbu)}]

# Channels of 150 to 200 um, the rest shared between the strips above and below.
set free    [expr {($core_y2 - $core_y1) - 4 * $sram_height - $back_gap}]
set channel [expr {min(200 * $dbu, $free / 2)}]
if {$channel < 150 * $dbu} {
  utl::error FLW 902 [format "Core too low for the SRAM column: channels of %.1f um." [expr {double($channel) / $dbu}]]
}
set strip [expr {($free - 2 * $channel) / 2}]

set y0_bottom [snap_y [expr {$core_y1 + $strip}]]
set y1_bottom [snap_y [expr {$y0_bottom + $sram_height + $channel}]]
set x1_bottom [snap_y [expr {$y1_bottom + $sram_height + $back_gap}]]
set x0_bottom [snap_y [expr {$x1_bottom + $sram_height + $channel}]]

# R0 keeps the pins on the south edge, MX turns them to face north.
place_at $store_y0 $column_left $y0_bottom MX
place_at $store_y1 $column_left $y1_bottom R0
place_at $store_x1 $column_left $x1_bottom MX
place_at $store_x0 $column_left $x0_bottom R0

# -----------------------------------------------------------------------------
# Phase store, south-east corner
# -----------------------------------------------------------------------------

# place_macro moves a macro by up to a track pitch to put its pins on the
# tracks, so the phase store keeps one micron from the core's east edge.
set phase_width [[$phase getMaster] getWidth]
set phase_left  [expr {$core_x1 + (($core_x2 - $dbu - $phase_width - $core_x1) / $site_width) * $site_width}]

place_at $phase $phase_left $core_y1 MX

foreach inst [list $store_x0 $store_x1 $store_y0 $store_y1 $phase] {
  $inst setPlacementStatus FIRM
}
