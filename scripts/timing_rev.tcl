# =============================================================================
# timing_rev.tcl
# Block timing on one standard-cell Liberty revision
# =============================================================================
# Run as openroad -no_splash -exit scripts/timing_rev.tcl with REV_ODB,
# REV_SPEF, REV_MODE (func or shift), REV_CORNER (slow, typ or fast),
# REV_CELL_LIB (standard-cell Liberty of that corner) and REV_OUT set, and
# optionally REV_REVISION, the revision that the Liberty must carry,
# PDM_CONSTRAINTS, the constraint set, and PDM_LIMITS, the limits file that
# the constraints' clock periods must match. PDM_SRAM_MASTERS names the SRAM
# masters (see sram_macros.tcl). Prints FIGURE lines, one FAIL line for each
# missed target, and REV PASS or REV FAIL.

set project [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "REV FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set odb_file  [setting REV_ODB]
set spef_file [setting REV_SPEF]
set mode      [setting REV_MODE]
set corner    [setting REV_CORNER]
set cell_lib  [setting REV_CELL_LIB]
set out_dir   [file normalize [setting REV_OUT]]

set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {$mode ni {func shift}} {
  fail "REV_MODE must be func or shift, not '$mode'"
}
if {![dict exists $sram_corners $corner]} {
  fail "REV_CORNER must be slow, typ or fast, not '$corner'"
}
source $project/scripts/sram_macros.tcl
set libraries [list $cell_lib]
foreach macro [sram_masters] {
  lappend libraries [sram_liberty $macro [dict get $sram_corners $corner]]
}
foreach file [concat $libraries [list $odb_file $spef_file]] {
  if {![file exists $file]} {
    fail "missing input $file"
  }
}
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Libraries, database, parasitics and constraints
# -----------------------------------------------------------------------------

set revision ""
set handle [open $cell_lib]
while {[gets $handle line] >= 0} {
  if {[regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)} $line -> revision]} {
    break
  }
}
close $handle
if {$revision eq ""} {
  fail "no revision line in $cell_lib"
}
if {[info exists ::env(REV_REVISION)] && $::env(REV_REVISION) ne "" && $::env(REV_REVISION) ne $revision} {
  fail "$cell_lib is revision $revision, not $::env(REV_REVISION)"
}

foreach file $libraries {
  read_liberty $file
}
read_db $odb_file
foreach master [unlisted_macros] {
  fail "macro master $master has no Liberty model, it is not in PDM_SRAM_MASTERS"
}

# The reader's messages are kept for the annotation check below, which
# fails on any of them.
proc load_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef_file] 1]
  sta::redirect_string_begin
  set code [catch {read_spef $::spef_file} message]
  set ::spef_messages [string trim [sta::redirect_string_end]]
  sta::set_path_divider /
  if {$code} {
    fail "read_spef $::spef_file: $message"
  }
}
load_parasitics

source $project/scripts/mode_sdc.tcl

# A constraint set of another grade would time the block at the wrong period.
source $project/scripts/clock_limits.tcl
set period_misses [clock_period_misses $mode $constraint_set/pdm_$mode.sdc]
foreach message $period_misses {
  puts "FAIL: $mode $corner: $message"
}
if {[llength $period_misses] > 0} {
  fail "the constraints of $constraint_set do not match [limits_file]"
}

# The constraints read arrivals for the port budgets, and the port loads and
# driving cells reach the reduced net models only once the parasitics are
# read again.
load_parasitics

set figures [open $out_dir/figures.tsv w]
set failures 0

proc figure {name value {unit ns}} {
  puts $::figures "$name\t$value"
  puts "FIGURE $::mode $::corner $name $value $unit"
}

proc miss {message} {
  incr ::failures
  puts "FAIL: $::mode $::corner: $message"
}

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

figure revision $revision ""

# -----------------------------------------------------------------------------
# Parasitic annotation
# -----------------------------------------------------------------------------

