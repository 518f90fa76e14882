# =============================================================================
# tapcell.tcl
# Row cutting around macros and the keep-out
# =============================================================================

# The kit needs no tap cells. Rows stop a halo short of every macro, so no cell
# lands in the SRAM channels' pin-access strip or between X1 and Y1.
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)

# -----------------------------------------------------------------------------
# Rows out of the keep-out
# -----------------------------------------------------------------------------

# cut_rows leaves placement blockages alone. The rows under the keep-out's hard
# blockage end at its west edge, so no cell and no Metal1 rail can go there.
# A row whose top edge meets the keep-out ends there too, because its cells'
# Metal1 rails reach 0.22 um past the row: on the frozen outline the keep-out
# starts on a row edge, and run 19's GDS had 124 such shapes inside it.
set block [ord::get_db_block]
set die   [$block getDieArea]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  utl::error FLW 951 "No placement blockage covers the north-east corner."
}

set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [$keepout yMin] || [$box xMax] <= [$keepout xMin]} continue
  set name    [$row getName]
  set site    [$row getSite]
  set origin  [$row getOrigin]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set sites   [expr {([$keepout xMin] - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
  }
  incr trimmed
}
puts "Keep-out: $trimmed rows trimmed"

# -----------------------------------------------------------------------------
# Rows out of the strips north and south of the SRAM column
# -----------------------------------------------------------------------------

# A cell in the strip below Y0 or above X0 that talks to the channel beside it
# must be routed round the 700 um wide SRAM. In run 17 such nets came out five
# times their placed length (1,030 um for 190 um) and were the worst setup
# paths, so the rows there end at the column's east edge plus the halo.
set column ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *u_store_* [$inst getName]]} continue
  set box [$inst getBBox]
  if {$column eq ""} {
    set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $column x1 y1 x2 y2
    set column [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                     [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
if {$column eq ""} {
  utl::error FLW 952 "No SRAM of the store found for the strip rows."
}
lassign $column column_x1 column_y1 column_x2 column_y2
set strip_edge [expr {$column_x2 + int($::env(SRAM_HALO) * [$block getDbUnitsPerMicron])}]

set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $column_y2 && [$box yMax] > $column_y1} continue
  if {[$box xMin] >= $strip_edge} continue
  set name    [$row getName]
  set site    [$row getSite]
  set origin  [$row getOrigin]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set skip    [expr {($strip_edge - [lindex $origin 0] + $spacing - 1) / $spacing}]
  set sites   [expr {[$row getSiteCount] - $skip}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [expr {[lindex $origin 0] + $skip * $spacing}] \
      [lindex $origin 1] $orient HORIZONTAL $sites $spacing
  }
  incr trimmed
}
puts "SRAM column strips: $trimmed rows trimmed"
