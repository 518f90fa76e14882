# =============================================================================
# clock_report.tcl
# Clock network arrivals, branch pairs, cells and power
# =============================================================================

set project [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "CLOCK REPORT FAIL: $message"
  exit 1
}

proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# Run as openroad -no_splash -threads 4 -exit scripts/clock_report.tcl with
# CLOCK_ODB, CLOCK_CORNER and CLOCK_OUT set, and CLOCK_MODE for the timing
# tables or CLOCK_ACTIVITY for the power tables. CLOCK_SPEF and
# CLOCK_CELL_LIBS are optional, PDM_CONSTRAINTS names the constraint set of
# the timing tables (default: flow/constraints) and PDM_SRAM_MASTERS the SRAM
# masters (see sram_macros.tcl).
set odb_file      [setting CLOCK_ODB]
set mode          [setting CLOCK_MODE]
set corner        [setting CLOCK_CORNER]
set spef_file     [setting CLOCK_SPEF]
set activity_file [setting CLOCK_ACTIVITY]
set out_dir       [setting CLOCK_OUT]

set corner_names [dict create \
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C} \
  typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C} \
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}]

if {$odb_file eq "" || ![file exists $odb_file]} {
  fail "CLOCK_ODB names no database: '$odb_file'"
}
if {$activity_file eq "" && $mode ni {func shift}} {
  fail "CLOCK_MODE must be func or shift, not '$mode'"
}
if {![dict exists $corner_names $corner]} {
  fail "CLOCK_CORNER must be slow, typ or fast, not '$corner'"
}
if {$spef_file ne "" && ![file exists $spef_file]} {
  fail "CLOCK_SPEF names no file: '$spef_file'"
}
if {$activity_file ne "" && ![file exists $activity_file]} {
  fail "CLOCK_ACTIVITY names no file: '$activity_file'"
}
if {$out_dir eq ""} {
  fail "CLOCK_OUT is not set"
}
foreach name {FLOW_HOME PDK_ROOT} {
  if {[setting $name] eq ""} {
    fail "$name is not set"
  }
}
set odb_file [file normalize $odb_file]
set out_dir  [file normalize $out_dir]
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Libraries and database
# -----------------------------------------------------------------------------

set stdcell_corner [dict get $corner_names $corner stdcell]
set sram_corner    [dict get $corner_names $corner sram]

# CLOCK_CELL_LIBS names a folder of standard-cell Liberty files by corner, by
# default the flow's own.
set cell_dir [setting CLOCK_CELL_LIBS]
if {$cell_dir eq ""} {
  set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
}
source $project/scripts/sram_macros.tcl
set liberty_files [list $cell_dir/sg13g2_stdcell_${stdcell_corner}.lib]
foreach macro [sram_masters] {
  lappend liberty_files [sram_liberty $macro $sram_corner]
}

foreach file $liberty_files {
  if {![file exists $file]} {
    fail "no Liberty file $file"
  }
  read_liberty $file
}
read_db $odb_file
foreach master [unlisted_macros] {
  fail "macro master $master has no Liberty model, it is not in PDM_SRAM_MASTERS"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Without a SPEF the flow's placement estimate is used, with the flow's own
# wire figures. layer_rc.tcl sets them for the named corners slow and fast,
# while this session holds one unnamed corner, so its calls are caught here
# and only those of the chosen corner are passed on. The flow has no typical
# corner, and its slow figures without their scale of 1.12 stand in for it.
namespace eval ::flow_rc {
  proc pass {command arguments} {
    set at     [lsearch -exact $arguments -corner]
    set source [lindex $arguments [expr {$at + 1}]]
    set arguments [lreplace $arguments $at [expr {$at + 1}]]
    if {$source ne ($::corner eq "fast" ? "fast" : "slow")} {
      return
    }
    set at [lsearch -exact $arguments -capacitance]
    if {$::corner eq "typ" && $at >= 0} {
      lset arguments [expr {$at + 1}] [expr {[lindex $arguments [expr {$at + 1}]] / 1.12}]
    }
    ::$command {*}$arguments
  }
  proc set_layer_rc {args} { pass set_layer_rc $args }
  proc set_wire_rc {args} { pass set_wire_rc $args }
  proc read_figures {file} { source $file }
}

proc load_parasitics {} {
  if {$::spef_file ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef_file] 1]
    read_spef $::spef_file
    sta::set_path_divider /
  } else {
    estimate_parasitics -placement
  }
}

