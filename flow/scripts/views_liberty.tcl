# =============================================================================
# views_liberty.tcl
# Liberty timing model of the block, one corner
# =============================================================================

set out_dir  $::env(VIEW_DIR)
set view_set $::env(VIEW_SET)
set corner   $::env(VIEW_CORNER)
set model    pdm_${view_set}_$corner

source [file join [file dirname [file normalize [info script]]] views_common.tcl]

# -----------------------------------------------------------------------------
# Libraries of this revision and corner only
# -----------------------------------------------------------------------------

# With several corners loaded, every model gets the slow clock-to-output, which
# hides hold misses at the chip. Each corner is therefore written in a session
# of its own.
read_view_libraries $corner

read_db $::env(VIEW_ODB)
foreach master [unlisted_macros] {
  error "macro master $master has no Liberty model, it is not in PDM_SRAM_MASTERS"
}
read_spef $out_dir/pdm_$corner.spef

# -----------------------------------------------------------------------------
# Functional constraints without clock drivers
# -----------------------------------------------------------------------------

set handle [open $out_dir/pdm_func.sdc]
set text [read $handle]
close $handle

set model_sdc $::env(VIEW_LOGS)/$model.sdc
foreach line [write_model_sdc $text [sdc_clock_ports $text] $model_sdc] {
  puts "Left out: $line"
}

read_sdc $model_sdc

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

write_timing_model -library_name $model $out_dir/$model.lib
