# =============================================================================
# eco.tcl
# Timing repair and rerouting of the routed block
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

# -----------------------------------------------------------------------------
# Global routing of the routed placement
# -----------------------------------------------------------------------------

# The repair works on global-routing parasitics, with the capacitance scaled
# by corner as sign-off scales it (LAYER_PARASITICS_FILE). Extracted
# parasitics let it only resize, since it finds no Steiner tree to rebuffer a
# routed net along (RSZ-0075). Placement estimates miss the nets that run
# round the SRAMs: in run 19 a fanout buffer that the repair had sized for
# 0.12 pF drove 0.27 pF, round the X1 and Y1 pair. Sign-off's parasitics are
# not read, because a run on an earlier database names its nets alike
# (_NNNNN_) and annotated every net of a new one with wrong values (run 17).
#
# Every signal net is routed again. Rerouting only the touched nets stopped
# the detailed router with DRT-1010 (non-orthogonal wire) on wires of an
# earlier session, and with DRT-1231 on a pin of a moved cell (run 17).
remove_fillers
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
report_corners "Before"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

lassign [snapshot] places_before pins_before

# Capacitance is repaired to 35% below the limit here. At the flow's 20%
# the repair left a buffer that sign-off read at 327.9 fF against 300 fF
# after detailed routing (run 22).
set ::env(CAP_MARGIN) 35
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# The buffers that repair_design inserts for fanout and capacitance are sized
# before their nets have a route. In run 35 one such sg13g2_buf_1 drove 0.16 pF
# round the SRAM column to two SRAM data inputs, 1.49 ns of slew against their
# 0.595 ns, and nothing after it looked at slew again. A second pass reads the
# incremental global route of those nets.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup
repair_timing_helper -hold

# In scan shift both crossings between the register port and the core run
# on one clock, and the flow, which repairs the functional mode only, left
# the status word 0.03 ns short of hold there (run 19) and the configuration
# snapshot 0.011 ns short, on registers placed side by side (run 27). Each
# data input of both capture registers gets a delay cell. In functional mode
# both crossings are bounded by set_max_delay alone, far from this delay.
set count 0
foreach pin [get_pins {u_regs.core_status_q*/D u_cfg_rx.config_q*/D}] {
  incr count
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
    -buffer_name crossing_hold_$count -net_name crossing_hold_net_$count
}

# A net that reaches SRAM inputs in channel X and in channel Y runs round
# the X1 and Y1 pair, and detailed routing drew such a net longer than its
# global route (run 20: write address bit 4, 1,253 um, 0.85 ns of slew at
# the SRAM pins against their 0.595 ns). The pins of each channel get a
# buffer of their own beside them.
proc sram_channel {inst} {
  if {![[$inst getMaster] isBlock]} {
    return ""
  }
  if {[string match *u_store_x* [$inst getName]]} {
    return X
  }
  if {[string match *u_store_y* [$inst getName]]} {
    return Y
  }
  return ""
}

set split 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set channels [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set channel [sram_channel [$iterm getInst]]
    if {$channel ne ""} {
      dict lappend channels $channel $iterm
    }
  }
  if {[dict size $channels] < 2} continue
  dict for {channel iterms} $channels {
    set names {}
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set count [llength $iterms]
    set dbu   [$block getDbUnitsPerMicron]
    incr split
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins [get_pins $names] \
      -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
      -buffer_name sram_channel_$split -net_name sram_channel_net_$split
  }
}
utl::info FLW 963 "ECO: $split buffers for SRAM inputs shared by both channels."

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

lassign [snapshot] places_after pins_after

set touched_cells 0
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    incr touched_cells
  }
}
set touched_nets 0
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    incr touched_nets
  }
}
utl::info FLW 962 "ECO touched $touched_cells cells and $touched_nets nets."

estimate_parasitics -global_routing
report_corners "Repaired"

# -----------------------------------------------------------------------------
# Detailed routing, antennas and fill
# -----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rules again.
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
source [file join [file dirname [file normalize [info script]]] spares_check.tcl]

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

# Extraction drops the router's patches from the wires, which leaves Metal2 to
# Metal4 short of their minimum area, so the database is written first.
write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

extract_as_signoff $::env(RESULTS_DIR)/6_0_eco
report_corners "After"
