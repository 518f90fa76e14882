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
  if {[$box yMax] <= [$keepout yMin] || [$box xMax] <= [$keepout xMin]} continue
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
