# =============================================================================
# layer_rc.tcl
# Wire parasitics of the estimates, scaled by corner
# =============================================================================

# Fitted to run 23's routed block, extracted with sign-off's rules at nominal
# RC (scripts/fit_layer_rc.py, 36,319 nets). The platform's own figures give
# Metal5 half its extracted capacitance, so the long nets over the SRAM column
# read 0.6 to 0.8 ns fast at global route (run 23, runs/015).
set layer_rc {
  Metal1  0.844  0.134
  Metal2  0.495  0.134
  Metal3  0.505  0.163
  Metal4  0.459  0.135
  Metal5  0.474  0.179
}

# Sign-off scales the capacitance of its extraction by corner and keeps the
# resistance. Units are kohm/um and pF/um.
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer ohms femtofarads} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$ohms * 1e-3}] \
      -capacitance [expr {$femtofarads * 1e-3 * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 20.0e-3
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 4.0e-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 2.2e-3

  set_wire_rc -corner $corner -signal -resistance 0.490e-3 -capacitance [expr {0.155e-3 * $scale}]
  set_wire_rc -corner $corner -clock  -resistance 0.499e-3 -capacitance [expr {0.148e-3 * $scale}]
}
