# =============================================================================
# metal.tcl
# Metal-only change on the spare cells of the routed block
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] metal_common.tcl]
read_metal_start
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set report [open $::env(REPORTS_DIR)/6_0_metal.rpt w]
proc note {text} {
  global report
  puts $report $text
  puts $text
}

# -----------------------------------------------------------------------------
# Change file
# -----------------------------------------------------------------------------

# One command a line, '#' starts a comment:
#   spare      INSTANCE             take a free spare off its tie nets
#   net        NET                  create a net
#   disconnect INSTANCE/PIN NET     cut a pin from the net that it is on
#   connect    INSTANCE/PIN NET     join an open pin to a net
set change_path $::env(METAL_CHANGE)
set commands {}
set handle [open $change_path]
set arity [dict create spare 2 net 2 disconnect 3 connect 3]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  regsub {#.*$} $line "" line
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0} continue
  set command [lindex $words 0]
  if {![dict exists $arity $command] || [llength $words] != [dict get $arity $command]} {
    utl::error FLW 1014 "$change_path line $number is no command: $line"
  }
  if {$command in {connect disconnect} && ![regexp {^(.+)/([^/]+)$} [lindex $words 1]]} {
    utl::error FLW 1015 "$change_path line $number names no INSTANCE/PIN: [lindex $words 1]"
  }
  lappend commands [list $number {*}$words]
}
close $handle
if {[llength $commands] == 0} {
  utl::error FLW 1016 "$change_path holds no command."
}
note "change: $change_path, [llength $commands] commands"

# -----------------------------------------------------------------------------
# Spare record against the database
# -----------------------------------------------------------------------------

set record [read_spare_record $::env(METAL_SPARES)]
set faults [record_faults $record]
foreach fault $faults {
  note "record: $fault"
}
if {[llength $faults] > 0} {
  utl::error FLW 1017 "The database differs from the spare record in [llength $faults] places."
}

set claimed {}
foreach entry $commands {
  lassign $entry number command name
  if {$command ne "spare"} continue
  if {![dict exists $record $name]} {
    utl::error FLW 1018 "$change_path line $number: $name is not in the spare record."
  }
  set kind [spare_kind $name]
  if {$kind eq "" || [is_tie_kind $kind]} {
    utl::error FLW 1019 "$change_path line $number: $name is a tie cell, not a spare."
  }
  if {[spare_state $record $name] ne "free" || $name in $claimed} {
    utl::error FLW 1020 "$change_path line $number: spare $name is in use."
  }
  lappend claimed $name
}

set states [dict create]
foreach name [dict keys $record] {
  dict set states $name [spare_state $record $name]
}
set free 0
dict for {name state} $states {
  if {$state eq "free" && ![is_tie_kind [spare_kind $name]]} {
    incr free
  }
}
note "record: [dict size $record] spare and tie cells match the database, $free spares free"

set places_before [instance_snapshot]
set pins_before   [net_snapshot]

# Antenna violations of the start, which the change must not add to.
set antenna_start [antenna_nets $::env(REPORTS_DIR)/6_0_metal_antenna_start.log]
note "antenna: [llength $antenna_start] nets with violations at the start"

# -----------------------------------------------------------------------------
# Reconnection
# -----------------------------------------------------------------------------

# Only the claimed spares and the tie nets that they leave lose dont_touch,
# since ODB refuses any connection on a dont_touch instance or net.
proc find_pin {path number} {
  global block change_path record claimed
  regexp {^(.+)/([^/]+)$} $path -> inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 1021 "$change_path line $number: no instance $inst_name."
  }
  if {[dict exists $record $inst_name] && $inst_name ni $claimed} {
    utl::error FLW 1038 "$change_path line $number: spare $inst_name is not claimed."
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    utl::error FLW 1022 "$change_path line $number: $inst_name has no signal pin $pin_name."
  }
  if {[$inst isDoNotTouch]} {
    utl::error FLW 1023 "$change_path line $number: $inst_name is dont_touch, so a spare line must claim it first."
  }
  return $iterm
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