# A metal change keeps most net names, so the released layout's SPEF would
# still annotate a rewired net with its old wires. Every net with a driver and
# a load must therefore be annotated in full, and the SPEF must name no pin
# that the database has moved off its net. Drivers without a load (unused
# spares, unread inputs and SRAM outputs) stay unannotated and pass.
set handle [open $out_dir/spef_read.log w]
puts $handle $spef_messages
close $handle
set spef_lines [lsearch -all -inline -not [split $spef_messages \n] {}]

report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt

set found   [dict create]
set drivers [dict create unannotated {} {partially unannotated} {}]
set section ""
set handle [open $out_dir/annotation.rpt]
while {[gets $handle line] >= 0} {
  if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set found $kind $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> pin]} {
    dict lappend drivers $section $pin
  } elseif {$section eq "partially unannotated" && [regexp {^  \S+$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in $out_dir/annotation.rpt: $line"
  }
}
close $handle
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $found $kind]} {
    fail "annotation report has no count of $kind drivers"
  }
  if {[dict get $found $kind] != [llength [dict get $drivers $kind]]} {
    fail "annotation report counts [dict get $found $kind] $kind drivers but lists\
      [llength [dict get $drivers $kind]]"
  }
}

proc driver_net {name} {
  set block [ord::get_db_block]
  if {[string first / $name] >= 0} {
    set term [$block findITerm $name]
  } else {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    fail "annotation report names $name, which the database does not hold"
  }
  return [$term getNet]
}

proc has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

set unannotated_nets {}
foreach pin [dict get $drivers unannotated] {
  set net [driver_net $pin]
  if {$net ne "NULL" && [has_load $net]} {
    lappend unannotated_nets [$net getName]
  }
}
set partial_nets {}
foreach pin [dict get $drivers {partially unannotated}] {
  set net [driver_net $pin]
  lappend partial_nets [expr {$net eq "NULL" ? $pin : [$net getName]}]
}

figure spef_messages [llength $spef_lines] ""
figure unannotated_drivers [dict get $found unannotated] ""
figure unannotated_nets [llength $unannotated_nets] ""
figure partially_annotated_nets [llength $partial_nets] ""
if {[llength $spef_lines] > 0} {
  set named [lsort -unique [lmap {line net} [regexp -all -inline -line {net (\S+)\.$} $spef_messages] {set net}]]
  miss "the SPEF reader gave [llength $spef_lines] messages (spef_read.log) on nets\
    [lrange $named 0 4], the first: [lindex $spef_lines 0]"
}
if {[llength $unannotated_nets] > 0} {
  miss "[llength $unannotated_nets] nets with a driver and a load have no parasitics:\
    [lrange $unannotated_nets 0 4]"
}
if {[llength $partial_nets] > 0} {
  miss "[llength $partial_nets] nets have loads outside their parasitics:\
    [lrange $partial_nets 0 4]"
}

# -----------------------------------------------------------------------------
# Setup and hold
# -----------------------------------------------------------------------------

foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e29} {
    fail "no $check path was found"
  }
  set failing {}
  foreach end [find_timing_paths -path_delay $side -slack_max 0.0 -endpoint_path_count 1 \
                 -group_path_count 100000000] {
    lappend failing [get_full_name [$end pin]]
  }
  figure ${check}_wns [ns $worst]
  figure ${check}_tns [ns [sta::total_negative_slack_cmd $side]]
  figure ${check}_failing [llength [lsort -unique $failing]] endpoints
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 4 > $out_dir/$check.rpt
  if {$worst < 0.0} {
    miss "$check slack [ns $worst] ns on [llength [lsort -unique $failing]] endpoints"
  }
}

# -----------------------------------------------------------------------------
# Clock arrival and slew at the register clock pins
# -----------------------------------------------------------------------------

