# =============================================================================
# eco_clock.tcl
# clk_cfg delay chain fitted on the extracted block
# =============================================================================

# clock_balance.tcl sizes the chain at the clk_cfg root from late arrivals on
# placement parasitics. Sign-off takes the mean of early and late arrival on
# its extraction, and there the clk_cfg registers of release 1.2 came 0.138 ns
# after the core mean at the slow corner. This session reads the ECO stage's
# extraction with sign-off's rules and removes the number of chain buffers
# that leaves the smaller offset at the worse of the two corners. Only the
# chain net that takes over the tree root is routed again.
#
# It runs on the written database of the ECO stage, because extraction drops
# the router's patches from the wires (run 43 failed sign-off's routing check
# with 7,801 Metal2 minimum-area markers when the extraction ran inside the
# ECO session before the database was written).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] spares_check.tcl]

# -----------------------------------------------------------------------------
# Clock means on the extraction
# -----------------------------------------------------------------------------

# PDM_CONSTRAINTS names the constraint set, by default the 135 MHz one.
set constraint_set [expr {[info exists ::env(PDM_CONSTRAINTS)] && $::env(PDM_CONSTRAINTS) ne "" ?
                          $::env(PDM_CONSTRAINTS) : "flow/constraints"}]

# mean_clock_arrival gives sign-off's measure, the mean over the registers of
# the midpoint between early and late arrival.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $constraint_set/pdm_flow.sdc
set_propagated_clock [all_clocks]
read_signoff_parasitics $::env(RESULTS_DIR)/6_0_eco

set offsets [dict create]
foreach corner {slow fast} {
  dict set offsets $corner [expr {[mean_clock_arrival clk_cfg $corner] - [mean_clock_arrival clk_core $corner]}]
}

# -----------------------------------------------------------------------------
# Delay chain
# -----------------------------------------------------------------------------

# The chain runs from the clk_cfg port net, which also feeds the test clock
# mux, to the root of the clk_cfg tree.
set chain {}
set net [[$block findBTerm clk_cfg] getNet]
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clock_cfg_delay* [[$iterm getInst] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} break
  lappend chain $next
  set net [[$next findITerm X] getNet]
}
if {[llength $chain] == 0} {
  utl::error FLW 985 "No clock_cfg_delay chain at the clk_cfg port."
}

# Midpoint of early and late arrival of the rising clk_cfg edge, in ns
proc pin_arrival {name corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk_cfg $corner]]
}

set first [lindex $chain 0]
set last  [lindex $chain end]
set steps [dict create]
foreach corner {slow fast} {
  set span [expr {[pin_arrival [$last getName]/X $corner] - [pin_arrival [$first getName]/A $corner]}]
  dict set steps $corner [expr {$span / [llength $chain]}]
}

set removed  0
set smallest ""
for {set count 0} {$count < [llength $chain]} {incr count} {
  set worst 0.0
  foreach corner {slow fast} {
    set left [expr {abs([dict get $offsets $corner] - $count * [dict get $steps $corner])}]
    set worst [expr {max($worst, $left)}]
  }
  if {$smallest eq "" || $worst < $smallest - 1e-4} {
    set removed  $count
    set smallest $worst
  }
}

utl::info FLW 986 [format "Clock chain: %d buffers of %.3f ns slow, %.3f ns fast, clk_cfg mean less core mean %.3f ns slow, %.3f ns fast." \
  [llength $chain] [dict get $steps slow] [dict get $steps fast] [dict get $offsets slow] [dict get $offsets fast]]

# An early clk_cfg tree would need buffers placed and legalized on the routed
# block, so it is only reported. clock_balance.tcl errs the other way.
if {-[dict get $offsets slow] > [dict get $steps slow] / 2} {
  utl::warn FLW 987 "Clock chain: clk_cfg tree early, chain left as built."
}

# -----------------------------------------------------------------------------
# Chain change and rerouting
# -----------------------------------------------------------------------------

if {$removed == 0} {
  utl::info FLW 988 "Clock chain: no buffer removed."
  exit
}

# A removed buffer hands the loads of its output net to its input net, and
# that net loses its wire.
remove_fillers
global_route -start_incremental
for {set count 0} {$count < $removed} {incr count} {
  set inst   [lindex $chain end]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set chain  [lrange $chain 0 end-1]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  if {[$output getNonDefaultRule] ne "NULL"} {
    $input setNonDefaultRule [$output getNonDefaultRule]
  }
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
}
global_route -end_incremental

# A router stop or a violation leaves the database as the ECO session wrote it.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_clock_drc.rpt -verbose 1]
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set log [utl::teeStringEnd]
if {!$failed && [check_antennas] > 0} {
  repair_antennas
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
}
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $log] end]
if {$failed || $violations ne "0" || [check_antennas] > 0} {
  utl::warn FLW 989 "Clock chain: rerouting left [expr {$failed ? $message : "$violations violations or antenna misses"}], the database stays as the ECO session wrote it."
  exit
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
source [file join [file dirname [file normalize [info script]]] spares_check.tcl]
write_db $::env(RESULTS_DIR)/6_1_fill.odb

set expected [dict map {corner offset} $offsets {
  expr {$offset - $removed * [dict get $steps $corner]}
}]
utl::info FLW 988 [format "Clock chain: %d buffers removed, clk_cfg mean less core mean expected %.3f ns slow, %.3f ns fast." \
  $removed [dict get $expected slow] [dict get $expected fast]]

# The routed rounds read this extraction.
extract_as_signoff $::env(RESULTS_DIR)/6_0_eco
