# =============================================================================
# views_check_model.tcl
# Liberty model of one revision and corner against flat timing
# =============================================================================

set view_dir  $::env(VIEW_DIR)
set view_set  $::env(VIEW_SET)
set corner    $::env(VIEW_CORNER)
set tolerance $::env(VIEW_MODEL_TOLERANCE)
set model     pdm_${view_set}_$corner

source [file join [file dirname [file normalize [info script]]] views_common.tcl]

set failures 0
proc fail {message} {
  global failures model
  incr failures
  if {$failures <= 20} {
    puts "FAIL: $model: $message"
  }
}

foreach view [list pdm.v pdm_$corner.spef pdm_func.sdc $model.lib] {
  if {![file isfile $view_dir/$view]} {
    error "no view $view_dir/$view"
  }
}

# -----------------------------------------------------------------------------
# Flat views on this revision
# -----------------------------------------------------------------------------

read_view_libraries $corner

link_view_netlist $view_dir/pdm.v

sta::redirect_string_begin
read_spef $view_dir/pdm_$corner.spef
set messages [sta::redirect_string_end]
foreach line [lsearch -all -inline -regexp [split $messages "\n"] {^(Warning|Error)}] {
  fail "read_spef: $line"
}

# -----------------------------------------------------------------------------
# Constraints as the model was written
# -----------------------------------------------------------------------------

# write_timing_model times each input alone, from the default arrival clock at
# zero delay and through the input's driving cell, and takes clock-to-output
# from the latest arrival at each output. It drops the port delays, applies no
# timing derate, and puts no clock uncertainty into any arc. The flat session
# reads the functional constraints without port delays and derates, and
# without the clock ports' driving cells as in views_liberty.tcl, so that each
# figure below is the one that the model states.
set handle [open $view_dir/pdm_func.sdc]
set sdc [read $handle]
close $handle

set clock_ports [sdc_clock_ports $sdc]
set flat_sdc $::env(VIEW_LOGS)/flat_$model.sdc
write_model_sdc $sdc $clock_ports $flat_sdc {^set_(input_delay|output_delay|timing_derate) }

read_sdc $flat_sdc
sta::set_use_default_arrival_clock 1

set loads {}
foreach {line load port} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $sdc] {
  dict set loads $port $load
}

# -----------------------------------------------------------------------------
# Model arcs
# -----------------------------------------------------------------------------

# Every line of the model must be one of these forms.
set forms {
  {^\s*$}
  {^\s*\}\s*$}
  {^\s*[\w ]+\s*\([^)]*\)\s*\{\s*$}
  {^\s*\w+\s*:\s*[^;]*;\s*$}
  {^\s*area\s*:\s*[-0-9.eE]+\s*$}
  {^\s*(library_features|capacitive_load_unit)\s*\([^)]*\)\s*;\s*$}
  {^\s*(index_1|values)\(\"[^\"]*\"\);\s*$}
}

proc numbers {text} {
  return [split [string map {" " ""} $text] ,]
}

# Clock-to-output at the given load, linear between the table's loads
proc table_value {index values load} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x1 x2
  lassign [lrange $values $i [expr {$i + 1}]] y1 y2
  return [expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}]
}

set handle [open $view_dir/$model.lib]
set liberty [read $handle]
close $handle

if {![regexp -line {^library \(([^)]+)\)} $liberty -> library] || $library ne $model} {
  fail "the library is not named $model"
}

set model_arcs {}
set capacitance {}
set pin ""
set related ""
set type ""
set table ""
set index ""
set number 0
foreach line [split $liberty "\n"] {
  incr number
  set known 0
  foreach form $forms {
    if {[regexp $form $line]} {
      set known 1
      break
    }
  }
  if {!$known} {
    error "$model.lib line $number is not understood: $line"
  }

  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)\s*;} $line -> value] && $pin ne ""} {
    dict set capacitance $pin $value
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
      error "$model.lib line $number: timing type $type is not checked"
    }
  } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table]} {
    set index ""
  } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> text]} {
    set index [numbers $text]
  } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> text]} {
    set values [numbers $text]
    switch $type,$table {
      setup_rising,rise_constraint -
      setup_rising,fall_constraint -
      hold_rising,rise_constraint -
      hold_rising,fall_constraint {
        set check [lindex [split $type _] 0]
        set rf [lindex [split $table _] 0]
        dict set model_arcs "$pin $check $rf $related" [lindex $values 0]
      }
      rising_edge,cell_rise -
      rising_edge,cell_fall {
        if {[llength $index] < 2 || [llength $index] != [llength $values]} {
          error "$model.lib line $number: clock-to-output of $pin with [llength $values] values on [llength $index] loads"
        }
        if {![dict exists $loads $pin]} {
          error "pdm_func.sdc sets no load on $pin"
        }
        if {![dict exists $capacitance $pin]} {
          error "$model.lib gives no capacitance for $pin"
        }
        # The timer adds the pin's own capacitance, which is the wire inside
        # the block, to the load that the chip puts on it.
        set load [expr {[dict get $loads $pin] + [dict get $capacitance $pin]}]
        set rf [string range $table 5 end]
        dict set model_arcs "$pin output $rf $related" [table_value $index $values $load]
      }
      rising_edge,rise_transition -
      rising_edge,fall_transition {
        # Output slew is not compared
      }
      min_clock_tree_path,cell_rise -
      min_clock_tree_path,cell_fall -
      max_clock_tree_path,cell_rise -
      max_clock_tree_path,cell_fall {
        set side [lindex [split $type _] 0]
        set rf [string range $table 5 end]
        dict set model_arcs "$pin insertion_$side $rf $pin" [lindex $values 0]
      }
      default {
        error "$model.lib line $number: table $table of timing type '$type' is not checked"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Flat figures
# -----------------------------------------------------------------------------

set flat_arcs {}
proc keep_worst {key value} {
  global flat_arcs
  if {![dict exists $flat_arcs $key] || $value > [dict get $flat_arcs $key]} {
    dict set flat_arcs $key $value
  }
}

# Setup and hold of each input against the clock of every register that it
# reaches, as write_timing_model takes them: the data delay against the clock
# latency at the register, plus the register's own check.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach rf {rise fall} {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} continue
        if {[$edge transition] ne "^"} {
          error "$name reaches a register on a falling clock edge, which this check does not derive"
        }
        set clock_port [get_full_name [lindex [[$edge clock] sources] 0]]
        set data   [sta::time_sta_ui [[$end path] arrival]]
        set clock  [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        if {$check eq "setup"} {
          keep_worst "$name setup $rf $clock_port" [expr {$data - $clock + $margin}]
        } else {
          keep_worst "$name hold $rf $clock_port" [expr {$clock - $data + $margin}]
        }
      }
    }
  }
}