if {$spef_file eq ""} {
  ::flow_rc::read_figures $project/flow/scripts/layer_rc.tcl
}
load_parasitics

# =============================================================================
# Clock network
# =============================================================================

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Timer pins by their database name, which keeps the netlist's escapes.
proc db_name {pin} {
  return [pin_name [sta::sta_to_db_pin $pin]]
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc is_clock_mux {inst} {
  return [expr {[$inst findITerm A0] ne "NULL" && [$inst findITerm A1] ne "NULL" \
    && [$inst findITerm S] ne "NULL"}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($width + $height) / $::dbu}]
}

set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [is_clock_gate [$iterm getInst]]} continue
  dict set register_clock_pins [pin_name $iterm] 1
}

# -----------------------------------------------------------------------------
# Trees from the clock ports
# -----------------------------------------------------------------------------

# The core tree is everything below clk_core, the test clock mux included. The
# clk_cfg tree is what clk_cfg reaches without the mux. A cell passes the
# clock on when the clock arrives at a buffer or inverter input, at a clock
# gate's CLK pin or at a data input of the mux. Every cell records the nearest
# clock gate above it.
set cells     [dict create]
set sinks     [dict create]
set strangers {}
set queue     {}
foreach {port tree} {clk_core core clk_cfg cfg} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port"
  }
  lappend queue [list [$bterm getNet] 0 $tree "" $port]
}

while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net level tree gate driver
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set name   [$inst getName]
    set master [$inst getMaster]
    set port   [[$iterm getMTerm] getName]
    if {[dict exists $cells $name] || [$master getType] eq "CORE_ANTENNACELL"} continue

    if {[$master isBlock]} {
      dict set sinks [pin_name $iterm] [list sram $tree $gate $driver]
      continue
    }
    if {[dict exists $register_clock_pins [pin_name $iterm]]} {
      dict set sinks [pin_name $iterm] [list register $tree $gate $driver]
      continue
    }
    set liberty [[sta::find_instance $name] liberty_cell]
    if {[is_clock_gate $inst]} {
      if {$port ne "CLK"} continue
    } elseif {[is_clock_mux $inst]} {
      if {$port ni {A0 A1}} continue
    } elseif {$liberty eq "NULL" || !([$liberty is_buffer] || [$liberty is_inverter])} {
      lappend strangers [pin_name $iterm]
      continue
    }

    set output [output_of $inst]
    set out_net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    dict set cells $name [dict create master [$master getName] tree $tree gate $gate \
      level [expr {$level + 1}] input [pin_name $iterm] \
      output [expr {$output eq "NULL" ? "" : [pin_name $output]}] \
      net [expr {$out_net eq "NULL" ? "" : [$out_net getName]}] driver $driver]
    if {$out_net ne "NULL"} {
      set below [expr {[is_clock_gate $inst] ? $name : $gate}]
      lappend queue [list $out_net [expr {$level + 1}] $tree $below $name]
    }
  }
}

if {[dict size $cells] == 0 || [dict size $sinks] == 0} {
  fail "no clock network found below clk_core and clk_cfg"
}
if {[llength $strangers] > 0} {
  foreach pin [lrange $strangers 0 9] {
    puts "CLOCK LOAD not a clock cell or sink: $pin"
  }
  fail "[llength $strangers] clock loads are neither clock cells nor sinks"
}

# -----------------------------------------------------------------------------
# Roles
# -----------------------------------------------------------------------------

