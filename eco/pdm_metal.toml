# =============================================================================
# pdm_metal.toml
# Sign-off of release 1.5, ID register and SWEEPS mend in metal
# =============================================================================

include  = ["signoff/pdm.limits.toml", "signoff/pdm.common.toml", "signoff/pdm.floorplan.toml"]
design   = "build/metal/source/design.json"
name     = "pdm-metal"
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

# The design file and the synthesized netlist are those of the patched copy
# of the RTL, which make writes into the build folder. That netlist is only
# the reference of the equivalence check. The layout is release 1.3's final
# database changed in the metal and via layers.
[files]
synth = "build/metal/synth/results/ihp-sg13g2/pdm/base/1_2_yosys.v"
odb   = "$metal/6_final.odb"
gds   = "$metal/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The change is functional, so connections are not held. The router also
# rewires neighbours of the changed nets on Metal1 to Metal5, so only the
# layers above them are held with the cells, fill, pins and outline.
[frozen]
start  = "$start"
keep   = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.5 reconnects spare cells of release 1.3 and reroutes their nets on the signal layers, with every cell and fill in place"

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.10

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

[[goal]]
figure = "power_mw"
max    = 54.0

[[goal]]
figure = "clock_power_mw"
max    = 15.0
