# =============================================================================
# eco.tcl
# Timing repair and rerouting of the routed block
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The repair works on placement parasitics. With extracted ones it can only
# resize, since it finds no Steiner tree to rebuffer a routed net along
# (RSZ-0075), and long nets need buffers. Detailed routing follows the
# global route within a few percent on this floorplan, so the estimate holds.
# Sign-off's parasitics are not read: a run on an earlier database names its
# nets alike (_NNNNN_), and in run 17 they annotated every net of a new
# database with wrong values. Nothing is extracted in this session before the
# database is written, because extraction drops the router's patches from
# the wires.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc report_corners {label} {
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
      set slack [expr {$path eq "" ? "none" : [format %.3f [sta::time_sta_ui [$path slack]]]}]
      puts [format "%-7s %s %s slack: %s ns" $label $corner $delay $slack]
    }
  }
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_corners "Before"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Cell places and each net's pins before the repair, to find what it touched.
proc snapshot {} {
  set places [dict create]
  set pins   [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return [list $places $pins]
}

# Global routing follows the repair from here, so that only the nets it
# touches are routed again.
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "full"}]
if {$reroute eq "incremental"} {
  global_route -start_incremental
}
estimate_parasitics -placement
lassign [snapshot] places_before pins_before

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

lassign [snapshot] places_after pins_after

# Nets whose pins changed, or whose cells moved or changed size, are the ones
# the repair touched.
set touched_cells {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    lappend touched_cells $name
  }
}
set touched_nets [dict create]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched_nets $name 1
  }
}
foreach name $touched_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
}
utl::info FLW 962 "ECO touched [llength $touched_cells] cells and [dict size $touched_nets] nets."

# -----------------------------------------------------------------------------
# Routing, antennas and fill
# -----------------------------------------------------------------------------

# Full, the default: every signal net is routed again from global routing
# on. Incremental (ECO_REROUTE=incremental): the touched nets lose their
# wires and get new guides among the others. In run 17 the detailed router
# stopped there with DRT-1231, a pin of a moved cell without access point,
# and earlier with DRT-1010 on wires of an earlier session.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[dict size $touched_nets] > 0} {
  if {$reroute eq "incremental"} {
    foreach name [dict keys $touched_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  } else {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -congestion_iterations 30 -verbose
  }
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  detailed_route {*}$route_args
}

# Rerouted long nets can break the antenna rules again.
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

# Extraction drops the router's patches from the wires, which leaves Metal2 to
# Metal4 short of their minimum area, so the database is written first.
write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_spef $::env(RESULTS_DIR)/6_0_eco.spef
report_corners "After"