# Roles are read from the names that the flow's own scripts give the cells
# they add, and from the structure for the stock tree builder's cells. The
# first rule that fits decides:
#   mux with A0, A1 and S                       test clock mux
#   cell with a GCLK pin                        clock gate (copy if *_regionN)
#   clock_balance_*, or any sg13g2_dlygate*     balance cell
#   clock_cfg_delay_*                           clk_cfg delay
#   output drives nothing                       dummy load
#   other cell on the clk_cfg tree              clk_cfg tree buffer
#   clock_core_sram_*                           SRAM clock buffer
#   clock_gate_driver_*                         gate driver
#   clock_core_leaf_*, clock_leaf_*             leaf buffer
#   clock_core_root_*, clock_core_level<N>_*    trunk buffer
#   drives a register or SRAM clock pin         leaf buffer
#   fanout 1, net under the buffer distance     latency delay buffer
#   fanout 1 or 2, longer net                   repeater
#   any other buffer                            trunk buffer
# The flow's trunk has levels with a single load, which the structural rules
# would count as delay or repeaters, so its names come first.
# A fanout-1 buffer on a net shorter than the tree builder's buffer distance
# (CTS_BUF_DISTANCE, 100 um) serves no wire and is there for its delay. Where
# the tree builder put its delay chain below a trunk buffer, the last buffer of
# the chain takes over the trunk's loads and is counted as trunk, and the
# trunk buffer above, now of fanout 1, as latency delay.
set buffer_distance 100.0

dict for {name cell} $cells {
  set inst   [$block findInst $name]
  set fanout 0
  set drives_sink 0
  set length 0.0
  if {[dict get $cell net] ne ""} {
    set net [$block findNet [dict get $cell net]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      incr fanout
      if {[dict exists $sinks [pin_name $iterm]]} {
        set drives_sink 1
      }
    }
    set length [net_length $net]
  }

  if {[is_clock_mux $inst]} {
    set role "test clock mux"
  } elseif {[is_clock_gate $inst]} {
    set role [expr {[regexp {_region\d+$} $name] ? "clock gate copy" : "clock gate"}]
  } elseif {[string match clock_balance_* $name] || [string match sg13g2_dlygate* [dict get $cell master]]} {
    set role "balance cell"
  } elseif {[string match clock_cfg_delay_* $name]} {
    set role "clk_cfg delay"
  } elseif {$fanout == 0} {
    set role "dummy load"
  } elseif {[dict get $cell tree] eq "cfg"} {
    set role "clk_cfg tree buffer"
  } elseif {[string match clock_core_sram_* $name]} {
    set role "SRAM clock buffer"
  } elseif {[string match clock_gate_driver_* $name]} {
    set role "gate driver"
  } elseif {[regexp {^clock_(core_)?leaf_} $name]} {
    set role "leaf buffer"
  } elseif {[regexp {^clock_core_(root|level\d+)_} $name]} {
    set role "trunk buffer"
  } elseif {$drives_sink} {
    set role "leaf buffer"
  } elseif {$fanout == 1 && $length < $buffer_distance} {
    set role "latency delay buffer"
  } elseif {$fanout <= 2 && $length >= $buffer_distance} {
    set role "repeater"
  } else {
    set role "trunk buffer"
  }
  dict set cells $name role   $role
  dict set cells $name fanout $fanout
  dict set cells $name length $length
}

# -----------------------------------------------------------------------------
# Branches
# -----------------------------------------------------------------------------

# A branch is every sink below one clock gate, or, with no gate on the way,
# below one leaf buffer. Each SRAM clock pin is a branch of its own.
set branches  [dict create]
set branch_of [dict create]
set sinks_of  [dict create]
dict for {pin sink} $sinks {
  dict lappend sinks_of [[[sta::sta_to_db_pin [sta::find_pin $pin]] getInst] getName] $pin
  lassign $sink type tree gate driver
  if {$type eq "sram"} {
    set branch $pin
    set kind sram
  } elseif {$gate ne ""} {
    set branch $gate
    set kind [expr {$tree eq "cfg" ? "clk_cfg" : "gated"}]
  } else {
    set branch $driver
    set kind [expr {$tree eq "cfg" ? "clk_cfg" : "free"}]
  }
  dict set branch_of $pin $branch
  if {![dict exists $branches $branch]} {
    dict set branches $branch [dict create kind $kind tree $tree pins {}]
  }
  dict with branches $branch {
    lappend pins $pin
  }
}

