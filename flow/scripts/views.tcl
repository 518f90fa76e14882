# =============================================================================
# views.tcl
# Hand-off views of the final block, one corner
# =============================================================================

set corner  $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
set kit_lib $::env(PLATFORM_DIR)/lib
set sram    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# -----------------------------------------------------------------------------
# Libraries of this corner only
# -----------------------------------------------------------------------------

# A session with several corners gives every view the slow clock-to-output,
# so each corner is written from a session of its own.
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_liberty $kit_lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner($corner).lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner($corner).lib
read_db $::env(VIEW_ODB)

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

set mode $::env(VIEW_MODE)
set spef $out_dir/pdm_$corner.spef

if {$mode == "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

if {$corner == "typ"} {
  write_sdc -no_timestamp $out_dir/pdm_$mode.sdc
}

# The SDC's driving cell on the clock ports would enter every arc of the
# model, so the views see ideal clock edges at the ports.
set_input_transition 0 [get_ports {clk_core clk_cfg}]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

if {$mode == "func"} {
  write_timing_model -library_name pdm_$corner $out_dir/pdm_$corner.lib
}

if {$mode == "func" && $corner == "typ"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/pdm.lef
  write_verilog $out_dir/pdm.v
}
