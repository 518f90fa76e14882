# =============================================================================
# sram_budget.tcl
# SRAM clock offsets and their setup and hold
# =============================================================================
# openroad -exit pdm150/scripts/sram_budget.tcl with BUDGET_ODB, BUDGET_SPEF,
# BUDGET_CORNER (slow, typ or fast), BUDGET_CELL_LIB and PDM_CONSTRAINTS set,
# and PDM_SRAM_MASTERS and PDM_SRAM_INSTANCES for another level's macros (see
# scripts/sram_macros.tcl). Prints one BUDGET line for each SRAM, and BUDGET
# FAIL when a figure cannot be read, a slack is negative or the SRAMs are not
# those expected.

set ::project [pwd]
set ::mode    func

proc fail {message} {
  puts "BUDGET FAIL: $message"
  exit 1
}

foreach name {BUDGET_ODB BUDGET_SPEF BUDGET_CORNER BUDGET_CELL_LIB PDM_CONSTRAINTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(BUDGET_CORNER)
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $sram_corners $corner]} {
  fail "BUDGET_CORNER must be slow, typ or fast, not '$corner'"
}

# -----------------------------------------------------------------------------
# Libraries, database, parasitics and constraints
# -----------------------------------------------------------------------------

source $::project/scripts/sram_macros.tcl
read_liberty $::env(BUDGET_CELL_LIB)
foreach macro [sram_masters] {
  read_liberty [sram_liberty $macro [dict get $sram_corners $corner]]
}
read_db $::env(BUDGET_ODB)
foreach master [unlisted_macros] {
  fail "macro master $master has no Liberty model, it is not in PDM_SRAM_MASTERS"
}

set spef_file $::env(BUDGET_SPEF)
proc load_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef_file] 1]
  read_spef $::spef_file
  sta::set_path_divider /
}
load_parasitics
source $::project/scripts/mode_sdc.tcl

# Port loads and drivers reach the reduced nets only once the SPEF is read again
load_parasitics

# -----------------------------------------------------------------------------
# Offsets and slacks
# -----------------------------------------------------------------------------

proc number {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set value [get_property $pin arrival_max_rise]
  if {[number $value] && ![string match *u_macro* [get_full_name $pin]]} {
    lappend arrivals $value
  }
}
if {[llength $arrivals] == 0} {
  fail "no register clock arrival on clk_core"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

set found [lsort [lmap inst [get_cells -hierarchical *u_macro] {get_full_name $inst}]]
if {$found ne [lsort [sram_instances]]} {
  fail "the SRAMs are $found, expected [lsort [sram_instances]]"
}

set failures 0
puts [format "BUDGET %-5s %-30s %8s %8s %8s %8s %8s %8s" corner macro clock offset in_setup in_hold rd_setup rd_hold]
foreach inst [get_cells -hierarchical *u_macro] {
  set name [get_full_name $inst]
  set clock_pins [get_pins -quiet [list $name/A_CLK $name/B_CLK]]
  set clock [tcl::mathfunc::min {*}[lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
  set inputs [get_pins -quiet $name/* -filter "direction == input"]
  set inputs [lsearch -all -inline -not -regexp [lmap pin $inputs {get_full_name $pin}] {_CLK$}]
  set outputs [get_pins -quiet $name/*DOUT*]
  set in_setup [worst_slack -path_delay max -to [get_pins $inputs]]
  set in_hold  [worst_slack -path_delay min -to [get_pins $inputs]]
  set rd_setup [worst_slack -path_delay max -through $outputs]
  set rd_hold  [worst_slack -path_delay min -through $outputs]
  foreach value [list $clock $in_setup $in_hold $rd_setup $rd_hold] {
    if {![number $value]} {
      puts "BUDGET FAIL: $corner $name: a figure could not be read"
      incr failures
      continue
    }
  }
  foreach value [list $in_setup $in_hold $rd_setup $rd_hold] {
    if {[number $value] && $value < 0} {
      incr failures
    }
  }
  puts [format "BUDGET %-5s %-30s %8.3f %+8.3f %+8.3f %+8.3f %+8.3f %+8.3f" $corner $name $clock \
    [expr {$clock - $mean}] $in_setup $in_hold $rd_setup $rd_hold]
}
puts [format "BUDGET %-5s %-30s %8.3f" $corner "register mean" $mean]
if {$failures > 0} {
  fail "$corner: $failures figures negative or unread"
}
puts "BUDGET PASS: $corner"
