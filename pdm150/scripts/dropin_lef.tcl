# =============================================================================
# dropin_lef.tcl
# Abstract LEF of any database, as the views write it
# =============================================================================

read_db $::env(DROPIN_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Abstract LEF
# -----------------------------------------------------------------------------

set die_width  [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set side       [expr {int(round($::env(KEEPOUT_FRACTION) * $die_height / 10.0)) * 10}]
set keepout_x1 [expr {[$die xMax] - $side}]
set keepout_y1 [expr {[$die yMax] - $side}]

proc um {value} {
  return [format "%.3f" [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# The square is opened from the die size alone, so the database must hold the
# keep-out's routing obstructions over exactly that square.
set square [list $keepout_x1 $keepout_y1 [$die xMax] [$die yMax]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer &&
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $square} {
      set found 1
    }
  }
  if {!$found} {
    error "no $layer obstruction over the keep-out square ([um $keepout_x1], [um $keepout_y1]) in $::env(DROPIN_ODB)"
  }
}

set lef $::env(DROPIN_LEF)
write_abstract_lef -bloat_occupied_layers $lef

# -----------------------------------------------------------------------------
# Obstructions with the keep-out open
# -----------------------------------------------------------------------------

# The obstructions are replaced exactly as the release views replace them, so
# that both LEFs compare on the same terms.
set handle [open $lef]
set text   [read $handle]
close $handle

set obstruction "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  append obstruction "    LAYER $layer ;\n"
  append obstruction "     RECT  0 0 [um $die_width] [um $keepout_y1] ;\n"
  append obstruction "     RECT  0 [um $keepout_y1] [um $keepout_x1] [um $die_height] ;\n"
}
append obstruction "  END\n"

if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text] != 1} {
  error "no OBS section in the abstract LEF of $::env(DROPIN_ODB)"
}

set handle [open $lef w]
puts -nonewline $handle $text
close $handle
