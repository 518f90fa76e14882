# =============================================================================
# metal_common.tcl
# Session start, spare record, snapshots and router stops
# =============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow scripts eco_common.tcl]

# -----------------------------------------------------------------------------
# Session start
# -----------------------------------------------------------------------------

# Liberty, the stage's start database and the layer parasitics
proc read_metal_start {} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_0_start.odb
  source $::env(LAYER_PARASITICS_FILE)
}

# -----------------------------------------------------------------------------
# Spare record
# -----------------------------------------------------------------------------

# One line a spare: instance, master, x and y (DBU), orientation, then the
# tied pins as PIN=NET. Lines starting with '#' are comments.
proc read_spare_record {path} {
  if {![file exists $path]} {
    utl::error FLW 1010 "Spare record $path is missing."
  }
  set record [dict create]
  set handle [open $path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] < 5 || ![string is integer [lindex $line 2]] || ![string is integer [lindex $line 3]]} {
      close $handle
      utl::error FLW 1011 "$path line $number is not a spare: $line"
    }
    lassign $line name master x y orient
    set pins [dict create]
    foreach pair [lrange $line 5 end] {
      if {![regexp {^([^=]+)=(.+)$} $pair -> pin net]} {
        close $handle
        utl::error FLW 1012 "$path line $number has a pin without net: $pair"
      }
      dict set pins $pin $net
    }
    dict set record $name [dict create master $master x $x y $y orient $orient pins $pins]
  }
  close $handle
  if {[dict size $record] == 0} {
    utl::error FLW 1013 "Spare record $path lists no spare."
  }
  return $record
}

# spare_g03_nand2_0 gives nand2.
proc spare_kind {name} {
  if {![regexp {^spare_g\d+_(.+)_\d+$} $name -> kind]} {
    return ""
  }
  return $kind
}

proc spare_group {name} {
  regexp {^(spare_g\d+)_} $name -> group
  return $group
}

proc is_tie_kind {kind} {
  return [expr {$kind in {tiehi tielo}}]
}

# Faults of one spare against the record: absent, or master, place,
# orientation or lock changed.
proc spare_faults {record name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return [list "$name is absent"]
  }
  set entry [dict get $record $name]
  set faults {}
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $entry master]} {
    lappend faults "$name is $master, recorded [dict get $entry master]"
  }
  lassign [$inst getLocation] x y
  if {$x != [dict get $entry x] || $y != [dict get $entry y]} {
    lappend faults "$name is at $x $y, recorded [dict get $entry x] [dict get $entry y]"
  }
  if {[$inst getOrient] ne [dict get $entry orient]} {
    lappend faults "$name is [$inst getOrient], recorded [dict get $entry orient]"
  }
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    lappend faults "$name is [$inst getPlacementStatus], not LOCKED"
  }
  return $faults
}

# A spare is free while every recorded tie is in place and a gate's output
# is open. The flop's output is on a scan chain, so only its ties count.
proc spare_is_free {record name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  dict for {pin net} [dict get $record $name pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      return 0
    }
  }
  set kind [spare_kind $name]
  if {$kind eq "dff" || [is_tie_kind $kind]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc spare_state {record name} {
  if {[llength [spare_faults $record $name]] > 0} {
    return "faulty"
  }
  return [expr {[spare_is_free $record $name] ? "free" : "in use"}]
}

# Every fault of the database against the record, for all spares.
proc record_faults {record} {
  set faults {}
  foreach name [dict keys $record] {
    lappend faults {*}[spare_faults $record $name]
  }
  return $faults
}

# -----------------------------------------------------------------------------
# Nearest free spare
# -----------------------------------------------------------------------------

proc spare_centre {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free spares of a kind as {name distance} pairs (DBU, Manhattan), nearest
# first, ties in record order. Names in skip are taken as used.
proc free_by_distance {record kind x y {skip {}}} {
  set found {}
  foreach name [dict keys $record] {
    if {[spare_kind $name] ne $kind || $name in $skip} continue
    if {[spare_state $record $name] ne "free"} continue
    lassign [spare_centre $name] spare_x spare_y
    lappend found [list $name [expr {abs($spare_x - $x) + abs($spare_y - $y)}]]
  }
  return [lsort -integer -index 1 $found]
}

proc nearest_free {record kind x y {skip {}}} {
  return [lindex [free_by_distance $record $kind $x $y $skip] 0]
}

proc spare_kinds {record} {
  set kinds {}
  foreach kind {inv buf bufx nand2 nor2 and2 or2 xor2 xnor2 mux2 aoi21 oai21 dff} {
    foreach name [dict keys $record] {
      if {[spare_kind $name] eq $kind} {
        lappend kinds $kind
        break
      }
    }
  }
  foreach name [dict keys $record] {
    set kind [spare_kind $name]
    if {$kind ne "" && ![is_tie_kind $kind] && $kind ni $kinds} {
      lappend kinds $kind
    }
  }
  return $kinds
}

# Table of the count nearest free spares of every kind to x, y (DBU)
proc report_nearest {handle record x y {skip {}} {count 1}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $handle [format "%-8s %-26s %-10s %10s %10s %10s %5s" kind spare group x_um y_um dist_um free]
  foreach kind [spare_kinds $record] {
    set spares [free_by_distance $record $kind $x $y $skip]
    if {[llength $spares] == 0} {
      puts $handle [format "%-8s %-26s %-10s %10s %10s %10s %5d" $kind none - - - - 0]
      continue
    }
    foreach entry [lrange $spares 0 [expr {$count - 1}]] {
      lassign $entry name distance
      lassign [spare_centre $name] spare_x spare_y
      puts $handle [format "%-8s %-26s %-10s %10.2f %10.2f %10.2f %5d" $kind $name [spare_group $name] \
        [expr {double($spare_x) / $dbu}] [expr {double($spare_y) / $dbu}] [expr {double($distance) / $dbu}] \
        [llength $spares]]
    }
  }
}

# -----------------------------------------------------------------------------
# Layout snapshots
# -----------------------------------------------------------------------------

# Master, place, orientation and status of every instance, fill included.
proc instance_snapshot {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc instance_changes {before after} {
  set changes {}
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      lappend changes "$name deleted ($place)"
    } elseif {[dict get $after $name] ne $place} {
      lappend changes "$name changed from $place to [dict get $after $name]"
    }
  }
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      lappend changes "$name created ($place)"
    }
  }
  return $changes
}