# Tables are written with a header line and fail when empty.
proc write_table {name header rows} {
  if {[llength $rows] == 0} {
    fail "table $name came out empty"
  }
  set handle [open $::out_dir/$name w]
  puts $handle [join $header \t]
  foreach row $rows {
    puts $handle [string map {\\ {}} [join $row \t]]
  }
  close $handle
  puts [format "TABLE %-22s %6d rows" $name [llength $rows]]
}

proc ns {value} {
  return [expr {$value eq "" ? "-" : [format %.4f $value]}]
}

proc femtofarads {value} {
  return [format %.2f [expr {$value * 1e15}]]
}

proc sta_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "the timer knows no pin $name"
  }
  return $pin
}

proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Net capacitance of a clock cell's output, wire and pins, at this corner.
proc net_load {cell} {
  if {[dict get $cell net] eq ""} {
    return {0 0}
  }
  set net [sta::find_net [dict get $cell net]]
  return [list [$net wire_capacitance [sta::cmd_scene] max] [$net pin_capacitance [sta::cmd_scene] max]]
}

# =============================================================================
# Power at the workload
# =============================================================================

# With CLOCK_ACTIVITY the session gives the power of the clock network alone,
# from the workload's pin activities, and no clock or mode is defined, so that
# every activity is the workload's own. Pins that the activity file does not
# name take the activity of the clock gate above them (its GCLK), or of their
# clock on the free-running tree. On a database from before routing this is an
# estimate for judging trees against each other, not sign-off's figure.
if {$activity_file ne ""} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_cfg}]

  # The activity file fills ::so::activity and annotates every pin it names.
  namespace eval ::so {}
  source $activity_file

  set filled 0
  set borrowed 0
  dict for {name cell} $cells {
    set reference [expr {[dict get $cell tree] eq "cfg" ? "clk_cfg" : "clk_core"}]
    set gate [dict get $cell gate]
    if {$gate ne ""} {
      set key [string map {\\ {}} $gate.GCLK]
      if {[info exists ::so::activity($key)]} {
        set reference $key
      } else {
        incr borrowed
      }
    }
    set own_reference $reference
    if {[string match "clock gate*" [dict get $cell role]]} {
      set key [string map {\\ {}} $name.GCLK]
      set own_reference [expr {[info exists ::so::activity($key)] ? $key : $reference}]
    }
    foreach {pin source} [list [dict get $cell input] $reference [dict get $cell output] $own_reference] {
      if {$pin eq ""} continue
      set key [string map {\\ {} / .} $pin]
      if {[info exists ::so::activity($key)]} continue
      sta::set_power_pin_activity [sta_pin $pin] {*}$::so::activity($source)
      incr filled
    }
  }
  puts "ACTIVITY $filled clock pins filled from their gate or clock,\
    $borrowed cells below a gate that the file does not name"

  set rows {}
  set by_role [dict create]
  set role_masters [dict create]
  dict for {name cell} $cells {
    lassign [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] internal switching leakage total
    lassign [net_load $cell] wire pins
    lappend rows [list $name [dict get $cell master] [dict get $cell role] [dict get $cell tree] \
      [expr {[dict get $cell gate] eq "" ? "-" : [dict get $cell gate]}] \
      [format %.6f [expr {$internal * 1e3}]] [format %.6f [expr {$switching * 1e3}]] \
      [format %.6f [expr {$leakage * 1e3}]] [format %.6f [expr {$total * 1e3}]] \
      [femtofarads $wire] [femtofarads $pins]]
    set role [dict get $cell role]
    foreach {key value} [list count 1 internal $internal switching $switching leakage $leakage \
                           total $total wire $wire pins $pins] {
      dict set by_role $role $key [expr {([dict exists $by_role $role $key] ? \
        [dict get $by_role $role $key] : 0) + $value}]
    }
    dict lappend role_masters $role [dict get $cell master]
  }
  write_table power_cells.tsv {instance cell role tree gate internal_mw switching_mw leakage_mw \
    total_mw wire_ff pin_ff} [lsort -index 0 $rows]

  set rows {}
  set sums [dict create count 0 internal 0 switching 0 leakage 0 total 0 wire 0 pins 0]
  dict for {role figures} $by_role {
    set masters {}
    set used [dict get $role_masters $role]
    foreach master [lsort -unique $used] {
      lappend masters "$master:[llength [lsearch -all -exact $used $master]]"
    }
    lappend rows [list $role [dict get $figures count] [join $masters ,] \
      [format %.4f [expr {[dict get $figures internal] * 1e3}]] \
      [format %.4f [expr {[dict get $figures switching] * 1e3}]] \
      [format %.4f [expr {[dict get $figures leakage] * 1e3}]] \
      [format %.4f [expr {[dict get $figures total] * 1e3}]] \
      [femtofarads [dict get $figures wire]] [femtofarads [dict get $figures pins]]]
    foreach key {count internal switching leakage total wire pins} {
      dict set sums $key [expr {[dict get $sums $key] + [dict get $figures $key]}]
    }
  }
  set rows [lsort -real -decreasing -index 6 $rows]
  lappend rows [list "clock network" [dict get $sums count] - \
    [format %.4f [expr {[dict get $sums internal] * 1e3}]] \
    [format %.4f [expr {[dict get $sums switching] * 1e3}]] \
    [format %.4f [expr {[dict get $sums leakage] * 1e3}]] \
    [format %.4f [expr {[dict get $sums total] * 1e3}]] \
    [femtofarads [dict get $sums wire]] [femtofarads [dict get $sums pins]]]
  write_table power.tsv {role count cells internal_mw switching_mw leakage_mw total_mw \
    wire_ff pin_ff} $rows
  puts [format "POWER clock network %.4f mW in %d cells, %s corner" \
    [expr {[dict get $sums total] * 1e3}] [dict get $sums count] $corner]
  puts "CLOCK REPORT DONE"
  exit 0
}