# Arrival is the rising edge's latency midway between its early and late
# values, as the integration notes give it.
set arrivals [dict create]
set register_slew 0.0
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set slew  [get_property $pin slew_max]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set clocks [get_property $pin clocks]
  if {$early eq "" || $late eq "" || [llength $clocks] == 0} continue
  set register_slew [expr {max($register_slew, $slew)}]
  dict set arrivals [get_full_name $pin] [list [expr {($early + $late) / 2.0}] \
    [get_property [lindex $clocks 0] name]]
}
if {[dict size $arrivals] == 0} {
  fail "no register clock pin has an arrival"
}
set clock_pin_of [dict create]
foreach pin [dict keys $arrivals] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects [get_pins $pin]]] $pin
}

set sram_slew 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -quiet [$inst getName]/*_CLK] {
    set sram_slew [expr {max($sram_slew, [get_property $pin slew_max])}]
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

set clock_means [dict create]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set values {}
  dict for {pin entry} $arrivals {
    if {[lindex $entry 1] eq $name} {
      lappend values [lindex $entry 0]
    }
  }
  if {[llength $values] == 0} continue
  dict set clock_means $name [mean $values]
  figure insertion_${name}_registers [llength $values] ""
  figure insertion_${name}_min [format %.4f [tcl::mathfunc::min {*}$values]]
  figure insertion_${name}_mean [format %.4f [mean $values]]
  figure insertion_${name}_max [format %.4f [tcl::mathfunc::max {*}$values]]
}
figure clock_pin_slew_ps [format %.1f [expr {$register_slew * 1e3}]] ps
figure sram_clock_pin_slew_ps [format %.1f [expr {$sram_slew * 1e3}]] ps
if {$corner eq "typ" && $register_slew > 0.150} {
  miss "clock-pin slew [format %.1f [expr {$register_slew * 1e3}]] ps over 150 ps"
}

# -----------------------------------------------------------------------------
# Slew, capacitance and fanout
# -----------------------------------------------------------------------------

# Limits are the Liberty's and the constraints'. Fanout leaves out antenna
# diodes, which load a net without switching.
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators -digits 4 > $out_dir/electrical.rpt
set fanout_misses 0
set fanout_worst 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set loads 0
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driven 1
    } else {
      incr loads
    }
  }
  if {!$driven} continue
  set fanout_worst [expr {max($fanout_worst, $loads)}]
  if {$loads > 8} {
    incr fanout_misses
  }
}
figure slew_violations $slew_misses ""
figure capacitance_violations $cap_misses ""
figure fanout_violations $fanout_misses ""
figure fanout_worst $fanout_worst ""
foreach {name count} [list slew $slew_misses capacitance $cap_misses fanout $fanout_misses] {
  if {$count > 0} {
    miss "$count pins over their $name limit"
  }
}

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Worst port path of each group against the budgets that the constraints set,
# and the port registers against the mean arrival of their clock: at most 3%
# of its period or 500 ps, whichever is less.
set groups {
  cfg_in   input  {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
  cfg_out  output {cfg_ack cfg_rdata[*]}
  scan_in  input  {scan_in[*]}
  scan_out output {scan_out[*]}
  in       input  {in_valid in_sweep_start in_data[*] out_ready}
  out      output {in_ready out_valid out_data[*]}
}
set port_registers [dict create]
foreach {group direction names} $groups {
  set ports [get_ports $names]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths $option $ports -path_delay $side -endpoint_path_count 1 \
                -group_path_count 100000000 -sort_by_slack]
    set timed {}
    foreach end $ends {
      if {[$end is_path_delay] || [$end is_unconstrained]} continue
      lappend timed $end
    }
    if {[llength $timed] == 0} {
      figure port_${group}_${check} - ""
      continue
    }
    set worst [sta::time_sta_ui [[lindex $timed 0] slack]]
    figure port_${group}_${check} [format %.4f $worst]
    if {$worst < 0.0} {
      miss "port group $group misses $check by [format %.4f $worst] ns"
    }
    foreach end $timed {
      if {$direction eq "input"} {
        set target [$end target_clk_path]
        if {$target ne "NULL" && $target ne ""} {
          dict set port_registers [get_full_name [$target pin]] 1
        }
      } else {
        set start [get_property $end startpoint]
        if {[$start is_top_level_port]} continue
        set cell [get_full_name [get_cells -of_objects $start]]
        if {[dict exists $clock_pin_of $cell]} {
          dict set port_registers [dict get $clock_pin_of $cell] 1
        }
      }
    }
  }
}

set common_mean [mean [lmap entry [dict values $arrivals] {lindex $entry 0}]]
set skew_worst 0.0
set skew_pin ""
foreach pin [dict keys $port_registers] {
  if {![dict exists $arrivals $pin]} continue
  lassign [dict get $arrivals $pin] value clock_name
  if {$mode eq "shift"} {
    set reference $common_mean
  } else {
    set reference [dict get $clock_means $clock_name]
  }
  set period [get_property [get_clocks $clock_name] period]
  set bound [expr {min(0.03 * $period, 0.5)}]
  set offset [expr {abs($value - $reference)}]
  if {$offset > $skew_worst} {
    set skew_worst $offset
    set skew_pin $pin
  }
  if {$offset > $bound} {
    miss "port register $pin lies [format %.4f $offset] ns from the mean, over [format %.3f $bound] ns"
  }
}
figure port_registers [dict size $port_registers] ""
figure port_skew [format %.4f $skew_worst]
puts "PORT SKEW worst at $skew_pin"

# -----------------------------------------------------------------------------
# Named paths, split into launch clock, data and capture clock
# -----------------------------------------------------------------------------

# REV_WATCH holds entries "setup FROM TO" or "hold FROM TO", separated by
# semicolons, with FROM a launch clock pin, or - for the worst one, and TO
# an endpoint. Each path is split so that two
# revisions can be compared part by part. The data part starts at the
# launching register's clock pin and holds its clock-to-output delay.
if {[info exists ::env(REV_WATCH)]} {
  set watch [open $out_dir/watch.tsv w]
  puts $watch "check\tfrom\tto\tlaunch_clock_ns\tdata_ns\tcapture_clock_ns\tlibrary_ns\tslack_ns"
  foreach entry [split $::env(REV_WATCH) ";"] {
    if {[string trim $entry] eq ""} continue
    lassign [string trim $entry] check from to
    set side [dict get {setup max hold min} $check]
    set selection [list -to [get_pins $to]]
    if {$from ne "-"} {
      lappend selection -from [get_pins $from]
    }
    set end [lindex [find_timing_paths {*}$selection -path_delay $side] 0]
    if {$end eq ""} {
      fail "no $check path from $from to $to"
    }
    # A path end is freed by the next search, so it is read out first.
    set from    [get_full_name [get_property $end startpoint]]
    set arrival [expr {[$end data_arrival_time] * 1e9}]
    set capture [ns [$end target_clk_delay]]
    set library [ns [$end margin]]
    set slack   [ns [$end slack]]
    set cell [get_full_name [get_cells -of_objects [get_pins $from]]]
    if {[dict exists $clock_pin_of $cell]} {
      set from [dict get $clock_pin_of $cell]
    }
    set launch [get_property [get_pins $from] [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    puts $watch [join [list $check $from $to [format %.4f $launch] [format %.4f [expr {$arrival - $launch}]] \
      $capture $library $slack] \t]
    report_checks -from [get_pins $from] -to [get_pins $to] -path_delay $side -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 4 >> $out_dir/watch.rpt
  }
  close $watch
}

close $figures
if {$failures > 0} {
  puts "REV FAIL: $mode $corner revision $revision, $failures targets missed"
  exit 1
}
puts "REV PASS: $mode $corner revision $revision"
