# =============================================================================
# sram_macros.tcl
# SRAM masters, instances and store layout of a level
# =============================================================================

# PDM_SRAM_MASTERS, PDM_SRAM_INSTANCES and PDM_STORE_LAYOUT name another
# level's macros. Unset, they give those of releases 1.3, 1.4 and 2.0. The
# store's master comes first and the phase store's last.
proc sram_setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

proc sram_masters {} {
  return [sram_setting PDM_SRAM_MASTERS {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}]
}

proc sram_instances {} {
  return [sram_setting PDM_SRAM_INSTANCES {
    u_store.u_store_x0.u_macro u_store.u_store_x1.u_macro u_store.u_store_y0.u_macro u_store.u_store_y1.u_macro
    u_unwrap.u_phase_store.u_macro}]
}

# column: four store macros in one column at the west edge
# edges:  one store macro along the north edge and one along the south edge
proc store_layout {} {
  set layout [sram_setting PDM_STORE_LAYOUT column]
  if {$layout ni {column edges}} {
    error "PDM_STORE_LAYOUT must be column or edges, not '$layout'"
  }
  return $layout
}

proc sram_liberty {master corner} {
  return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$corner.lib
}

# A macro without its Liberty model is a black box to the timer, and every
# path through it goes untimed without a message. Returns the masters of the
# loaded block's macros that the list leaves out.
proc unlisted_macros {} {
  set unlisted {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni [sram_masters] && [$master getName] ni $unlisted} {
      lappend unlisted [$master getName]
    }
  }
  return $unlisted
}
