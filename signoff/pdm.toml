# =============================================================================
# pdm.toml
# Sign-off configuration of the pdm block
# =============================================================================

include = "signoff/pdm.limits.toml"
design  = "design.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/pdm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/pdm_shift.sdc"]

# -----------------------------------------------------------------------------
# Build results
# -----------------------------------------------------------------------------

[files]
synth = "build/pdm/results/ihp-sg13g2/pdm/base/1_2_yosys.v"
odb   = "build/pdm/results/ihp-sg13g2/pdm/base/6_final.odb"
gds   = "build/pdm/results/ihp-sg13g2/pdm/base/6_final.gds"

# -----------------------------------------------------------------------------
# SRAM macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and their eight chains are added at the floorplan, on the RTL ports scan_in and scan_out, which the RTL leaves unread and tied low"
