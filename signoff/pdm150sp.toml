# =============================================================================
# pdm150sp.toml
# Sign-off configuration of the single-port derivative
# =============================================================================

include  = ["signoff/pdm150sp.limits.toml", "signoff/pdm.common.toml", "signoff/pdm150sp.floorplan.toml"]
design   = "build/pdm150sp/source/design.json"
name     = "pdm150sp"
patience = 4

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["pdm150/constraints/pdm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["pdm150/constraints/pdm_shift.sdc"]

# -----------------------------------------------------------------------------
# Build results
# -----------------------------------------------------------------------------

# The design file is that of the copy with the ID test patch on the locked
# bench, which make writes into the build folder.
[files]
synth = "build/pdm150sp/results/ihp-sg13g2/pdm/base/1_2_yosys.v"
odb   = "build/pdm150sp/results/ihp-sg13g2/pdm/eco/6_final.odb"
gds   = "build/pdm150sp/results/ihp-sg13g2/pdm/eco/6_final.gds"

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

[[goal]]
figure = "power_mw"
max    = 58.0

[[goal]]
figure = "clock_power_mw"
max    = 15.0

# mean insertion delay at the register clock pins, slow corner
[[goal]]
figure = "clock_latency_ns"
max    = 1.8

[[goal]]
figure = "clock_slew_ps"
max    = 150
