# =============================================================================
# check_gpl.tcl
# Constraint, macro and supply checks after global placement
# =============================================================================
# Environment: CHECK_ODB, CHECK_MODE, CHECK_SDC, and PDM_SRAM_MASTERS and
# PDM_SRAM_INSTANCES for another level's macros (see scripts/sram_macros.tcl).
# Prints PASS or FAIL lines and exits non-zero on any failure.

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $::env(CHECK_MODE): $message"
  incr failures
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Libraries, both corners
# -----------------------------------------------------------------------------

source scripts/sram_macros.tcl
set cell_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

define_corners slow fast
read_liberty -corner slow $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro [sram_masters] {
  read_liberty -corner slow [sram_liberty $macro slow_1p08V_125C]
  read_liberty -corner fast [sram_liberty $macro fast_1p32V_m55C]
}
foreach master [unlisted_macros] {
  fail "macro master $master has no Liberty model, it is not in PDM_SRAM_MASTERS"
}

# Names that match nothing appear as STA warnings in this session's log.
read_sdc $::env(CHECK_SDC)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# no_clock, unconstrained endpoints, loops and generated clocks; inputs without
# a delay are the asynchronous ones and carry a bound instead. The timer lists
# an endpoint that only such a bound reaches as unconstrained, so each listed
# endpoint is looked up again.
set errors [sta::check_timing_cmd 0 0 0 1 1 1 1]
foreach error $errors {
  set objects [lrange $error 1 end]
  if {[string match "*unconstrained endpoints*" [lindex $error 0]]} {
    set open {}
    foreach pin $objects {
      set ends [find_timing_paths -to [get_pins $pin] -path_delay max]
      if {[llength $ends] == 0 || [sta::time_sta_ui [[lindex $ends 0] slack]] > 1e9} {
        lappend open $pin
      }
    }
    if {[llength $open] > 0} {
      fail "[llength $open] unconstrained endpoints: [lrange $open 0 4]"
    }
    puts "Endpoints bounded by set_max_delay alone: [expr {[llength $objects] - [llength $open]}]"
    continue
  }
  fail "[lindex $error 0] [lrange $objects 0 4]"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set boxes  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set expected [sram_instances]
if {[llength $boxes] != 2 * [llength $expected]} {
  fail "expected [llength $expected] macros, found [expr {[llength $boxes] / 2}]"
}
foreach name $expected {
  if {![dict exists $boxes $name]} {
    fail "no macro $name"
  }
}
foreach name [dict keys $boxes] {
  if {$name ni $expected} {
    fail "macro $name is not one of PDM_SRAM_INSTANCES"
  }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$unconnected < 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins unconnected"
}

# Cells are not on their rows before legalization, so only the fixed ones are
# traced through the grid here.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures > 0} {
  puts "FAIL: $::env(CHECK_MODE): $failures problems"
  exit 1
}
puts "PASS: $::env(CHECK_MODE): constraints, macros and supplies"