# Pins of every signal net, to find the nets that a change touched.
proc net_snapshot {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc net_changes {before after} {
  set names {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend names $name
    }
  }
  dict for {name pins} $before {
    if {![dict exists $after $name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# -----------------------------------------------------------------------------
# Wires that the router refuses
# -----------------------------------------------------------------------------

# Nets whose stored wires the detailed router reads as non-orthogonal and
# stops on (DRT-1010). Besides a plain diagonal, the router drops the point
# ahead of an extended end point, so a short jog before such a point reads
# as a diagonal from the point before the jog. Every case that stopped the
# router on a released database was of that kind, at macro and port pins.
proc refused_wire_nets {} {
  set names {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    set points {}
    set refused 0
    while {!$refused} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                           $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set points {}
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set points [lrange $points end end]
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [$decoder getPoint]
        set before [expr {$opcode == $odb::dbWireDecoder_POINT_EXT ? [lindex $points end-1] : [lindex $points end]}]
        if {$before ne "" && [lindex $before 0] != [lindex $point 0] && [lindex $before 1] != [lindex $point 1]} {
          set refused 1
        }
        lappend points $point
      }
    }
    if {$refused} {
      lappend names [$net getName]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $names
}

# -----------------------------------------------------------------------------
# Router stops
# -----------------------------------------------------------------------------

# Instances and nets that a stopped detailed route names: a pin without
# access point (DRT-1231) or a non-orthogonal wire read from the database
# (DRT-1010). A non-greedy quantifier would make the whole expression
# non-greedy in Tcl and cut each net name to its first character.
proc router_stops {log} {
  set instances {}
  foreach {-> name} [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $log] {
    lappend instances $name
  }
  set nets {}
  foreach {-> name} [regexp -all -inline {non-orthogonal wire[^\n]* on net (\S+)} $log] {
    lappend nets $name
  }
  return [list [lsort -unique $instances] [lsort -unique $nets]]
}

# Signal nets to reroute after a stop: those named, and every net on the
# instance of a pin without access point
proc net_of_message {log} {
  set block [ord::get_db_block]
  lassign [router_stops $log] instances names
  foreach inst_name $instances {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}

# -----------------------------------------------------------------------------
# Antenna repair by layer
# -----------------------------------------------------------------------------

# Nets that break the antenna rule, from the report of check_antennas,
# which names each on a 'Net:' line.
proc antenna_nets {path} {
  check_antennas -report_file $path
  set names {}
  if {[file exists $path]} {
    set handle [open $path]
    foreach {-> name} [regexp -all -inline -line {^Net: (\S+)} [read $handle]] {
      lappend names $name
    }
    close $handle
  }
  return [lsort -unique $names]
}

# Guides of a net with its runs on Metal5. A run is a guide longer than one
# gcell on a lower layer. It moves to Metal5, and each of its ends gets a
# stack of guides up to Metal5, so that only short stacks at the pins stay
# on the lower layers. repair_antennas -jumper_only reads the detailed
# routes once they exist (GRT-0121), and it placed no jumper on a rerouted
# net that broke the rule.
proc lift_guides {net} {
  set tech   [[ord::get_db] getTech]
  set top    [$tech findLayer Metal5]
  set boxes  {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend boxes [list [$guide getLayer] [expr {$via eq "NULL" ? [$guide getLayer] : $via}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 1039 "Net [$net getName] has no route guides to lift."
  }
  $net clearGuides
  set gcell [tcl::mathfunc::min {*}[lmap box $boxes {
    lassign $box layer via x0 y0 x1 y1
    expr {min($x1 - $x0, $y1 - $y0)}
  }]]
  foreach box $boxes {
    lassign $box layer via x0 y0 x1 y1
    set run [expr {max($x1 - $x0, $y1 - $y0) > $gcell}]
    if {!$run || [$layer getRoutingLevel] >= [$top getRoutingLevel]} {
      odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
      continue
    }
    odb::dbGuide_create $net $top $top [odb::new_Rect $x0 $y0 $x1 $y1] 0
    set ends [expr {$x1 - $x0 > $y1 - $y0 ?
      [list [list $x0 $y0 [expr {$x0 + $gcell}] $y1] [list [expr {$x1 - $gcell}] $y0 $x1 $y1]] :
      [list [list $x0 $y0 $x1 [expr {$y0 + $gcell}]] [list $x0 [expr {$y1 - $gcell}] $x1 $y1]]}]
    foreach end $ends {
      for {set level [$layer getRoutingLevel]} {$level <= [$top getRoutingLevel]} {incr level} {
        set here [$tech findRoutingLayer $level]
        set next [$tech findRoutingLayer [expr {min($level + 1, [$top getRoutingLevel])}]]
        odb::dbGuide_create $net $here $next [odb::new_Rect {*}$end] 0
      }
    }
  }
}
