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

# Unit of a cell: its top-level instance, macros and spares apart
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[string match spare_* $name]} {
    set unit spare
  } elseif {[string match u_*.* $name]} {
    set unit [lindex [split $name .] 0]
  } else {
    set unit other
  }
  set box [$inst getBBox]
  puts $handle "$unit [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $handle
