# =============================================================================
# pdm150sp.floorplan.toml
# Macros and supply feeds of the single-port derivative
# =============================================================================

# -----------------------------------------------------------------------------
# SRAM macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
