# =============================================================================
# eco_routed.tcl
# Timing repair on the extracted routed block
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

# ECO_MODE shift times the block with the scan-shift constraints. There
# clk_cfg drives both trees, so the captures from one tree into the other and
# the register port's outputs get hold checks that the flow's own constraints
# leave out. Only hold is repaired then.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] spares_check.tcl]

# -----------------------------------------------------------------------------
# Timing as sign-off reads it
# -----------------------------------------------------------------------------

# PDM_CONSTRAINTS names the constraint set, by default the 135 MHz one.
set constraint_set [expr {[info exists ::env(PDM_CONSTRAINTS)] && $::env(PDM_CONSTRAINTS) ne "" ?
                          $::env(PDM_CONSTRAINTS) : "flow/constraints"}]

# The port budgets take the register nearest the mean clock arrival as their
# reference, so the constraints are read from the project, not as the flow
# wrote them at the clock tree, and only once the extraction is in. Run 39's
# written file kept a register 0.056 ns late on the extraction, and its
# stream inputs read that much less setup than sign-off's. The extraction is
# read again after the constraints for the port loads.
read_signoff_parasitics $::env(RESULTS_DIR)/6_0_eco
set ::clock_tree_built 1
read_sdc $constraint_set/[expr {$mode eq "shift" ? "pdm_shift.sdc" : "pdm_flow.sdc"}]
set_propagated_clock [all_clocks]
read_signoff_parasitics $::env(RESULTS_DIR)/6_0_eco
report_corners "Extracted $mode"
set setup_before [worst_slack slow max]
set hold_before  [expr {min([worst_slack slow min], [worst_slack fast min])}]
set slew_before  [sta::max_slew_violation_count]

# The round runs only where the extraction finds a setup miss, less hold
# than the sign-off margin that the flow keeps, or a pin over its slew limit.
if {$setup_before >= 0.0 && $hold_before >= 0.02 && $slew_before == 0} {
  utl::info FLW 970 "Routed block meets setup and hold on its extraction in mode $mode, no repair round."
  exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Sizing first. The repair finds no Steiner tree on an extracted net, so it
# cannot buffer one for setup. Hold buffers go only where a path needs them.
remove_fillers
global_route -start_incremental
lassign [snapshot] places_before pins_before

# Detailed routing can leave a long net to an SRAM input just over the pin's
# slew limit (run 68: two write data pins of the X store SRAM at 0.606 ns
# against 0.595 ns, 470 um from their buffer). repair_design reads the
# global route there and found nothing, so the driver of each pin that the
# extraction puts over its limit takes the next drive strength of its kind.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set pins {}
  foreach {-> name} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $report] {
    lappend pins $name
  }
  return $pins
}

proc stronger_master {name} {
  if {![regexp {^(.*_)([0-9]+)$} $name -> stem strength]} {
    return ""
  }
  foreach step {2 4 8 16} {
    set master [[ord::get_db] findMaster $stem[expr {$strength * $step}]]
    if {$master ne "NULL"} {
      return [$master getName]
    }
  }
  return ""
}

if {$slew_before > 0} {
  set resized 0
  foreach name [slew_violators] {
    set pin [get_pins $name]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set master [stronger_master [[$inst getMaster] getName]]
      if {$master ne ""} {
        replace_cell [$inst getName] $master
        incr resized
      }
    }
  }
  utl::info FLW 977 "Routed repair: $resized drivers of pins over their slew limit resized."
}
if {$mode eq "func"} {
  repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin 0.03 -verbose

# Unchanged cells are locked, so that legalizing moves only resized and new
# cells and no other net loses its route.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places_before $name]} continue
  if {[lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

lassign [snapshot] places_after pins_after
set touched {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 971 "Routed repair touched [dict size $touched] nets."
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed routing of the touched nets
# -----------------------------------------------------------------------------

# The router can stop on a net that the repair did not touch, with a pin
# without access point (DRT-1231) or a non-orthogonal wire read from the
# database (DRT-1010). That net's wires are destroyed too and routing starts
# again.
proc net_of_message {log} {
  set block [ord::get_db_block]
  set names {}
  foreach {-> inst_name} [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $log] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
  }
  foreach {-> net_name} [regexp -all -inline {non-orthogonal wire[^\n]* on net (\S+)} $log] {
    lappend names $net_name
  }
  return [lsort -unique $names]
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_routed_${mode}_drc.rpt -verbose 1]
set routed 0
for {set attempt 1} {$attempt <= 4 && !$routed} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    set routed 1
    break
  }
  set names [net_of_message $log]
  utl::warn FLW 972 "Detailed routing stopped ($message), rerouting [llength $names] more nets: $names"
  if {[llength $names] == 0} break
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {!$routed} {
  utl::warn FLW 973 "Routed repair could not be routed, the block stays as the ECO stage left it."
  exit
}

set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $log] end]
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] > 0} {incr round} {
  repair_antennas
  utl::teeStringBegin
  detailed_route {*}$route_args
  set violations [lindex [regexp -all -inline {Number of violations = (\d+)} [utl::teeStringEnd]] end]
}
if {$violations ne "0" || [check_antennas] > 0} {
  utl::warn FLW 974 "Routed repair left $violations routing violations or antenna misses, the block stays as the ECO stage left it."
  exit
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
source [file join [file dirname [file normalize [info script]]] spares_check.tcl]
write_db $::env(RESULTS_DIR)/6_1_fill.routed.odb

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

extract_as_signoff $::env(RESULTS_DIR)/6_0_eco_routed
report_corners "Rerouted $mode"
set setup_after [worst_slack slow max]
set hold_after  [expr {min([worst_slack slow min], [worst_slack fast min])}]
set slew_after  [sta::max_slew_violation_count]

# The round is kept only where the sum of its setup miss and its hold miss
# below 0.02 ns shrank, or stayed and fewer pins are over their slew limit.
proc miss {setup hold} {
  return [expr {min($setup, 0.0) + min($hold - 0.02, 0.0)}]
}
set miss_before [miss $setup_before $hold_before]
set miss_after  [miss $setup_after $hold_after]
if {$miss_after > $miss_before || ($miss_after == $miss_before && $slew_after < $slew_before)} {
  file rename -force $::env(RESULTS_DIR)/6_1_fill.routed.odb $::env(RESULTS_DIR)/6_1_fill.odb
  foreach suffix {.spef _slow.spef _fast.spef} {
    file rename -force $::env(RESULTS_DIR)/6_0_eco_routed$suffix $::env(RESULTS_DIR)/6_0_eco$suffix
  }
  utl::info FLW 975 [format "Routed repair kept in mode $mode: setup %.3f to %.3f ns, hold %.3f to %.3f ns, %d to %d pins over their slew limit." \
    $setup_before $setup_after $hold_before $hold_after $slew_before $slew_after]
} else {
  utl::warn FLW 976 [format "Routed repair dropped in mode $mode: setup %.3f to %.3f ns, hold %.3f to %.3f ns, %d to %d pins over their slew limit." \
    $setup_before $setup_after $hold_before $hold_after $slew_before $slew_after]
}
