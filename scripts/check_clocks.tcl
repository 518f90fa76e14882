# =============================================================================
# check_clocks.tcl
# Clock tree latency, skew and slew by mode and corner
# =============================================================================
# openroad -no_splash -exit scripts/check_clocks.tcl, from the project root.
# CHECK_ODB names the database (default: the final one), CHECK_SPEF_DIR the
# folder of sign-off's CORNER.spef files, CLOCK_SLEW_LIMIT a limit in ns that
# replaces the SDC's clock-path transition limit where it is tighter.
# PDM_CONSTRAINTS names the constraint set (default: flow/constraints) and
# PDM_LIMITS the limits file whose clock periods it must match.
# PDM_SRAM_MASTERS names the SRAM masters (see sram_macros.tcl).

set project   [pwd]
set modes     {func shift}
set corners   {slow fast}
set odb_file  [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) :
                     "build/pdm/results/ihp-sg13g2/pdm/eco/6_final.odb"}]
set spef_dir  [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) :
                     "build/signoff/pdm/parasitics"}]
set constraint_set [expr {[info exists ::env(PDM_CONSTRAINTS)] && $::env(PDM_CONSTRAINTS) ne "" ?
                          $::env(PDM_CONSTRAINTS) : "flow/constraints"}]
source [file join [file dirname [file normalize [info script]]] clock_limits.tcl]
source [file join [file dirname [file normalize [info script]]] sram_macros.tcl]

set corner_names [dict create \
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C} \
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}]

# -----------------------------------------------------------------------------
# Clock-path slew limit
# -----------------------------------------------------------------------------

# The smallest set_max_transition -clock_path value in the mode's SDC and the
# files it sources, or an empty string.
proc clock_slew_limit {sdc_file} {
  set limit ""
  set pending [list $sdc_file]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending file]
    if {$file in $seen || ![file exists $file]} continue
    lappend seen $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {match path} [regexp -all -inline -line {^\s*source\s+(\S+)} $text] {
      lappend pending $path
    }
    foreach line [split $text "\n"] {
      if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
      if {[regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.eE+-]+)} $line -> value] && [string is double $value]} {
        if {$limit eq "" || $value < $limit} {
          set limit $value
        }
      }
    }
  }
  if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
    if {$limit eq "" || $::env(CLOCK_SLEW_LIMIT) < $limit} {
      set limit $::env(CLOCK_SLEW_LIMIT)
    }
  }
  return $limit
}

# =============================================================================
# One mode at one corner, in a session of its own
# =============================================================================

