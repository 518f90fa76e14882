# =============================================================================
# views_check_lef.tcl
# Abstract LEF and Liberty of the block, as the chip reads them
# =============================================================================

source scripts/sram_macros.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

set view_dir $::env(VIEW_DIR)
set views    {pdm.lef pdm.gds}
set models   {}
foreach view_set $::env(VIEW_SETS) {
  foreach corner {slow typ fast} {
    lappend models pdm_${view_set}_$corner
    lappend views pdm_${view_set}_$corner.lib
  }
}
if {[llength $models] == 0} {
  error "VIEW_SETS names no revision set"
}
foreach view $views {
  if {![file isfile $view_dir/$view]} {
    error "no view $view_dir/$view"
  }
}

read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $view_dir/pdm.lef

set master [[ord::get_db] findMaster pdm]
if {$master eq "NULL"} {
  error "pdm.lef holds no macro pdm"
}
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

# -----------------------------------------------------------------------------
# Outline against the GDS
# -----------------------------------------------------------------------------

set macros {}
foreach line [split [string trim [exec python3 flow/scripts/views_macros.py $view_dir/pdm.gds]] "\n"] {
  lassign $line name x1 y1 x2 y2
  set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$name eq "pdm"} {
    set gds_box $box
  } else {
    lappend macros [list $name {*}$box]
  }
}

if {![info exists gds_box]} {
  fail "pdm.gds has no top cell pdm"
} elseif {$gds_box ne [list 0 0 $width $height]} {
  fail "LEF size $width x $height differs from the GDS outline $gds_box (dbu)"
}
puts [format "Outline: %.2f x %.2f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Store macros north to south, X0, X1, Y1 and Y0 in a column or X and Y
# along the edges, and the phase store
set layout       [store_layout]
set store_master [lindex [sram_masters] 0]
set phase_master [lindex [sram_masters] end]
set store_count  [dict get {column 4 edges 2} $layout]
set stores [lsort -integer -decreasing -index 2 [lsearch -all -inline -exact -index 0 $macros $store_master]]
set phase  [lsearch -all -inline -exact -index 0 $macros $phase_master]
if {[llength $stores] != $store_count || [llength $phase] != 1 || [llength $macros] != $store_count + 1} {
  error "pdm.gds holds [llength $stores] $store_master and [llength $phase] $phase_master of\
    [llength $macros] SRAMs, expected $store_count and 1"
}
if {$layout eq "column"} {
  lassign $stores x0 x1 y1 y0
} else {
  lassign $stores store_x store_y
}
set phase [lindex $phase 0]

# -----------------------------------------------------------------------------
# Keep-out and obstructions
# -----------------------------------------------------------------------------

set side       [expr {int(round($::env(KEEPOUT_FRACTION) * $height / 10.0)) * 10}]
set keepout_x1 [expr {$width - $side}]
set keepout_y1 [expr {$height - $side}]
set keepout    [list $keepout_x1 $keepout_y1 $width $height]
puts [format "Keep-out: %.2f um square at (%.2f, %.2f)" \
  [expr {double($side) / $dbu}] [expr {double($keepout_x1) / $dbu}] [expr {double($keepout_y1) / $dbu}]]

set low_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}
set chip_layers {TopVia2 TopMetal2}

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set obstructions($layer) {}
}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer in $chip_layers} {
    fail "obstruction on $layer, which belongs to the chip"
  } elseif {$layer in $low_layers && [overlaps $box {*}$keepout]} {
    fail [format "%s obstruction (%.2f %.2f %.2f %.2f) reaches into the keep-out" $layer \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  if {[info exists obstructions($layer)]} {
    lappend obstructions($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Outside the keep-out the block must stay closed to the chip's routing. The
# obstructions are sampled every 10 um.
set step [expr {10 * $dbu}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set open 0
  for {set x [expr {$step / 2}]} {$x < $width} {incr x $step} {
    for {set y [expr {$step / 2}]} {$y < $height} {incr y $step} {
      if {$x > $keepout_x1 && $y > $keepout_y1} continue
      set covered 0
      foreach box $obstructions($layer) {
        lassign $box bx1 by1 bx2 by2
        if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$layer is open to the chip at $open points outside the keep-out"
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc middle {macro} {
  return [expr {([lindex $macro 2] + [lindex $macro 4]) / 2}]
}

# The SRAMs' GDS reaches 0.225 um past their abstract, and the pin placer may
# put a pin on the end of its region, so 1 um of tolerance is allowed.
proc between {value low high} {
  set tolerance [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$value >= $low - $tolerance && $value <= $high + $tolerance}]
}

if {$layout eq "column"} {
  set groups {
    {in_data\[(3[2-9]|[4-5][0-9]|6[0-3])\]}   west_x
    {in_(valid|ready|sweep_start)}             west_handshake
    {in_data\[([0-9]|[1-2][0-9]|3[0-1])\]}     west_y
    {out_.*}                                   east
    {clk_core}                                 south_clock
    {(clk_cfg|rst_cfg_n|cfg_.*)}               south_registers
    {(rst_core_n|scan_.*)}                     south_scan
  }
} else {
  set groups {
    {in_data\[([0-9]|[1-2][0-9]|3[0-1])\]}     west_y
    {in_(valid|ready|sweep_start)}             west_handshake
    {in_data\[(3[2-9]|[4-5][0-9]|6[0-3])\]}   west_x
    {out_.*}                                   east
    {scan_.*}                                  south_scan
    {(rst_core_n|clk_core|clk_cfg|rst_cfg_n)}  south_clocks
    {cfg_.*}                                   south_registers
  }
}

array set layer_of {west Metal3 east Metal3 south Metal2}

set supply_pins {}
set lef_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] == 0} {
    fail "pin $name has no shape"
    continue
  }

  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $name
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        break
      }
    }
    puts "Supply pin $name: [llength $boxes] TopMetal1 straps"
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]

  set group ""
  foreach {pattern candidate} $groups {
    if {[regexp "^$pattern\$" $name]} {
      set group $candidate
      break
    }
  }
  if {$group eq ""} {
    fail "pin $name belongs to no group of the integration notes"
    continue
  }
  set edge [lindex [split $group _] 0]

  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ne $layer_of($edge)} {
      fail "pin $name is on $layer, expected $layer_of($edge)"
    }
    set on_edge [expr {$edge eq "west" ? [$box xMin] == 0 :
                       $edge eq "east" ? [$box xMax] == $width : [$box yMin] == 0}]
    if {!$on_edge} {
      fail "pin $name is not on the $edge edge"
    }
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend position($group) [list $name $x $y]

  if {$layout eq "column"} {
    switch $group {
      west_x {
        set inside [between $y [lindex $x1 4] [lindex $x0 2]]
        set where "level with channel X, between X1 and X0"
      }
      west_handshake {
        set inside [between $y [middle $y1] [middle $x1]]
        set where "level with the backs of X1 and Y1"
      }
      west_y {
        set inside [between $y [lindex $y0 4] [lindex $y1 2]]
        set where "level with channel Y, between Y0 and Y1"
      }
      east {
        set inside [between $y [lindex $phase 4] $keepout_y1]
        set where "between the phase store and the keep-out"
      }
      south_clock {
        set inside [between $x [expr {$width / 2 - 5 * $dbu}] [expr {$width / 2 + 5 * $dbu}]]
        set where "within 5 um of the middle of the edge"
      }
      default {
        set inside [between $x 0 [lindex $phase 1]]
        set where "west of the phase store"
      }
    }
  } else {
    switch -glob $group {
      west_* {
        set inside [between $y [lindex $store_y 4] [lindex $store_x 2]]
        set where "between the store macros Y and X"
      }
      east {
        set inside [between $y [lindex $phase 4] $keepout_y1]
        set where "between the phase store and the keep-out"
      }
      default {
        set inside [between $x [lindex $store_y 3] [lindex $phase 1]]
        set where "between the store macro Y and the phase store"
      }
    }
  }
  if {!$inside} {
    fail [format "pin %s at (%.2f, %.2f) is not %s" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $where]
  }
}