# =============================================================================
# Timing in one mode
# =============================================================================

source $project/scripts/mode_sdc.tcl

# The constraints read arrivals for the port budgets, after which the timer
# keeps each net's reduced model. Reading the parasitics again lets the port
# loads and driving cells reach it.
load_parasitics
puts [format "SLACK %s %s: worst setup %.4f ns, worst hold %.4f ns" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

# Arrival is the rising edge's latency midway between its early and late
# values (each with its 5% derate), which is sign-off's measure of the mean.
set arrivals [dict create]
set rows {}
set unclocked 0
dict for {name sink} $sinks {
  set pin    [sta_pin $name]
  set early  [figure [get_property $pin arrival_min_rise]]
  set late   [figure [get_property $pin arrival_max_rise]]
  set slew   [figure [get_property $pin slew_max]]
  set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
  if {$early eq "" || $late eq ""} {
    incr unclocked
    set middle ""
  } else {
    set middle [expr {($early + $late) / 2.0}]
    dict set arrivals $name [list $middle [lindex $clocks 0]]
  }
  set branch [dict get $branch_of $name]
  lappend rows [list $name [expr {[llength $clocks] ? [join $clocks ,] : "-"}] $branch \
    [dict get $branches $branch kind] [ns $middle] [ns $early] [ns $late] [ns $slew]]
}
write_table sinks.tsv {pin clock branch kind arrival_ns early_ns late_ns slew_ns} \
  [lsort -index 0 $rows]
if {$unclocked > 0} {
  puts "SINKS $unclocked sinks carry no clock in mode $mode"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# -----------------------------------------------------------------------------
# Branches, and a summary line for each clock over its registers
# -----------------------------------------------------------------------------

set rows {}
dict for {branch entry} $branches {
  set values {}
  set slews {}
  foreach pin [dict get $entry pins] {
    if {[dict exists $arrivals $pin]} {
      lappend values [lindex [dict get $arrivals $pin] 0]
    }
    set slew [figure [get_property [sta_pin $pin] slew_max]]
    if {$slew ne ""} {
      lappend slews $slew
    }
  }
  if {[llength $values] == 0} continue
  dict set branches $branch mean [mean $values]
  lappend rows [list $branch [dict get $entry kind] [llength [dict get $entry pins]] \
    [ns [tcl::mathfunc::min {*}$values]] [ns [mean $values]] \
    [ns [tcl::mathfunc::max {*}$values]] [ns [tcl::mathfunc::max {*}$slews]]]
}
set rows [lsort -real -index 4 $rows]

set clock_means [dict create]
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  set values {}
  dict for {pin entry} $arrivals {
    lassign $entry value pin_clock
    if {$pin_clock eq $clock_name && [lindex [dict get $sinks $pin] 0] eq "register"} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} continue
  dict set clock_means $clock_name [mean $values]
  lappend rows [list $clock_name clock [llength $values] [ns [tcl::mathfunc::min {*}$values]] \
    [ns [mean $values]] [ns [tcl::mathfunc::max {*}$values]] -]
  puts [format "CLOCK %s %s %s: %d registers, earliest %.4f, mean %.6f, latest %.4f ns" \
    $clock_name $mode $corner [llength $values] [tcl::mathfunc::min {*}$values] \
    [mean $values] [tcl::mathfunc::max {*}$values]]
}
write_table branches.tsv {branch kind sinks min_ns mean_ns max_ns max_slew_ns} $rows

# -----------------------------------------------------------------------------
# Clock cells
# -----------------------------------------------------------------------------

set rows {}
dict for {name cell} $cells {
  lassign [net_load $cell] wire pins
  set input_slew  [figure [get_property [sta_pin [dict get $cell input]] slew_max]]
  set output_slew ""
  if {[dict get $cell output] ne ""} {
    set output_slew [figure [get_property [sta_pin [dict get $cell output]] slew_max]]
  }
  lappend rows [list $name [dict get $cell master] [dict get $cell role] [dict get $cell tree] \
    [expr {[dict get $cell gate] eq "" ? "-" : [dict get $cell gate]}] [dict get $cell level] \
    [dict get $cell fanout] [format %.1f [dict get $cell length]] [femtofarads $wire] \
    [femtofarads $pins] [ns $input_slew] [ns $output_slew]]
}
write_table clock_cells.tsv {instance cell role tree gate level fanout length_um wire_ff pin_ff \
  input_slew_ns output_slew_ns} [lsort -integer -index 5 [lsort -index 0 $rows]]

# =============================================================================
# Branch pairs
# =============================================================================

# Each launch branch is searched on its own, for the worst path into every
# endpoint. The worst path of a pair is then the worst over that pair's
# endpoints, so no pair is missed however many startpoints share an endpoint.
# Paths to ports are left out. Capture is the branch of the clock pin that
# checks the path: a register's, an SRAM clock pin, or a clock gate's own
# branch for its enable.
set capture_of [dict create]
dict for {pin branch} $branch_of {
  dict set capture_of $pin $branch
}
dict for {name cell} $cells {
  if {[string match "clock gate*" [dict get $cell role]]} {
    dict set capture_of [dict get $cell input] $name
    if {![dict exists $branches $name]} {
      dict set branches $name [dict create kind [expr {[dict get $cell tree] eq "cfg" ? \
        "clk_cfg" : "gated"}] tree [dict get $cell tree] pins {}]
    }
  }
}

proc end_check {end} {
  set inst [[sta::sta_to_db_pin [$end pin]] getInst]
  if {[$end is_path_delay]} {
    return "path delay"
  }
  if {[$end is_gated_clock] || [is_clock_gate $inst]} {
    return "clock gating"
  }
  if {[$end check_role] in {recovery removal}} {
    return "recovery"
  }
  if {[[$inst getMaster] isBlock]} {
    return "sram"
  }
  return "data"
}

set pairs       [dict create]
set pairs_count [dict create]
set crossings   [dict create]
set port_ends   0
set unmatched   {}
set searched    0
set started     [clock seconds]
dict for {launch entry} $branches {
  set pins [dict get $entry pins]
  if {[llength $pins] == 0} continue
  incr searched
  set ends [find_timing_paths -from [lmap pin $pins {sta_pin $pin}] -path_delay min_max \
    -endpoint_path_count 1 -group_path_count 100000000]
  foreach end $ends {
    if {[[$end pin] is_top_level_port]} {
      incr port_ends
      continue
    }
    set target [$end target_clk_path]
    set clock_pin [expr {$target eq "NULL" || $target eq "" ? "" : [db_name [$target pin]]}]
    if {$clock_pin eq ""} {
      set end_inst [[[sta::sta_to_db_pin [$end pin]] getInst] getName]
      if {[dict exists $sinks_of $end_inst]} {
        set clock_pin [lindex [dict get $sinks_of $end_inst] 0]
      }
    }
    if {![dict exists $capture_of $clock_pin]} {
      lappend unmatched "[get_full_name [$end pin]] ($clock_pin)"
      continue
    }
    set capture [dict get $capture_of $clock_pin]
    set check   [end_check $end]
    set side    [$end min_max]
    set slack   [sta::time_sta_ui [$end slack]]
    set key     [list $launch $capture $check]
    if {![dict exists $pairs $key $side] || $slack < [dict get $pairs $key $side]} {
      dict set pairs $key $side $slack
    }
    dict incr pairs_count [list $key $side]

    # Paths between the two trees, worst launch for each endpoint
    set capture_tree [dict get $branches $capture tree]
    if {$capture_tree ne [dict get $entry tree]} {
      set endpoint [get_full_name [$end pin]]
      set ckey [list $endpoint $side]
      if {![dict exists $crossings $ckey] || $slack < [lindex [dict get $crossings $ckey] 0]} {
        dict set crossings $ckey [list $slack $launch [get_full_name [get_property $end startpoint]] \
          $capture $check]
      }
    }
  }
}
puts [format "PAIRS %d launch branches searched in %d s, %d pairs, %d ends at ports left out" \
  $searched [expr {[clock seconds] - $started}] [dict size $pairs] $port_ends]
if {[llength $unmatched] > 0} {
  foreach line [lrange $unmatched 0 9] {
    puts "PAIRS no capture branch for $line"
  }
  fail "[llength $unmatched] path ends have no known capture branch"
}

set rows {}
dict for {key sides} $pairs {
  lassign $key launch capture check
  set setup [expr {[dict exists $sides max] ? [dict get $sides max] : ""}]
  set hold  [expr {[dict exists $sides min] ? [dict get $sides min] : ""}]
  set setup_count [expr {[dict exists $pairs_count [list $key max]] ? [dict get $pairs_count [list $key max]] : 0}]
  set hold_count  [expr {[dict exists $pairs_count [list $key min]] ? [dict get $pairs_count [list $key min]] : 0}]
  lappend rows [list $launch [dict get $branches $launch kind] $capture \
    [dict get $branches $capture kind] $check [ns $setup] $setup_count [ns $hold] $hold_count]
}
write_table pairs.tsv {launch launch_kind capture capture_kind check setup_slack_ns setup_paths \
  hold_slack_ns hold_paths} [lsort -index 0 [lsort -index 2 $rows]]

# -----------------------------------------------------------------------------
# Worst paths, with the clock paths expanded
# -----------------------------------------------------------------------------

report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 4 > $out_dir/worst_setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 4 > $out_dir/worst_hold.rpt

# =============================================================================
# SRAM inputs
# =============================================================================

set sram_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[dict exists $sinks [pin_name $iterm]]} continue
    lappend sram_inputs [sta_pin [pin_name $iterm]]
  }
}
set sram_ends [dict create]
foreach end [find_timing_paths -to $sram_inputs -path_delay min_max -endpoint_path_count 1 \
               -group_path_count 100000000] {
  dict set sram_ends [get_full_name [$end pin]] [$end min_max] $end
}
set rows {}
dict for {name sides} $sram_ends {
  if {![dict exists $sides min]} continue
  set hold_end  [dict get $sides min]
  set clock_pin [[$hold_end target_clk_path] pin]
  set setup ""
  if {[dict exists $sides max]} {
    set setup [sta::time_sta_ui [[dict get $sides max] slack]]
  }
  set clock_name [db_name $clock_pin]
  set arrival ""
  if {[dict exists $arrivals $clock_name]} {
    set arrival [lindex [dict get $arrivals $clock_name] 0]
  }
  lappend rows [list $name $clock_name [ns [sta::time_sta_ui [$hold_end slack]]] \
    [ns [sta::time_sta_ui [$hold_end margin]]] [ns $setup] \
    [ns [figure [get_property $clock_pin slew_max]]] [ns $arrival]]
}
write_table sram.tsv {pin clock_pin hold_slack_ns hold_time_ns setup_slack_ns clock_slew_ns \
  clock_arrival_ns} [lsort -real -index 2 $rows]

