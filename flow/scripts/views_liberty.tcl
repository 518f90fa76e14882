# =============================================================================
# views_liberty.tcl
# Liberty timing model of the block, one corner
# =============================================================================

set out_dir  $::env(VIEW_DIR)
set view_set $::env(VIEW_SET)
set corner   $::env(VIEW_CORNER)
set cell_lib $::env(VIEW_CELL_LIBS)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros   {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set model    pdm_${view_set}_$corner

# -----------------------------------------------------------------------------
# Libraries of this revision and corner only
# -----------------------------------------------------------------------------

# With several corners loaded, every model gets the slow clock-to-output, which
# hides hold misses at the chip. Each corner is therefore written in a session
# of its own.
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_liberty $cell_lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro $macros {
  read_liberty $sram_lib/${macro}_$sram_corner($corner).lib
}

read_db $::env(VIEW_ODB)
read_spef $out_dir/pdm_$corner.spef

# -----------------------------------------------------------------------------
# Functional constraints without clock drivers
# -----------------------------------------------------------------------------

# The chip's own tree drives the clock ports. The SDC's driving cell there
# would add its delay and slew to every arc of the model, so those lines are
# left out of the functional constraints of the views.
set handle [open $out_dir/pdm_func.sdc]
set text [read $handle]
close $handle

set clock_ports {}
foreach {line port} [regexp -all -inline -line {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $text] {
  lappend clock_ports $port
}
if {[llength $clock_ports] == 0} {
  error "pdm_func.sdc creates no clock on a port"
}

set kept {}
foreach line [split $text "\n"] {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
    puts "Left out: $line"
    continue
  }
  lappend kept $line
}

set model_sdc $::env(VIEW_LOGS)/$model.sdc
set handle [open $model_sdc w]
puts $handle [join $kept "\n"]
close $handle

read_sdc $model_sdc

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

write_timing_model -library_name $model $out_dir/$model.lib
