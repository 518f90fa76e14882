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

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The chip's TopMetal2 straps are assumed to run east to west at a pitch of
# 100 um for each net, VDD at y = 50 + 100k um and VSS midway between, as for
# releases 1.3 to 2.0. Each source is where such a strap crosses a TopMetal1
# strap of its net, the block's supply pins (pitch 75.6 um). The lists below
# are generated from the derivative's final database by scripts/power_sources.tcl
# (make pdm150sp-power-sources).
[power]
sources.VDD = [
  ["TopMetal1", 26.54, 50.0], ["TopMetal1", 26.54, 850.0], ["TopMetal1", 55.88, 50.0], ["TopMetal1", 55.88, 150.0],
  ["TopMetal1", 55.88, 250.0], ["TopMetal1", 55.88, 350.0], ["TopMetal1", 55.88, 450.0], ["TopMetal1", 55.88, 550.0],
  ["TopMetal1", 55.88, 650.0], ["TopMetal1", 55.88, 750.0], ["TopMetal1", 55.88, 850.0], ["TopMetal1", 131.48, 50.0],
  ["TopMetal1", 131.48, 150.0], ["TopMetal1", 131.48, 250.0], ["TopMetal1", 131.48, 350.0], ["TopMetal1", 131.48, 450.0],
  ["TopMetal1", 131.48, 550.0], ["TopMetal1", 131.48, 650.0], ["TopMetal1", 131.48, 750.0], ["TopMetal1", 131.48, 850.0],
  ["TopMetal1", 207.08, 50.0], ["TopMetal1", 207.08, 150.0], ["TopMetal1", 207.08, 250.0], ["TopMetal1", 207.08, 350.0],
  ["TopMetal1", 207.08, 450.0], ["TopMetal1", 207.08, 550.0], ["TopMetal1", 207.08, 650.0], ["TopMetal1", 207.08, 750.0],
  ["TopMetal1", 207.08, 850.0], ["TopMetal1", 282.68, 50.0], ["TopMetal1", 282.68, 150.0], ["TopMetal1", 282.68, 250.0],
  ["TopMetal1", 282.68, 350.0], ["TopMetal1", 282.68, 450.0], ["TopMetal1", 282.68, 550.0], ["TopMetal1", 282.68, 650.0],
  ["TopMetal1", 282.68, 750.0], ["TopMetal1", 282.68, 850.0], ["TopMetal1", 358.28, 50.0], ["TopMetal1", 358.28, 150.0],
  ["TopMetal1", 358.28, 250.0], ["TopMetal1", 358.28, 350.0], ["TopMetal1", 358.28, 450.0], ["TopMetal1", 358.28, 550.0],
  ["TopMetal1", 358.28, 650.0], ["TopMetal1", 358.28, 750.0], ["TopMetal1", 358.28, 850.0], ["TopMetal1", 433.88, 50.0],
  ["TopMetal1", 433.88, 150.0], ["TopMetal1", 433.88, 250.0], ["TopMetal1", 433.88, 350.0], ["TopMetal1", 433.88, 450.0],
  ["TopMetal1", 433.88, 550.0], ["TopMetal1", 433.88, 650.0], ["TopMetal1", 433.88, 750.0], ["TopMetal1", 433.88, 850.0],
  ["TopMetal1", 509.48, 50.0], ["TopMetal1", 509.48, 150.0], ["TopMetal1", 509.48, 250.0], ["TopMetal1", 509.48, 350.0],
  ["TopMetal1", 509.48, 450.0], ["TopMetal1", 509.48, 550.0], ["TopMetal1", 509.48, 650.0], ["TopMetal1", 509.48, 750.0],
  ["TopMetal1", 509.48, 850.0], ["TopMetal1", 585.08, 50.0], ["TopMetal1", 585.08, 150.0], ["TopMetal1", 585.08, 250.0],
  ["TopMetal1", 585.08, 350.0], ["TopMetal1", 585.08, 450.0], ["TopMetal1", 585.08, 550.0], ["TopMetal1", 585.08, 650.0],
  ["TopMetal1", 585.08, 750.0], ["TopMetal1", 585.08, 850.0], ["TopMetal1", 660.68, 50.0], ["TopMetal1", 660.68, 150.0],
  ["TopMetal1", 660.68, 250.0], ["TopMetal1", 660.68, 350.0], ["TopMetal1", 660.68, 450.0], ["TopMetal1", 660.68, 550.0],
  ["TopMetal1", 660.68, 650.0], ["TopMetal1", 660.68, 750.0], ["TopMetal1", 660.68, 850.0], ["TopMetal1", 736.28, 50.0],
  ["TopMetal1", 736.28, 150.0], ["TopMetal1", 736.28, 250.0], ["TopMetal1", 736.28, 350.0], ["TopMetal1", 736.28, 450.0],
  ["TopMetal1", 736.28, 550.0], ["TopMetal1", 736.28, 650.0], ["TopMetal1", 736.28, 750.0], ["TopMetal1", 736.28, 850.0],
  ["TopMetal1", 811.88, 50.0], ["TopMetal1", 811.88, 150.0], ["TopMetal1", 811.88, 250.0], ["TopMetal1", 811.88, 350.0],
  ["TopMetal1", 811.88, 450.0], ["TopMetal1", 811.88, 550.0], ["TopMetal1", 811.88, 650.0], ["TopMetal1", 811.88, 750.0],
  ["TopMetal1", 811.88, 850.0], ["TopMetal1", 887.48, 50.0], ["TopMetal1", 887.48, 150.0], ["TopMetal1", 887.48, 250.0],
  ["TopMetal1", 887.48, 350.0], ["TopMetal1", 887.48, 450.0], ["TopMetal1", 887.48, 550.0], ["TopMetal1", 887.48, 650.0],
  ["TopMetal1", 887.48, 750.0], ["TopMetal1", 887.48, 850.0], ["TopMetal1", 963.08, 50.0], ["TopMetal1", 963.08, 150.0],
  ["TopMetal1", 963.08, 250.0], ["TopMetal1", 963.08, 350.0], ["TopMetal1", 963.08, 450.0], ["TopMetal1", 963.08, 550.0],
  ["TopMetal1", 963.08, 650.0], ["TopMetal1", 963.08, 750.0], ["TopMetal1", 963.08, 850.0], ["TopMetal1", 1038.68, 50.0],
  ["TopMetal1", 1038.68, 150.0], ["TopMetal1", 1038.68, 250.0], ["TopMetal1", 1038.68, 350.0], ["TopMetal1", 1038.68, 450.0],
  ["TopMetal1", 1038.68, 550.0], ["TopMetal1", 1038.68, 650.0], ["TopMetal1", 1038.68, 750.0], ["TopMetal1", 1038.68, 850.0],
  ["TopMetal1", 1114.28, 50.0], ["TopMetal1", 1114.28, 150.0], ["TopMetal1", 1114.28, 250.0], ["TopMetal1", 1114.28, 350.0],
  ["TopMetal1", 1114.28, 450.0], ["TopMetal1", 1114.28, 550.0], ["TopMetal1", 1114.28, 650.0], ["TopMetal1", 1114.28, 750.0],
  ["TopMetal1", 1114.28, 850.0], ["TopMetal1", 1189.88, 50.0], ["TopMetal1", 1189.88, 150.0], ["TopMetal1", 1189.88, 250.0],
  ["TopMetal1", 1189.88, 350.0], ["TopMetal1", 1189.88, 450.0], ["TopMetal1", 1189.88, 550.0], ["TopMetal1", 1189.88, 650.0],
  ["TopMetal1", 1189.88, 750.0], ["TopMetal1", 1189.88, 850.0], ["TopMetal1", 1265.48, 50.0], ["TopMetal1", 1265.48, 150.0],
  ["TopMetal1", 1265.48, 250.0], ["TopMetal1", 1265.48, 350.0], ["TopMetal1", 1265.48, 450.0], ["TopMetal1", 1265.48, 550.0],
  ["TopMetal1", 1265.48, 650.0], ["TopMetal1", 1265.48, 750.0], ["TopMetal1", 1265.48, 850.0], ["TopMetal1", 1341.08, 50.0],
  ["TopMetal1", 1341.08, 150.0], ["TopMetal1", 1341.08, 250.0], ["TopMetal1", 1341.08, 350.0], ["TopMetal1", 1341.08, 450.0],
  ["TopMetal1", 1341.08, 550.0], ["TopMetal1", 1341.08, 650.0], ["TopMetal1", 1341.08, 750.0], ["TopMetal1", 1341.08, 850.0]
]
sources.VSS = [
  ["TopMetal1", 47.88, 100.0], ["TopMetal1", 47.88, 200.0], ["TopMetal1", 47.88, 300.0], ["TopMetal1", 47.88, 400.0],
  ["TopMetal1", 47.88, 500.0], ["TopMetal1", 47.88, 600.0], ["TopMetal1", 47.88, 700.0], ["TopMetal1", 47.88, 800.0],
  ["TopMetal1", 47.88, 900.0], ["TopMetal1", 123.48, 100.0], ["TopMetal1", 123.48, 200.0], ["TopMetal1", 123.48, 300.0],
  ["TopMetal1", 123.48, 400.0], ["TopMetal1", 123.48, 500.0], ["TopMetal1", 123.48, 600.0], ["TopMetal1", 123.48, 700.0],
  ["TopMetal1", 123.48, 800.0], ["TopMetal1", 123.48, 900.0], ["TopMetal1", 199.08, 100.0], ["TopMetal1", 199.08, 200.0],
  ["TopMetal1", 199.08, 300.0], ["TopMetal1", 199.08, 400.0], ["TopMetal1", 199.08, 500.0], ["TopMetal1", 199.08, 600.0],
  ["TopMetal1", 199.08, 700.0], ["TopMetal1", 199.08, 800.0], ["TopMetal1", 199.08, 900.0], ["TopMetal1", 274.68, 100.0],
  ["TopMetal1", 274.68, 200.0], ["TopMetal1", 274.68, 300.0], ["TopMetal1", 274.68, 400.0], ["TopMetal1", 274.68, 500.0],
  ["TopMetal1", 274.68, 600.0], ["TopMetal1", 274.68, 700.0], ["TopMetal1", 274.68, 800.0], ["TopMetal1", 274.68, 900.0],
  ["TopMetal1", 350.28, 100.0], ["TopMetal1", 350.28, 200.0], ["TopMetal1", 350.28, 300.0], ["TopMetal1", 350.28, 400.0],
  ["TopMetal1", 350.28, 500.0], ["TopMetal1", 350.28, 600.0], ["TopMetal1", 350.28, 700.0], ["TopMetal1", 350.28, 800.0],
  ["TopMetal1", 350.28, 900.0], ["TopMetal1", 425.88, 100.0], ["TopMetal1", 425.88, 200.0], ["TopMetal1", 425.88, 300.0],
  ["TopMetal1", 425.88, 400.0], ["TopMetal1", 425.88, 500.0], ["TopMetal1", 425.88, 600.0], ["TopMetal1", 425.88, 700.0],
  ["TopMetal1", 425.88, 800.0], ["TopMetal1", 425.88, 900.0], ["TopMetal1", 501.48, 100.0], ["TopMetal1", 501.48, 200.0],
  ["TopMetal1", 501.48, 300.0], ["TopMetal1", 501.48, 400.0], ["TopMetal1", 501.48, 500.0], ["TopMetal1", 501.48, 600.0],
  ["TopMetal1", 501.48, 700.0], ["TopMetal1", 501.48, 800.0], ["TopMetal1", 501.48, 900.0], ["TopMetal1", 577.08, 100.0],
  ["TopMetal1", 577.08, 200.0], ["TopMetal1", 577.08, 300.0], ["TopMetal1", 577.08, 400.0], ["TopMetal1", 577.08, 500.0],
  ["TopMetal1", 577.08, 600.0], ["TopMetal1", 577.08, 700.0], ["TopMetal1", 577.08, 800.0], ["TopMetal1", 577.08, 900.0],
  ["TopMetal1", 652.68, 100.0], ["TopMetal1", 652.68, 200.0], ["TopMetal1", 652.68, 300.0], ["TopMetal1", 652.68, 400.0],
  ["TopMetal1", 652.68, 500.0], ["TopMetal1", 652.68, 600.0], ["TopMetal1", 652.68, 700.0], ["TopMetal1", 652.68, 800.0],
  ["TopMetal1", 652.68, 900.0], ["TopMetal1", 728.28, 100.0], ["TopMetal1", 728.28, 200.0], ["TopMetal1", 728.28, 300.0],
  ["TopMetal1", 728.28, 400.0], ["TopMetal1", 728.28, 500.0], ["TopMetal1", 728.28, 600.0], ["TopMetal1", 728.28, 700.0],
  ["TopMetal1", 728.28, 800.0], ["TopMetal1", 728.28, 900.0], ["TopMetal1", 803.88, 100.0], ["TopMetal1", 803.88, 200.0],
  ["TopMetal1", 803.88, 300.0], ["TopMetal1", 803.88, 400.0], ["TopMetal1", 803.88, 500.0], ["TopMetal1", 803.88, 600.0],
  ["TopMetal1", 803.88, 700.0], ["TopMetal1", 803.88, 800.0], ["TopMetal1", 803.88, 900.0], ["TopMetal1", 879.48, 100.0],
  ["TopMetal1", 879.48, 200.0], ["TopMetal1", 879.48, 300.0], ["TopMetal1", 879.48, 400.0], ["TopMetal1", 879.48, 500.0],
  ["TopMetal1", 879.48, 600.0], ["TopMetal1", 879.48, 700.0], ["TopMetal1", 879.48, 800.0], ["TopMetal1", 879.48, 900.0],
  ["TopMetal1", 955.08, 100.0], ["TopMetal1", 955.08, 200.0], ["TopMetal1", 955.08, 300.0], ["TopMetal1", 955.08, 400.0],
  ["TopMetal1", 955.08, 500.0], ["TopMetal1", 955.08, 600.0], ["TopMetal1", 955.08, 700.0], ["TopMetal1", 955.08, 800.0],
  ["TopMetal1", 955.08, 900.0], ["TopMetal1", 1030.68, 100.0], ["TopMetal1", 1030.68, 200.0], ["TopMetal1", 1030.68, 300.0],
  ["TopMetal1", 1030.68, 400.0], ["TopMetal1", 1030.68, 500.0], ["TopMetal1", 1030.68, 600.0], ["TopMetal1", 1030.68, 700.0],
  ["TopMetal1", 1030.68, 800.0], ["TopMetal1", 1030.68, 900.0], ["TopMetal1", 1106.28, 100.0], ["TopMetal1", 1106.28, 200.0],
  ["TopMetal1", 1106.28, 300.0], ["TopMetal1", 1106.28, 400.0], ["TopMetal1", 1106.28, 500.0], ["TopMetal1", 1106.28, 600.0],
  ["TopMetal1", 1106.28, 700.0], ["TopMetal1", 1106.28, 800.0], ["TopMetal1", 1106.28, 900.0], ["TopMetal1", 1181.88, 100.0],
  ["TopMetal1", 1181.88, 200.0], ["TopMetal1", 1181.88, 300.0], ["TopMetal1", 1181.88, 400.0], ["TopMetal1", 1181.88, 500.0],
  ["TopMetal1", 1181.88, 600.0], ["TopMetal1", 1181.88, 700.0], ["TopMetal1", 1181.88, 800.0], ["TopMetal1", 1181.88, 900.0],
  ["TopMetal1", 1257.48, 100.0], ["TopMetal1", 1257.48, 200.0], ["TopMetal1", 1257.48, 300.0], ["TopMetal1", 1257.48, 400.0],
  ["TopMetal1", 1257.48, 500.0], ["TopMetal1", 1257.48, 600.0], ["TopMetal1", 1257.48, 700.0], ["TopMetal1", 1257.48, 800.0],
  ["TopMetal1", 1257.48, 900.0], ["TopMetal1", 1333.08, 100.0], ["TopMetal1", 1333.08, 200.0], ["TopMetal1", 1333.08, 300.0],
  ["TopMetal1", 1333.08, 400.0], ["TopMetal1", 1333.08, 500.0], ["TopMetal1", 1333.08, 600.0], ["TopMetal1", 1333.08, 700.0],
  ["TopMetal1", 1333.08, 800.0], ["TopMetal1", 1333.08, 900.0]
]
