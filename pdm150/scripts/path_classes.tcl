# =============================================================================
# path_classes.tcl
# Worst setup paths by launching and capturing unit
# =============================================================================
# openroad -exit pdm150/scripts/path_classes.tcl with CLASS_ODB (a placed
# database), CLASS_SDC (a mode's constraints), CLASS_LIBS (folder of the
# standard-cell Liberty by corner) and CLASS_OUT (report) set,
# CLASS_PROPAGATED=1 on a database with its clock tree, and PDM_SRAM_MASTERS
# for another level's SRAM masters (see scripts/sram_macros.tcl).

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLASS FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set odb_file   [setting CLASS_ODB]
set sdc_file   [setting CLASS_SDC]
set cell_libs  [setting CLASS_LIBS]
set out_file   [setting CLASS_OUT]
set path_count [expr {[info exists ::env(CLASS_PATHS)] ? $::env(CLASS_PATHS) : 40000}]

# -----------------------------------------------------------------------------
# Libraries, database, estimates and constraints
# -----------------------------------------------------------------------------

source scripts/sram_macros.tcl

define_corners slow fast
read_liberty -corner slow $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro [sram_masters] {
  read_liberty -corner slow [sram_liberty $macro slow_1p08V_125C]
  read_liberty -corner fast [sram_liberty $macro fast_1p32V_m55C]
}

set revision ""
set handle [open $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib]
while {[gets $handle line] >= 0} {
  if {[regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)} $line -> revision]} break
}
close $handle

read_db $odb_file
foreach master [unlisted_macros] {
  puts "CLASS FAIL: macro master $master has no Liberty model, it is not in PDM_SRAM_MASTERS"
  exit 1
}
source flow/scripts/layer_rc.tcl

# From the clock tree on, the port delays follow the mean register arrival
# and clocks are propagated.
set propagated [expr {[info exists ::env(CLASS_PROPAGATED)] && $::env(CLASS_PROPAGATED)}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$propagated} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# Unit of a path end: the top-level instance of a register or macro, the
# SRAMs and clock gates by name, and ports by their prefix.
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    set name [get_full_name $pin]
    regexp {^([a-z]+_)} $name -> prefix
    return "port ${prefix}*"
  }
  set inst [get_full_name [$pin instance]]
  set parts [split $inst .]
  set unit [lindex $parts 0]
  if {[string match *u_macro* $inst]} {
    return "$unit.[lindex $parts 1]"
  }
  return $unit
}

proc net_length {net} {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL"} {
    return 0.0
  }
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($span) / $::dbu}]
}

# Cells, largest fanout and wire (half-perimeter of each net, um) of a path
proc path_shape {path_end} {
  set cells 0
  set fanout 0
  set wire 0.0
  set seen {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      incr cells
      set net [$pin net]
      if {$net ne "NULL" && $net ne ""} {
        set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
        set fanout [expr {max($fanout, $loads)}]
        set wire [expr {$wire + [net_length $net]}]
      }
    }
  }
  return [list $cells $fanout $wire]
}

set path_ends [find_timing_paths -path_delay max -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack -corner slow]

set classes [dict create]
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack]} continue
  set start_pin [get_property $path_end startpoint]
  set end_pin   [get_property $path_end endpoint]
  set class "[unit_of $start_pin] -> [unit_of $end_pin]"
  if {![dict exists $classes $class]} {
    lassign [path_shape $path_end] cells fanout wire
    dict set classes $class [dict create slack $slack count 0 failing 0 cells $cells fanout $fanout \
      wire $wire start [get_full_name $start_pin] end [get_full_name $end_pin]]
  }
  dict with classes $class {
    incr count
    if {$slack < 0} {
      incr failing
    }
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set rows {}
dict for {class entry} $classes {
  lappend rows [list [dict get $entry slack] $class $entry]
}
set rows [lsort -real -index 0 $rows]

set handle [open $out_file w]
puts $handle "# Worst setup path of each class at the slow corner, placement estimates"
puts $handle "# database $odb_file"
puts $handle "# constraints $sdc_file, cell Liberty revision $revision"
puts $handle [format "# %d endpoints read, clocks %s" [llength $path_ends] [expr {$propagated ? "propagated" : "ideal"}]]
puts $handle [format "%-44s %8s %6s %7s %5s %6s %8s  %s" class slack ends failing cells fanout wire_um "start / end"]
foreach row $rows {
  lassign $row slack class entry
  puts $handle [format "%-44s %8.3f %6d %7d %5d %6d %8.0f  %s / %s" $class $slack \
    [dict get $entry count] [dict get $entry failing] [dict get $entry cells] [dict get $entry fanout] \
    [dict get $entry wire] [dict get $entry start] [dict get $entry end]]
}
close $handle
puts "CLASS DONE: [dict size $classes] classes in $out_file"
