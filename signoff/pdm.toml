# =============================================================================
# pdm.toml
# Sign-off configuration of the pdm block
# =============================================================================

include  = ["signoff/pdm.limits.toml", "signoff/pdm.common.toml", "signoff/pdm.floorplan.toml"]
design   = "design.json"

# Detailed routing checks, DRC and LVS of 48,000 cells and five SRAMs run
# several times longer than the tools' default time-outs allow.
patience = 4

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

# The ECO stage writes the final database and GDS of the eco variant.
[files]
synth = "build/pdm/results/ihp-sg13g2/pdm/base/1_2_yosys.v"
odb   = "build/pdm/results/ihp-sg13g2/pdm/eco/6_final.odb"
gds   = "build/pdm/results/ihp-sg13g2/pdm/eco/6_final.gds"