if {[info exists ::env(CLOCK_CHECK_MODE)]} {
  set mode   $::env(CLOCK_CHECK_MODE)
  set corner $::env(CLOCK_CHECK_CORNER)
  set stdcell_corner [dict get $corner_names $corner stdcell]
  set sram_corner    [dict get $corner_names $corner sram]
  set failures 0

  read_db $odb_file
  set block [ord::get_db_block]

  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${stdcell_corner}.lib
  foreach macro [sram_masters] {
    read_liberty [sram_liberty $macro $sram_corner]
  }
  foreach master [unlisted_macros] {
    puts "FAIL: $mode $corner: macro master $master has no Liberty model, it is not in PDM_SRAM_MASTERS"
    incr failures
  }

  set ::clock_tree_built 1
  set sdc_file $constraint_set/pdm_${mode}.sdc
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # Clock periods against the limits
  foreach message [clock_period_misses $mode $sdc_file] {
    puts "FAIL: $mode $corner: $message"
    incr failures
  }

  # Parasitics: sign-off's, else extracted, else estimated from placement
  set spef_file $spef_dir/${stdcell_corner}.spef
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {[file exists $spef_file]} {
    read_spef $spef_file
    puts "PARASITICS sign-off $spef_file"
  } elseif {$routed} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    puts "PARASITICS extracted, nominal rules"
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "PARASITICS estimated from placement, the database is not routed"
  }

  # ---------------------------------------------------------------------------
  # Tree of each clock net
  # ---------------------------------------------------------------------------

  # A net belongs to the clk_core tree when its path to the source passes the
  # test clock mux, and to the clk_cfg tree when it reaches that port without it.
  set tree_of [dict create]
  proc net_tree {net} {
    global tree_of
    set key [$net getName]
    if {[dict exists $tree_of $key]} {
      return [dict get $tree_of $key]
    }
    dict set tree_of $key ""
    set tree ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getName] eq "clk_cfg"} {
        set tree clk_cfg
      }
    }
    foreach iterm [$net getITerms] {
      if {$tree ne "" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match *u_clk_mux* [$inst getName]]} {
        set tree clk_core
        break
      }
      # Clock gates pass CLK, and buffers, inverters and delay cells their one
      # input. A register output ends the tree.
      set clock_input ""
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set clock_input [$inst findITerm CLK]
      } else {
        set inputs {}
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend inputs $input
          }
        }
        if {[llength $inputs] == 1} {
          set clock_input [lindex $inputs 0]
        }
      }
      if {$clock_input ne "" && $clock_input ne "NULL" && [$clock_input getNet] ne "NULL"} {
        set tree [net_tree [$clock_input getNet]]
      }
    }
    dict set tree_of $key $tree
    return $tree
  }

  proc number {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
  }

  # ---------------------------------------------------------------------------
  # Sinks: register clock pins and SRAM clock pins
  # ---------------------------------------------------------------------------

  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} continue
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "register"}]
    dict set sinks $name [list [net_tree [$iterm getNet]] $kind]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
      dict set sinks [$inst getName]/[[$iterm getMTerm] getName] [list [net_tree [$iterm getNet]] sram]
    }
  }

  # Latency of the rising edge at each sink, both ways.
  set figures [dict create]
  set unclocked 0
  dict for {name entry} $sinks {
    lassign $entry tree kind
    if {$tree eq ""} {
      puts "FAIL: $mode $corner: $name traces to no clock port"
      incr failures
      continue
    }
    set pin   [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![number $early] || ![number $late]} {
      incr unclocked
      if {$unclocked <= 5} {
        puts "FAIL: $mode $corner: $name ($tree) has no clock arrival"
      }
      incr failures
      continue
    }
    dict lappend figures [list $tree $kind] [list $early $late $name]
  }

  dict for {key values} $figures {
    lassign $key tree kind
    set early [lsort -real -index 0 $values]
    set late  [lsort -real -index 1 $values]
    set low   [lindex $early 0 0]
    set high  [lindex $late end 1]
    puts [list RESULT latency $mode $corner $tree $kind [llength $values] $low $high \
      [expr {$high - $low}] [lindex $late end 2]]
  }

  # SRAM clock pins beside the registers that capture their read data. The
  # read data nets are followed through buffers to the first register pins.
  proc capture_registers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        lappend found $clock_pin
        continue
      }
      if {$depth > 0 && [llength [$inst getITerms]] <= 4} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[capture_registers [$output getNet] [expr {$depth - 1}]]
          }
        }
      }
    }
    return $found
  }

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set capture {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {![string match *DOUT* [[$iterm getMTerm] getName]]} continue
      foreach clock_pin [capture_registers [$iterm getNet] 3] {
        set value [get_property [get_pins [[$clock_pin getInst] getName]/CLK] arrival_max_rise]
        if {[number $value]} {
          lappend capture $value
        }
      }
    }
    set own {}
    foreach port {A_CLK B_CLK} {
      set clock_pin [get_pins -quiet [$inst getName]/$port]
      if {[llength $clock_pin] == 0} continue
      set value [get_property $clock_pin arrival_max_rise]
      if {[number $value]} {
        lappend own $value
      }
    }
    if {[llength $capture] == 0 || [llength $own] == 0} {
      puts "FAIL: $mode $corner: no clocked capture register found for [$inst getName]"
      incr failures
      continue
    }
    set capture [lsort -real $capture]
    puts [list RESULT capture $mode $corner [$inst getName] [tcl::mathfunc::max {*}$own] \
      [lindex $capture 0] [lindex $capture end] [llength $capture]]
  }

  # ---------------------------------------------------------------------------
  # Slew at every pin of each tree
  # ---------------------------------------------------------------------------

  set limit [clock_slew_limit $sdc_file]
  set worst [dict create]
  set over  [dict create]
  foreach net [$block getNets] {
    set tree [net_tree $net]
    if {$tree eq ""} continue
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max]
      if {![number $slew]} continue
      if {![dict exists $worst $tree] || $slew > [lindex [dict get $worst $tree] 0]} {
        dict set worst $tree [list $slew $name]
      }
      if {$limit ne "" && $slew > $limit} {
        dict lappend over $tree $name
        if {[llength [dict get $over $tree]] <= 5} {
          puts [format "FAIL: %s %s: slew %.3f ns at %s is over the clock-path limit of %.3f ns" \
            $mode $corner $slew $name $limit]
        }
        incr failures
      }
    }
  }
  dict for {tree entry} $worst {
    set count [expr {[dict exists $over $tree] ? [llength [dict get $over $tree]] : 0}]
    puts [list RESULT slew $mode $corner $tree {*}$entry [expr {$limit eq "" ? "none" : $limit}] $count]
  }

  puts "SESSION COMPLETE $failures"
  exit [expr {$failures > 0}]
}

