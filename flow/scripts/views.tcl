# =============================================================================
# views.tcl
# Netlist, abstract LEF and parasitics of the final block
# =============================================================================

set out_dir $::env(VIEW_DIR)

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Only cells without a signal pin (fill) are left out. The antenna diodes stay,
# because the extracted nets connect to them.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend fill_masters [$master getName]
    }
  }
}

write_verilog -remove_cells $fill_masters $out_dir/pdm.v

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

write_abstract_lef -bloat_occupied_layers $out_dir/pdm.lef

# write_abstract_lef obstructs every occupied layer over the whole die. That
# would close the keep-out to the chip's own Metal1 to Metal5 routing and cover
# the TopMetal1 supply pins that the chip's grid lands on, so its obstructions
# are replaced by Metal1 to Metal5 over the die less the keep-out square.
set handle [open $out_dir/pdm.lef]
set lef [read $handle]
close $handle

set obstruction "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  append obstruction "    LAYER $layer ;\n"
  append obstruction "     RECT  0 0 [um $die_width] [um $keepout_y1] ;\n"
  append obstruction "     RECT  0 [um $keepout_y1] [um $keepout_x1] [um $die_height] ;\n"
}
append obstruction "  END\n"

if {[regsub {\n  OBS\n.*?\n  END\n} $lef "\n$obstruction" lef] != 1} {
  error "no OBS section in the abstract LEF"
}

set handle [open $out_dir/pdm.lef w]
puts -nonewline $handle $lef
close $handle

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Cut resistances as sign-off sets them
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out_dir/pdm_typ.spef

# One extraction serves every corner. The capacitance is scaled in the SPEF
# header, by 1.12 at the slow corner (maximum RC) and 0.88 at the fast corner
# (minimum RC), as in sign-off's own extraction. Resistance is not scaled.
set handle [open $out_dir/pdm_typ.spef]
set spef [read $handle]
close $handle

foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  if {[regsub -line {^\*C_UNIT .*$} $spef "*C_UNIT $scale PF" scaled] != 1} {
    error "no *C_UNIT line in the extracted SPEF"
  }
  set handle [open $out_dir/pdm_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
}