set tie_nets {}
foreach entry $commands {
  set words [lassign $entry number command]
  switch $command {
    spare {
      set name [lindex $words 0]
      set inst [$block findInst $name]
      $inst setDoNotTouch 0
      dict for {pin net_name} [dict get $record $name pins] {
        set net [$block findNet $net_name]
        $net setDoNotTouch 0
        lappend tie_nets $net
        [$inst findITerm $pin] disconnect
      }
    }
    net {
      set name [lindex $words 0]
      if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 1024 "$change_path line $number: net $name exists."
      }
      odb::dbNet_create $block $name
    }
    disconnect {
      lassign $words path net_name
      set iterm [find_pin $path $number]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $net_name} {
        utl::error FLW 1025 "$change_path line $number: $path is not on $net_name."
      }
      if {[$net isDoNotTouch]} {
        utl::error FLW 1026 "$change_path line $number: $net_name is dont_touch."
      }
      $iterm disconnect
    }
    connect {
      lassign $words path net_name
      set iterm [find_pin $path $number]
      if {[$iterm getNet] ne "NULL"} {
        utl::error FLW 1027 "$change_path line $number: $path is on [[$iterm getNet] getName], disconnect it first."
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        utl::error FLW 1028 "$change_path line $number: no net $net_name."
      }
      if {[$net isDoNotTouch]} {
        utl::error FLW 1026 "$change_path line $number: $net_name is dont_touch."
      }
      $iterm connect $net
    }
  }
}

# Every pin of a claimed spare is in use, and every changed net has one
# driver and at least one load. A tie net may be left without loads.
set pins_after [net_snapshot]
set touched [net_changes $pins_before $pins_after]
foreach name $claimed {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 1029 "Spare $name has pin [[$iterm getMTerm] getName] open after the change."
    }
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set drivers [llength [$net getBTerms]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && $net ni $tie_nets)} {
    utl::error FLW 1030 "Net $name has $drivers drivers and $loads loads after the change."
  }
}
note "reconnected: [llength $claimed] spares ([join $claimed {, }]), [llength $touched] nets changed"

# -----------------------------------------------------------------------------
# Spares named against the nearest free ones
# -----------------------------------------------------------------------------

# For each claimed spare, the centre of the other pins on its nets, and the
# nearest spare of its kind that was free before the change.
note "\nspare choice (um)"
note [format "%-26s %10s %10s %10s  %-26s %10s" spare pins_x pins_y dist_um nearest_free dist_um]
foreach name $claimed {
  set xs {}
  set ys {}
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq [$block findInst $name]} continue
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set x [expr {[llength $xs] ? ([tcl::mathop::+ {*}$xs] / [llength $xs]) : 0}]
  set y [expr {[llength $ys] ? ([tcl::mathop::+ {*}$ys] / [llength $ys]) : 0}]
  lassign [spare_centre $name] spare_x spare_y
  set own [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
  set nearest [nearest_free $record [spare_kind $name] $x $y]
  set other none
  set distance -
  if {$nearest ne ""} {
    set other [lindex $nearest 0]
    set distance [format %.2f [expr {double([lindex $nearest 1]) / $dbu}]]
  }
  note [format "%-26s %10.2f %10.2f %10.2f  %-26s %10s" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($own) / $dbu}] $other $distance]
}

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

set rerouted [dict create]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set rerouted $name 1
}
global_route -end_incremental

# Wires that the router would stop on are destroyed ahead of it, and their
# nets keep their guides.
set refused [refused_wire_nets]
foreach name $refused {
  odb::dbWire_destroy [[$block findNet $name] getWire]
  dict set rerouted $name 1
}
note "refused wires: [llength $refused] nets rerouted ahead of the router[expr {[llength $refused] ? ": [join $refused {, }]" : ""}]"

# The router can stop on a net that the change did not touch, with a pin
# without access point (DRT-1231) or a non-orthogonal wire read from the
# database (DRT-1010). That net's wires are destroyed too, and routing
# starts again. Each stop names only the nets of the regions routed so far,
# and one released database held over twenty such nets, so twelve attempts
# are allowed.
proc route {} {
  global block rerouted
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_metal_drc.rpt -verbose 1]
  for {set attempt 1} {$attempt <= 12} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return [lindex [regexp -all -inline {Number of violations = (\d+)} $log] end]
    }
    set names [net_of_message $log]
    utl::warn FLW 1031 "Detailed routing stopped ($message), rerouting [llength $names] more nets: $names"
    if {[llength $names] == 0} break
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 1040 "Detailed routing named net $name, which the database does not hold."
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set rerouted $name 1
    }
  }
  utl::error FLW 1032 "Detailed routing of the change did not finish."
}