# =============================================================================
# Port registers
# =============================================================================

# Registers behind the cfg_* and scan_* ports, against the mean arrival of
# their clock in this mode. In scan shift that is the common mean of every
# register.
set port_registers [dict create]
set inputs [get_ports -quiet {cfg_* scan_*} -filter "direction == input"]
foreach end [find_timing_paths -from $inputs -path_delay max -endpoint_path_count 1 \
               -group_path_count 100000000] {
  if {[[$end pin] is_top_level_port]} continue
  set port [get_full_name [get_property $end startpoint]]
  set target [$end target_clk_path]
  if {$target eq "NULL" || $target eq ""} continue
  dict set port_registers [list $port [db_name [$target pin]]] input
}
foreach port [get_ports -quiet {cfg_* scan_*} -filter "direction == output"] {
  foreach end [find_timing_paths -to $port -path_delay max -endpoint_path_count 10000 \
                 -unique_paths_to_endpoint -group_path_count 10000] {
    set start [get_property $end startpoint]
    set iterm [sta::sta_to_db_pin $start]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set start_name [[$iterm getInst] getName]
    if {![dict exists $sinks_of $start_name]} continue
    foreach candidate [dict get $sinks_of $start_name] {
      dict set port_registers [list [get_full_name $port] $candidate] output
    }
  }
}
set rows {}
dict for {key direction} $port_registers {
  lassign $key port pin
  if {![dict exists $arrivals $pin]} continue
  lassign [dict get $arrivals $pin] value clock_name
  set reference [dict get $clock_means $clock_name]
  lappend rows [list $port $direction $pin $clock_name [ns $value] [ns $reference] \
    [ns [expr {$value - $reference}]]]
}
write_table port_registers.tsv {port direction register_clock_pin clock arrival_ns \
  clock_mean_ns offset_ns} [lsort -index 0 $rows]

# =============================================================================
# Captures between the trees in scan shift
# =============================================================================

# In scan shift clk_cfg drives both trees, so the paths from one tree into
# the other (configuration snapshot, status word, synchronizer first stages)
# are timed as ordinary paths of one clock.
if {$mode eq "shift"} {
  set endpoints [lsort -unique [lmap key [dict keys $crossings] {lindex $key 0}]]
  set rows {}
  foreach endpoint $endpoints {
    set row [list $endpoint]
    foreach side {max min} {
      if {[dict exists $crossings [list $endpoint $side]]} {
        lassign [dict get $crossings [list $endpoint $side]] slack launch start capture check
        lappend row [ns $slack] $start $launch
      } else {
        lappend row - - -
      }
    }
    set tree [dict get $branches $capture tree]
    lappend row [expr {$tree eq "core" ? "clk_cfg tree to core tree" : "core tree to clk_cfg tree"}] \
      $capture
    lappend rows $row
  }
  write_table shift_captures.tsv {endpoint setup_slack_ns setup_startpoint setup_launch_branch \
    hold_slack_ns hold_startpoint hold_launch_branch direction capture_branch} $rows
}

puts "CLOCK REPORT DONE"
