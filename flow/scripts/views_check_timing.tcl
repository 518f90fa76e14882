# =============================================================================
# views_check_timing.tcl
# Port paths of the views in OpenSTA, one mode and corner
# =============================================================================

set view_dir $::env(VIEW_DIR)
set view_set $::env(VIEW_SET)
set mode     $::env(VIEW_MODE)
set corner   $::env(VIEW_CORNER)

source [file join [file dirname [file normalize [info script]]] views_common.tcl]

set failures 0
proc fail {message} {
  global failures view_set mode corner
  puts "FAIL: $view_set $mode $corner: $message"
  incr failures
}

# Runs one command and fails on every warning it prints
proc without_warnings {what args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} result]
  set messages [sta::redirect_string_end]
  if {$status} {
    error $result
  }
  set warnings [lsearch -all -inline -regexp [split $messages "\n"] {^(Warning|Error)}]
  foreach line [lrange $warnings 0 4] {
    fail "$what: $line"
  }
  if {[llength $warnings] > 5} {
    fail "$what: [llength $warnings] warnings in all"
  }
  return $messages
}

foreach view [list pdm.v pdm_$corner.spef pdm_$mode.sdc] {
  if {![file isfile $view_dir/$view]} {
    error "no view $view_dir/$view"
  }
}

# -----------------------------------------------------------------------------
# Netlist, parasitics and constraints of the views
# -----------------------------------------------------------------------------

read_view_libraries $corner

link_view_netlist $view_dir/pdm.v

without_warnings "read_spef" read_spef $view_dir/pdm_$corner.spef

# A driver without a load has no wire to extract, so only loaded nets count.
set annotation [without_warnings "annotation" report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation printed no driver counts"
}
if {$partial > 0} {
  fail "$partial drivers partially annotated"
}
set loaded 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "unannotated" : "partial"}]
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $driver] ne ""} {
      set net [get_nets -quiet $driver]
    } else {
      fail "annotation: driver $driver not found"
      continue
    }
    if {$net eq "" || $net eq "NULL"} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      incr loaded
      if {$loaded <= 5} {
        fail "net of $driver has loads and no parasitics"
      }
    }
  }
}
puts "Parasitics: $unannotated unannotated drivers, $loaded of them with loads, $partial partial"

# The chip reads the SDC with these views alone.
set handle [open $view_dir/pdm_$mode.sdc]
set sdc [read $handle]
close $handle
foreach line [regexp -all -inline -line {^[ \t]*source\M.*$} $sdc] {
  fail "pdm_$mode.sdc sources a file: $line"
}

without_warnings "read_sdc" read_sdc $view_dir/pdm_$mode.sdc

# -----------------------------------------------------------------------------
# Constraint checks
# -----------------------------------------------------------------------------

# No clock, unconstrained endpoints, loops and generated clocks. Inputs without
# a delay are the asynchronous or idle ones and carry a bound instead, and the
# test clock mux gives its registers both clocks until case analysis selects
# one. An endpoint that only such a bound reaches is listed as unconstrained,
# so each listed endpoint is looked up again.
foreach error [sta::check_timing_cmd 0 0 0 1 1 1 1] {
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
      fail "check_setup: [llength $open] unconstrained endpoints: [lrange $open 0 4]"
    }
    continue
  }
  fail "check_setup: [lindex $error 0] [lrange $objects 0 4]"
}

# -----------------------------------------------------------------------------
# Port paths
# -----------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_property $source full_name]
  }
}
# Inputs held by case analysis are left out too. In scan shift, scan_mode selects
# the clock ahead of the reference pin of its own input delay, and a search from
# it never ends.
set held {}
foreach {line port} [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $sdc] {
  lappend held $port
}
set inputs {}
foreach port [all_inputs] {
  set name [get_property $port full_name]
  if {$name ni $clock_ports && $name ni $held} {
    lappend inputs $port
  }
}

proc worst_slack {side args} {
  set ends [find_timing_paths {*}$args -path_delay $side -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set slacks {}
foreach {label side selection} [list \
  "inputs setup"  max [list -from $inputs] \
  "inputs hold"   min [list -from $inputs] \
  "outputs setup" max [list -to [all_outputs]] \
  "outputs hold"  min [list -to [all_outputs]]] {
  set slack [worst_slack $side {*}$selection]
  if {$slack eq ""} {
    fail "no constrained path for $label"
    set slack "none"
  } else {
    set slack [format "%.3f" $slack]
  }
  lappend slacks $slack
}

puts [format "row %-6s %-5s %-6s %9s %9s %9s %9s" $view_set $mode $corner {*}$slacks]

if {$failures > 0} {
  puts "VIEWS TIMING CHECK FAIL: $view_set $mode $corner, $failures problems"
  exit 1
}
puts "VIEWS TIMING CHECK PASS: $view_set $mode $corner"
