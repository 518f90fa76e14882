# =============================================================================
# pdn.tcl
# Power grid on Metal1, Metal5 and TopMetal1
# =============================================================================

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SRAM array and periphery share the core supply.
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard-cell grid
# -----------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins; the chip's TopMetal2 grid lands
# on them, so nothing is drawn on TopMetal2.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

# Metal5 runs parallel to the rails and cannot feed them, so the rails rise
# straight to TopMetal1 and Metal5 straps serve the SRAMs only.
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0  -pitch 75.6 -offset 37.8 -spacing 4.0

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4. Metal5 straps cross them and rise
# to the TopMetal1 straps. A layout with other SRAMs names them in SRAM_MASTERS.
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {[info exists ::env(SRAM_MASTERS)]} {
  set sram_masters $::env(SRAM_MASTERS)
}

define_pdn_grid -name sram_grid -macro -cells $sram_masters \
  -grid_over_boundary -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.16 -offset 5.0 -spacing 2.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
