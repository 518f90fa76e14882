# =============================================================================
# floorplan.tcl
# Keep-out for the process and temperature monitor
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Keep-out square, north-east corner
# -----------------------------------------------------------------------------

set die_height [expr {[$die yMax] - [$die yMin]}]
set side       [expr {int(round($::env(KEEPOUT_FRACTION) * $die_height / 10.0)) * 10}]
set keepout_x1 [expr {[$die xMax] - $side}]
set keepout_y1 [expr {[$die yMax] - $side}]
set keepout_x2 [$die xMax]
set keepout_y2 [$die yMax]

puts [format "Keep-out: %.2f um square at (%.2f, %.2f)" \
  [expr {double($side) / $dbu}] [expr {double($keepout_x1) / $dbu}] [expr {double($keepout_y1) / $dbu}]]

odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2

# Only TopMetal1 may cross the monitor.
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}