set violations [route]

# A net with a new antenna violation is rerouted with its runs lifted to
# Metal5, since a metal-only change cannot add a diode.
proc new_antenna_nets {} {
  global antenna_start
  set names {}
  foreach name [antenna_nets $::env(REPORTS_DIR)/6_0_metal_antenna.log] {
    if {$name ni $antenna_start} {
      lappend names $name
    }
  }
  return $names
}

set antenna [new_antenna_nets]
for {set round 1} {$round <= 3 && [llength $antenna] > 0} {incr round} {
  note "antenna round $round: [join $antenna {, }]"
  foreach name $antenna {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lift_guides $net
    dict set rerouted $name 1
  }
  set violations [route]
  set antenna [new_antenna_nets]
}

note "\nnets_rerouted: [dict size $rerouted]"
note "routing violations: $violations"
note "antenna: [llength $antenna] nets with new violations after routing"
if {$violations ne "0"} {
  utl::error FLW 1033 "Detailed routing left $violations violations, see 6_0_metal_drc.rpt."
}
if {[llength $antenna] > 0} {
  utl::error FLW 1034 "Antenna violations remain that layer changes did not repair: $antenna"
}

# -----------------------------------------------------------------------------
# Layout against its start
# -----------------------------------------------------------------------------

foreach net $tie_nets {
  $net setDoNotTouch 1
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

set changes [instance_changes $places_before [instance_snapshot]]
foreach name [dict keys $record] {
  if {$name in $claimed} {
    if {[spare_state $record $name] ne "in use"} {
      lappend changes "$name was claimed but is [spare_state $record $name]"
    }
    continue
  }
  lappend changes {*}[spare_faults $record $name]
  if {[spare_state $record $name] ne [dict get $states $name]} {
    lappend changes "$name was [dict get $states $name], is [spare_state $record $name]"
  }
  if {![is_tie_kind [spare_kind $name]] && [spare_kind $name] ne "dff" && ![[$block findInst $name] isDoNotTouch]} {
    lappend changes "$name lost dont_touch"
  }
}
foreach change $changes {
  note "changed: $change"
}
note "compared: [dict size $places_before] instances and [dict size $record] spares, [llength $changes] changes, [llength $unrouted] unrouted nets"
if {[llength $unrouted] > 0} {
  utl::error FLW 1035 "Nets without wires: [lrange $unrouted 0 9]"
}
if {[llength $changes] > 0} {
  utl::error FLW 1036 "The change moved, created, deleted or resized cells, or disturbed unused spares."
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

# Extraction drops the router's patches from the wires, so the database is
# written first.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_final.sdc

note "\nspares free after the change, nearest to the die centre"
set die [$block getDieArea]
report_nearest $report $record [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]

# The port budgets take the register nearest the mean clock arrival as
# their reference, so the project's constraints are read once the
# extraction is in, and the extraction again for the port loads.
extract_as_signoff $::env(RESULTS_DIR)/6_0_metal
set ::clock_tree_built 1
read_sdc flow/constraints/pdm_flow.sdc
set_propagated_clock [all_clocks]
read_signoff_parasitics $::env(RESULTS_DIR)/6_0_metal
report_corners "Metal"
# Span: half the perimeter of the box round a net's pins, which its route
# cannot undercut.
note "\nslack through the changed nets (ns)"
note [format "%-32s %8s %10s %10s %10s %10s" net span_um setup_slow setup_fast hold_slow hold_fast]
foreach name [lsort $touched] {
  set net [get_nets -quiet $name]
  if {$net eq "" || [string match spare_g* $name]} continue
  set slacks {}
  foreach {delay corner} {max slow max fast min slow min fast} {
    set path [lindex [find_timing_paths -through $net -path_delay $delay -scenes $corner -sort_by_slack] 0]
    if {$path eq ""} {
      lappend slacks none
    } else {
      lappend slacks [format %.3f [sta::time_sta_ui [$path slack]]]
    }
  }
  set box [[$block findNet $name] getTermBBox]
  set span [format %.1f [expr {double([$box dx] + [$box dy]) / $dbu}]]
  note [format "%-32s %8s %10s %10s %10s %10s" $name $span {*}$slacks]
}
close $report