# Clock-to-output is the latest arrival at the output from each clock. The
# model states no earliest arrival, so that one is only reported.
set earliest {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  sta::redirect_string_begin
  report_arrival $port -digits 6
  set arrivals [sta::redirect_string_end]
  foreach line [split [string trim $arrivals] "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock rise_min rise_max fall_min fall_max]} {
      if {[get_clocks -quiet $clock] eq ""} {
        error "$name has arrivals from $clock, which is no clock of the constraints"
      }
      set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
      foreach {rf early late} [list rise $rise_min $rise_max fall $fall_min $fall_max] {
        if {[string is double -strict $late]} {
          keep_worst "$name output $rf $clock_port" $late
        }
        if {[string is double -strict $early]} {
          set key "$name output $rf $clock_port"
          if {![dict exists $earliest $key] || $early < [dict get $earliest $key]} {
            dict set earliest $key $early
          }
        }
      }
    } elseif {$line ne ""} {
      error "report_arrival of $name printed a line that is not understood: $line"
    }
  }
}

# Insertion is the least and the greatest latency at the clock's registers.
sta::redirect_string_begin
report_clock_latency -digits 6
set latency [sta::redirect_string_end]
set clock ""
set rf ""
foreach line [split $latency "\n"] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    set rf ""
  } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> rf end_rf]} {
    if {$end_rf ne $rf} {
      error "clock $clock: $rf at the port reaches its registers as $end_rf, which this check does not derive"
    }
  } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+latency$} $line -> low high]} {
    set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    dict set flat_arcs "$clock_port insertion_min $rf $clock_port" $low
    dict set flat_arcs "$clock_port insertion_max $rf $clock_port" $high
  } elseif {![regexp {^\s*$|^\s*min\s+max$|^\S+\s+\S+\s+source latency$|network latency|^-+$|^\s+\S+\s+skew$} $line]} {
    error "report_clock_latency printed a line that is not understood: $line"
  }
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

set largest 0.0
set where "none"
foreach key [lsort [dict keys $model_arcs]] {
  set stated [dict get $model_arcs $key]
  if {![dict exists $flat_arcs $key]} {
    fail "arc $key = $stated has no flat figure"
    continue
  }
  set difference [expr {abs($stated - [dict get $flat_arcs $key])}]
  if {$difference > $largest} {
    set largest $difference
    set where $key
  }
  if {$difference > $tolerance} {
    fail [format "arc %s = %.5f differs from the flat %.5f by %.5f ns" $key $stated [dict get $flat_arcs $key] $difference]
  }
}
foreach key [lsort [dict keys $flat_arcs]] {
  if {![dict exists $model_arcs $key]} {
    fail [format "flat figure %s = %.5f has no arc in the model" $key [dict get $flat_arcs $key]]
  }
}

# Worst arcs of each kind
set figures {}
foreach {kind pick} {setup max hold max output max output min} {
  set values {}
  dict for {key value} $model_arcs {
    if {[lindex $key 1] eq $kind} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    fail "no $kind arc"
    lappend figures -
  } else {
    lappend figures [format "%.3f" [tcl::mathfunc::$pick {*}$values]]
  }
}
puts [format "model %-6s %-6s %5d %8s %8s %9s %9s %9.5f  %s" $view_set $corner [dict size $model_arcs] {*}$figures $largest $where]

set gap 0.0
set gap_at "none"
dict for {key early} $earliest {
  if {[dict exists $model_arcs $key] && [dict get $model_arcs $key] - $early > $gap} {
    set gap [expr {[dict get $model_arcs $key] - $early}]
    set gap_at $key
  }
}
puts [format "Earliest clock-to-output of %s: up to %.3f ns before the model's arc (%s)" $model $gap $gap_at]

foreach clock_port $clock_ports {
  foreach side {min max} {
    if {[dict exists $model_arcs "$clock_port insertion_$side rise $clock_port"]} {
      set insertion($side) [format "%.3f" [dict get $model_arcs "$clock_port insertion_$side rise $clock_port"]]
    } else {
      set insertion($side) -
      fail "no $side clock tree path on $clock_port"
    }
  }
  puts [format "insertion %-6s %-6s %-8s %9s %9s" $view_set $corner $clock_port $insertion(min) $insertion(max)]
}

if {$failures > 0} {
  puts "VIEWS MODEL CHECK FAIL: $model, $failures problems"
  exit 1
}
puts "VIEWS MODEL CHECK PASS: $model, [dict size $model_arcs] arcs within $tolerance ns"
