# =============================================================================
# spares_record.tcl
# Spare record written once and compared by every later stage
# =============================================================================

# A line per spare: name, master, lower-left x and y (DBU), orientation, and
# each tied pin with its tie net (a tie cell lists its output). Gates and tie
# cells are dont_touch with their outputs unconnected, apart from the tie
# outputs. Flops keep CLK, SCE, SCD and Q live, since the tree and the chains
# own those pins.

proc spares_tie_net {name} {
  return [regexp {^spare_g[0-9]+_(hi|lo)_[0-9]+$} $name]
}

proc spares_write {path} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set line [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [spares_tie_net [$net getName]]} {
        lappend line [[$iterm getMTerm] getName]=[$net getName]
      }
    }
    lappend lines [join $line " "]
  }
  set handle [open $path w]
  puts $handle "# Spare cells: instance master x y orientation tied-pin=net ..."
  puts $handle [join [lsort $lines] \n]
  close $handle
  utl::info FLW 980 "Spare record: [llength $lines] instances written to $path."
}

# The record of the base variant, which every variant of the build shares.
proc spares_record_path {} {
  return [file join [file dirname $::env(RESULTS_DIR)] base spares.txt]
}

proc spares_compare {{path ""}} {
  if {$path eq ""} {
    set path [spares_record_path]
  }
  if {![file exists $path]} {
    utl::error FLW 981 "No spare record at $path."
  }
  set block    [ord::get_db_block]
  set problems {}
  set recorded [dict create]
  set loads    [dict create]
  set groups   [dict create]
  set relocked {}

  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set pins [lassign $line name master x y orient]
    dict set recorded $name 1
    regexp {^(spare_g[0-9]+)_} $name -> group
    dict set groups $group 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is missing"
      continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [list $master $x $y $orient]} {
      lappend problems "$name is $now, recorded $master $x $y $orient"
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      # The timing repair at global routing hands a spare flop back as PLACED
      # at its own site. It is locked again, and any move shows above.
      $inst setPlacementStatus LOCKED
      lappend relocked $name
    }
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      lappend problems "$name is [$inst getPlacementStatus], not LOCKED"
    }
    set flop [string match *_dff_* $name]
    if {!$flop && ![$inst isDoNotTouch]} {
      lappend problems "$name is not dont_touch"
    }

    set tied [dict create]
    foreach pin $pins {
      lassign [split $pin =] term net
      dict set tied $term $net
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set term [[$iterm getMTerm] getName]
      set net  [$iterm getNet]
      set now  [expr {$net eq "NULL" ? "-" : [$net getName]}]
      if {[dict exists $tied $term]} {
        set want [dict get $tied $term]
        if {$now ne $want} {
          lappend problems "$name/$term is on $now, recorded $want"
        }
        if {[$iterm isInputSignal]} {
          dict lappend loads $want $name/$term
        }
      } elseif {$flop} {
        if {$now eq "-"} {
          lappend problems "$name/$term is unconnected"
        }
      } elseif {$now ne "-"} {
        lappend problems "$name/$term drives $now"
      }
    }
  }
  close $handle

  # Each tie net holds its tie cell and its recorded loads, nothing else.
  dict for {name pins} $loads {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend problems "tie net $name is missing"
      continue
    }
    if {![$net isDoNotTouch]} {
      lappend problems "tie net $name is not dont_touch"
    }
    set now {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend now [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {[lsort $now] ne [lsort $pins]} {
      lappend problems "tie net $name loads [lsort $now], recorded [lsort $pins]"
    }
    if {[llength $pins] > 8} {
      lappend problems "tie net $name has [llength $pins] loads"
    }
  }

  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $recorded [$inst getName]]} {
      lappend problems "[$inst getName] is not in the record"
    }
  }

  if {[dict size $recorded] == 0} {
    lappend problems "the record lists no spare"
  }
  if {[llength $problems] > 0} {
    foreach problem [lrange $problems 0 29] {
      puts "Spare record: $problem"
    }
    utl::error FLW 982 "Spare record: [llength $problems] differences from $path."
  }
  if {[llength $relocked] > 0} {
    utl::info FLW 984 "Spare record: [llength $relocked] spares found PLACED at their recorded sites and locked again: [join $relocked { }]."
  }
  utl::info FLW 983 "Spare record: [dict size $recorded] instances of [dict size $groups] groups equal to $path."
}