# Order along the south edge: clk_core, the register port, then reset and scan.
proc east_end {group} {
  return [tcl::mathfunc::max {*}[lmap pin $::position($group) {lindex $pin 1}]]
}
proc west_end {group} {
  return [tcl::mathfunc::min {*}[lmap pin $::position($group) {lindex $pin 1}]]
}
foreach {pattern group} $groups {
  if {![info exists position($group)]} {
    fail "no pin of the group $group"
  }
}
if {$layout eq "column"} {
  if {[info exists position(south_registers)] && [info exists position(south_clock)] &&
      [west_end south_registers] <= [east_end south_clock]} {
    fail "register port pins reach west of clk_core"
  }
  if {[info exists position(south_scan)] && [info exists position(south_registers)] &&
      [west_end south_scan] <= [east_end south_registers]} {
    fail "reset and scan pins reach west of the register port"
  }
}

# Edges layout: scan, then clocks and resets, then the register port from
# west to east, and channel Y, the handshake, then channel X from south to
# north.
proc extent {group index} {
  set values [lmap pin $::position($group) {lindex $pin $index}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if {$layout eq "edges"} {
  foreach {index first second} {
    1 south_scan     south_clocks
    1 south_clocks   south_registers
    2 west_y         west_handshake
    2 west_handshake west_x
  } {
    if {![info exists position($first)] || ![info exists position($second)]} continue
    if {[lindex [extent $second $index] 0] <= [lindex [extent $first $index] 1]} {
      fail "pins of $second reach [expr {$index == 1 ? "west" : "south"}] of those of $first"
    }
  }
}

foreach name {VDD VSS} {
  if {$name ni $supply_pins} {
    fail "no supply pin $name"
  }
}

# -----------------------------------------------------------------------------
# Liberty against the LEF
# -----------------------------------------------------------------------------

foreach model $models {
  read_liberty $view_dir/$model.lib
  set lib_pins {}
  foreach port [get_lib_pins -quiet $model/pdm/*] {
    if {[$port is_bus] || [$port name] in $supply_pins} continue
    dict set lib_pins [$port name] [get_property $port direction]
  }
  if {[dict size $lib_pins] == 0} {
    fail "$model.lib holds no library $model with a cell pdm"
  }
  foreach name [dict keys $lef_pins] {
    if {![dict exists $lib_pins $name]} {
      fail "pin $name of the LEF is missing in $model.lib"
    } elseif {[dict get $lib_pins $name] ne [dict get $lef_pins $name]} {
      fail "pin $name is [dict get $lef_pins $name] in the LEF and [dict get $lib_pins $name] in $model.lib"
    }
  }
  foreach name [dict keys $lib_pins] {
    if {![dict exists $lef_pins $name]} {
      fail "pin $name of $model.lib is missing in the LEF"
    }
  }
  puts "Liberty $model: [dict size $lib_pins] signal pins"
}

puts "LEF: [dict size $lef_pins] signal pins, supply pins $supply_pins"

if {$failures > 0} {
  puts "VIEWS LEF CHECK FAIL: $failures problems"
  exit 1
}
puts "VIEWS LEF CHECK PASS"