# =============================================================================
# Every mode and corner
# =============================================================================

if {![file exists $odb_file]} {
  puts "CLOCK CHECK FAIL: $odb_file does not exist"
  exit 1
}

set failures 0
set results  {}
set threads  [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
foreach mode $modes {
  foreach corner $corners {
    set ::env(CLOCK_CHECK_MODE)   $mode
    set ::env(CLOCK_CHECK_CORNER) $corner
    set status [catch {exec openroad -no_splash -exit -threads $threads [info script] 2>@1} output]
    set complete 0
    foreach line [split $output "\n"] {
      if {[string match "RESULT *" $line]} {
        lappend results [lrange $line 1 end]
      } elseif {[regexp {^SESSION COMPLETE (\d+)} $line -> count]} {
        set complete 1
        incr failures $count
      } elseif {[regexp {^(FAIL|PARASITICS|\[ERROR)} $line]} {
        puts "$mode $corner: $line"
      }
    }
    if {!$complete} {
      puts "FAIL: the $mode session at the $corner corner did not finish"
      puts [join [lrange [split $output "\n"] end-10 end] "\n"]
      incr failures
    }
  }
}
unset ::env(CLOCK_CHECK_MODE) ::env(CLOCK_CHECK_CORNER)

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

puts ""
puts "Latency at the clock pins (ns), rising edge, clocks propagated"
puts [format "%-6s %-5s %-9s %-9s %6s %8s %8s %8s" mode corner tree sinks count min max skew]
foreach result $results {
  if {[lindex $result 0] ne "latency"} continue
  lassign $result - mode corner tree kind count low high skew
  puts [format "%-6s %-5s %-9s %-9s %6d %8.3f %8.3f %8.3f" $mode $corner $tree $kind $count $low $high $skew]
}

puts ""
puts "SRAM clock pins against the registers that capture their read data (ns)"
puts [format "%-6s %-5s %-32s %8s %14s %8s" mode corner macro sram capture offset]
foreach result $results {
  if {[lindex $result 0] ne "capture"} continue
  lassign $result - mode corner inst own low high count
  puts [format "%-6s %-5s %-32s %8.3f %6.3f..%6.3f %8.3f" $mode $corner $inst $own $low $high \
    [expr {($low + $high) / 2 - $own}]]
}

puts ""
puts "Worst slew on each tree (ns), every pin of its nets"
puts [format "%-6s %-5s %-9s %8s %8s %5s  %s" mode corner tree slew limit over pin]
foreach result $results {
  if {[lindex $result 0] ne "slew"} continue
  lassign $result - mode corner tree slew pin limit count
  puts [format "%-6s %-5s %-9s %8.3f %8s %5d  %s" $mode $corner $tree $slew $limit $count $pin]
}

puts ""
if {$failures > 0} {
  puts "CLOCK CHECK FAIL: $failures problems"
  exit 1
}
puts "CLOCK CHECK PASS"
