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

# Sign-off's parasitics serve only when they were extracted from this very
# database. Parasitics of the repaired block leave nets of this one without
# annotation, and the final report's extraction of this database is used
# instead. Nothing is extracted in this session before the database is
# written, because extraction drops the router's patches from the wires.
set spef_dir    [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set slow_spef   $spef_dir/slow_1p08V_125C.spef
set fast_spef   $spef_dir/fast_1p32V_m40C.spef
set parasitics  ""
if {$spef_dir ne "" && [file exists $slow_spef] && [file exists $fast_spef]} {
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {[regexp {Not annotated:\s*0\b} $annotation] || ![regexp {Not annotated} $annotation]} {
    set parasitics "sign-off"
  } else {
    puts "Sign-off parasitics do not match this database:\n$annotation"
  }
}
if {$parasitics eq ""} {
  read_spef $::env(RESULTS_DIR)/../base/6_final.spef
  set parasitics "final report"
}
utl::info FLW 961 "ECO parasitics: $parasitics."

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

remove_fillers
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

# The detailed router of this release stops with DRT-1010 (unsupported
# non-orthogonal wire) on wires that it wrote in an earlier session, so it
# cannot route the touched nets among the old ones. Once the repair has
# touched anything, every signal net is routed again from global routing on,
# with the flow's own layer settings.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[dict size $touched_nets] > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -congestion_iterations 30 -verbose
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
