# =============================================================================
# rehearsal.toml
# Sign-off of the metal-only ECO rehearsal
# =============================================================================

include  = ["signoff/pdm.limits.toml", "signoff/pdm.common.toml", "signoff/pdm.floorplan.toml"]
design   = "design.json"
name     = "pdm-rehearsal"
patience = 4

[vars]
start = "build/pdm/results/ihp-sg13g2/pdm/eco/6_final.odb"
metal = "build/metal/results/ihp-sg13g2/pdm/metal"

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
odb   = "$metal/6_final.odb"
gds   = "$metal/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The router also rewires neighbours of the changed nets on Metal1 to
# Metal5, so only the layers above them are held. Cells and fill are held
# by base_layers, and connections by logic, which accepts inverter pairs.
[frozen]
start  = "$start"
keep   = ["base_layers", "logic", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change reconnects spare cells and reroutes their nets on the signal layers"
