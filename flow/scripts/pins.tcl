# =============================================================================
# pins.tcl
# Pin regions on the die edges
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set halo  $::env(SRAM_HALO)

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box  [$inst getBBox]
      set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
      return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                   [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  utl::error FLW 911 "No macro matches $pattern."
}

proc bits {name high low} {
  set names {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc pin_region {edge from to names} {
  puts [format "Pins on %-6s %8.2f to %8.2f um: %d" $edge $from $to [llength $names]]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $from $to]
}

set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set keepout    [expr {$::env(KEEPOUT_FRACTION) * $die_height}]

lassign [macro_box *u_store_x0*]    x0_x1 x0_y1 x0_x2 x0_y2
lassign [macro_box *u_store_x1*]    x1_x1 x1_y1 x1_x2 x1_y2
lassign [macro_box *u_store_y0*]    y0_x1 y0_y1 y0_x2 y0_y2
lassign [macro_box *u_store_y1*]    y1_x1 y1_y1 y1_x2 y1_y2
lassign [macro_box *u_phase_store*] ph_x1 ph_y1 ph_x2 ph_y2

# -----------------------------------------------------------------------------
# Input stream, west edge
# -----------------------------------------------------------------------------

# Each channel's samples enter level with its channel; the handshake sits
# between the two, level with the backs of X1 and Y1.
pin_region left $x1_y2 $x0_y1 [bits in_data 63 32]
pin_region left $y0_y2 $y1_y1 [bits in_data 31 0]
pin_region left [expr {($y1_y1 + $y1_y2) / 2}] [expr {($x1_y1 + $x1_y2) / 2}] \
  {in_valid in_ready in_sweep_start}

# -----------------------------------------------------------------------------
# Output stream, east edge
# -----------------------------------------------------------------------------

pin_region right [expr {$ph_y2 + $halo}] [expr {$die_height - $keepout - $halo}] \
  [concat out_valid out_ready [bits out_data 63 0]]

# -----------------------------------------------------------------------------
# Register port, scan, clocks and resets, south edge
# -----------------------------------------------------------------------------

set south_from [expr {$y0_x2 + $halo}]
set south_to   [expr {$ph_x1 - $halo}]
set clock_at   [expr {max($die_width / 2, $south_from + 5.0)}]
set first      [expr {$clock_at + 10.0}]
set split      [expr {$first + 0.6 * ($south_to - $first)}]

pin_region bottom [expr {$clock_at - 5.0}] [expr {$clock_at + 5.0}] clk_core
pin_region bottom $first $split \
  [concat clk_cfg rst_cfg_n cfg_req cfg_we [bits cfg_addr 3 0] [bits cfg_wdata 31 0] [bits cfg_rdata 31 0] cfg_ack]
pin_region bottom $split $south_to \
  [concat rst_core_n scan_mode scan_en [bits scan_in 7 0] [bits scan_out 7 0]]
