# =============================================================================
# views_sdc.tcl
# Self-contained constraints of one mode
# =============================================================================

set out_dir  $::env(VIEW_DIR)
set mode     $::env(VIEW_MODE)
set cell_lib $::env(VIEW_CELL_LIBS)
source scripts/sram_macros.tcl

# -----------------------------------------------------------------------------
# Libraries and parasitics, every corner
# -----------------------------------------------------------------------------

# With all three corners loaded, the register that at_mean_arrival picks as the
# reference pin of the port delays lies near the mean at each of them.
define_corners slow typ fast

foreach {corner cell_corner sram_corner} {
  slow slow_1p08V_125C slow_1p08V_125C
  typ  typ_1p20V_25C   typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $cell_lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro [sram_masters] {
    read_liberty -corner $corner [sram_liberty $macro $sram_corner]
  }
}

read_db $::env(VIEW_ODB)
foreach master [unlisted_macros] {
  error "macro master $master has no Liberty model, it is not in PDM_SRAM_MASTERS"
}

foreach corner {slow typ fast} {
  read_spef -corner $corner $out_dir/pdm_$corner.spef
}

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# PDM_CONSTRAINTS names the constraint set, by default the 135 MHz one.
set constraint_set [expr {[info exists ::env(PDM_CONSTRAINTS)] && $::env(PDM_CONSTRAINTS) ne "" ?
                          $::env(PDM_CONSTRAINTS) : "flow/constraints"}]
set ::clock_tree_built 1
read_sdc $constraint_set/pdm_$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $out_dir/pdm_$mode.sdc

set handle [open $out_dir/pdm_$mode.sdc]
set text [read $handle]
close $handle

if {[regexp -line {^[ \t]*source\M.*$} $text line]} {
  error "pdm_$mode.sdc is not self-contained: $line"
}
