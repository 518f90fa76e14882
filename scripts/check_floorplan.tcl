# =============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# =============================================================================
# openroad -exit scripts/check_floorplan.tcl, from the project root, with
# CHECK_ODB naming the placed database and OUTLINE_FILE the flow's outline.
# CHECK_CONFIG names the configuration files read for the flow settings
# (default: flow/config.mk), PDM_STORE_LAYOUT the arrangement of the store
# macros and PDM_SRAM_ORIENTATIONS each macro's name pattern and orientation,
# the store's from north to south and then the phase store's.

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

source scripts/sram_macros.tcl

# Flow settings: the environment first, else the configuration files.
set config_files [expr {[info exists ::env(CHECK_CONFIG)] && $::env(CHECK_CONFIG) ne "" ?
                         $::env(CHECK_CONFIG) : "flow/config.mk"}]
if {[info exists ::env(CHECK_CONFIG)]} {
  foreach file $config_files {
    if {![file exists $file]} {
      fail "configuration file $file does not exist"
    }
  }
}

proc flow_setting {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  foreach file [concat $::config_files [list $::env(OUTLINE_FILE)]] {
    if {![file exists $file]} continue
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
      return $value
    }
  }
  error "flow setting $name not found"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Wire segments of a routed net as {layer x1 y1 x2 y2}, vias left out.
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set segments {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} continue
      lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $segments
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------

set die_width  [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
if {abs(2 * $die_width - 3 * $die_height) > 2} {
  fail [format "die %.2f x %.2f um is not 1.5:1" [um $die_width] [um $die_height]]
}

set side [expr {int(round([flow_setting KEEPOUT_FRACTION] * $die_height / 10.0)) * 10}]
if {abs($side - $die_height / 5.0) > 10} {
  fail "keep-out fraction [flow_setting KEEPOUT_FRACTION] is not one fifth of the height"
}
set keepout [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2

# No row may reach into the keep-out.
set row_bottoms {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_bottoms [$box yMin] 1
  if {[overlaps $box {*}$keepout]} {
    fail "row [$row getName] reaches into the keep-out"
  }
}

# Cells are judged once they sit on their rows. Global placement alone leaves
# some cells between rows and a few across the keep-out's edge, which detailed
# placement then moves out.
set cells_inside 0
set off_row 0
set standard_area 0
set macro_area 0
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getName] ni $fill_masters} {
    set standard_area [expr {$standard_area + $area}]
  }
  if {![dict exists $row_bottoms [[$inst getBBox] yMin]]} {
    incr off_row
  }
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    lappend inside "[$inst getName] ([$master getName])"
    incr cells_inside
  }
}
if {$off_row > 0} {
  puts "Note: $off_row cells are not on a row yet, so cells in the keep-out ($cells_inside) are not judged."
} elseif {$cells_inside > 0} {
  foreach name [lrange $inside 0 4] {
    fail "$name lies in the keep-out"
  }
  fail "$cells_inside instances in the keep-out"
}

# Supply and signal wires on Metal1 to Metal5, supply wires on TopMetal2
set low_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set shapes_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {"TopMetal2" in $layers} {
        fail "[$net getName] has a supply shape on TopMetal2, which belongs to the chip"
      }
      foreach layer $layers {
        if {$layer in $low_layers && [overlaps $box {*}$keepout]} {
          if {$shapes_inside < 5} {
            fail "[$net getName] has a $layer shape in the keep-out"
          }
          incr shapes_inside
          break
        }
      }
    }
  }
  foreach segment [wire_segments $net] {
    lassign $segment layer x1 y1 x2 y2
    if {$layer in $low_layers && $x1 < $keep_x2 && $keep_x1 < $x2 && $y1 < $keep_y2 && $keep_y1 < $y2} {
      if {$shapes_inside < 5} {
        fail "[$net getName] is routed on $layer in the keep-out"
      }
      incr shapes_inside
      break
    }
  }
}
if {$shapes_inside > 0} {
  fail "$shapes_inside Metal1 to Metal5 shapes in the keep-out"
}

# The blockages that keep the placer and router out.
set hard_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keep_x1 && [$box yMin] <= $keep_y1 &&
      [$box xMax] >= $keep_x2 && [$box yMax] >= $keep_y2} {
    set hard_blockage 1
  }
}
if {!$hard_blockage} {
  fail "no placement blockage covers the keep-out"
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keep_x1 && [$box yMin] <= $keep_y1 && [$box xMax] >= $keep_x2 && [$box yMax] >= $keep_y2} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer $low_layers {
  if {$layer ni $blocked} {
    fail "no $layer routing blockage covers the keep-out"
  }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  fail "no macro matches $pattern"
  return ""
}

# Every macro has its pins on its south edge, so R0 faces them south and MX
# north.
set layout       [store_layout]
set orientations [sram_setting PDM_SRAM_ORIENTATIONS \
  {*u_store_x0* R0 *u_store_x1* MX *u_store_y1* R0 *u_store_y0* MX *u_phase_store* MX}]
set store_count  [dict get {column 4 edges 2} $layout]
if {[llength $orientations] != 2 * ($store_count + 1)} {
  fail "PDM_SRAM_ORIENTATIONS lists [expr {[llength $orientations] / 2}] macros, the $layout layout has\
    $store_count store macros and the phase store"
}

set stores {}
set index 0
foreach {pattern orientation} $orientations {
  set inst [macro $pattern]
  if {$inst ne ""} {
    if {[$inst getOrient] ne $orientation} {
      fail "[$inst getName] is [$inst getOrient], expected $orientation"
    }
    if {$index < [llength $orientations] - 2} {
      lappend stores $inst
    } else {
      set phase $inst
    }
  }
  incr index 2
}

# North to south: X0, channel X, X1, back-to-back gap, Y1, channel Y, Y0.
if {$layout eq "column" && [llength $stores] == 4} {
  set column $stores
  lassign $column x0 x1 y1 y0
  set left [[$x0 getBBox] xMin]
  foreach inst $column {
    if {[[$inst getBBox] xMin] != $left} {
      fail "[$inst getName] is out of line with the column"
    }
  }
  if {abs([um [expr {$left - [$die xMin]}]] - 60.0) > 5.0} {
    fail [format "SRAM column %.2f um from the west edge, expected about 60" [um [expr {$left - [$die xMin]}]]]
  }
  foreach {upper lower} [list $x0 $x1 $x1 $y1 $y1 $y0] {
    if {[[$upper getBBox] yMin] < [[$lower getBBox] yMax]} {
      fail "[$upper getName] is not north of [$lower getName]"
    }
  }
  foreach {name upper lower} [list X $x0 $x1 Y $y1 $y0] {
    set height [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    puts [format "Channel %s: %.2f um" $name $height]
    if {$height < 149.0 || $height > 201.0} {
      fail [format "channel %s is %.2f um high, outside 150 to 200" $name $height]
    }
  }
}

# X along the north edge and Y along the south edge, both at the west end
if {$layout eq "edges" && [llength $stores] == 2} {
  lassign $stores store_x store_y
  foreach inst $stores {
    set left [um [expr {[[$inst getBBox] xMin] - [$die xMin]}]]
    if {abs($left - 60.0) > 5.0} {
      fail [format "%s is %.2f um from the west edge, expected about 60" [$inst getName] $left]
    }
  }
  set north_gap [um [expr {[$core yMax] - [[$store_x getBBox] yMax]}]]
  set south_gap [um [expr {[[$store_y getBBox] yMin] - [$core yMin]}]]
  set between   [um [expr {[[$store_x getBBox] yMin] - [[$store_y getBBox] yMax]}]]
  puts [format "Store macros: %.2f um below the core's north edge, %.2f um above its south edge, %.2f um apart" \
    $north_gap $south_gap $between]
  if {$between <= 0} {
    fail "[$store_x getName] is not north of [$store_y getName]"
  }
  if {$north_gap > 5.0} {
    fail [format "%s is %.2f um from the core's north edge, expected at most 5" [$store_x getName] $north_gap]
  }
  if {$south_gap > 5.0} {
    fail [format "%s is %.2f um from the core's south edge, expected at most 5" [$store_y getName] $south_gap]
  }
}

if {[info exists phase]} {
  set box [$phase getBBox]
  if {[$box xMax] < [$core xMax] - 20 * $dbu || [$box yMin] > [$core yMin] + 20 * $dbu} {
    fail "[$phase getName] is not in the south-east corner"
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set edges {in_* left out_* right cfg_* bottom scan_* bottom clk_* bottom rst_* bottom}

# The east and south pins are placed against the phase store and the
# southern store macro, so without them only the edges are judged.
set placed [expr {[info exists phase] && [llength $stores] == $store_count}]
if {$placed} {
  set phase_box   [$phase getBBox]
  set south_label [dict get {column Y0 edges Y} $layout]
  set store_east  [[[lindex $stores end] getBBox] xMax]
} else {
  fail "pin positions along the east and south edges are not judged without every macro"
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set expected ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$expected eq ""} {
    fail "pin $name has no edge assigned"
    continue
  }
  set actual [expr {[$box xMin] <= [$die xMin] ? "left" :
                    [$box xMax] >= [$die xMax] ? "right" :
                    [$box yMin] <= [$die yMin] ? "bottom" :
                    [$box yMax] >= [$die yMax] ? "top" : "inside"}]
  if {$actual ne $expected} {
    fail "pin $name is on the $actual edge, expected $expected"
  } elseif {$placed && $expected eq "right" && ([$box yMin] < [$phase_box yMax] || [$box yMax] > $keep_y1)} {
    fail "pin $name is not between the phase store and the keep-out"
  } elseif {$placed && $expected eq "bottom" && ([$box xMin] < $store_east || [$box xMax] > [$phase_box xMin])} {
    fail "pin $name is not between $south_label and the phase store"
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {$layer ni {Metal2 Metal3}} {
        fail "pin $name is on $layer"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set top_layer [flow_setting MAX_ROUTING_LAYER]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {$top_level > [[$tech findLayer Metal5] getRoutingLevel]} {
  fail "signal routing is allowed up to $top_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach segment [wire_segments $net] {
    set layer [lindex $segment 0]
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      fail "[$net getName] is routed on $layer"
      break
    }
  }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Follows a net through buffers and delay cells to the first scan flop.
proc trace {net direction} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set cell [[$inst getMaster] getName]
      if {$direction eq "in" && [$iterm isInputSignal]} {
        if {[string match sg13g2_sdf* $cell] && $pin eq "SCD"} { return $inst }
        if {[regexp {^sg13g2_(buf|dlygate)} $cell]} { set next [[$inst findITerm X] getNet] }
      }
      if {$direction eq "out" && [$iterm isOutputSignal]} {
        if {[string match sg13g2_sdf* $cell]} { return $inst }
        if {[regexp {^sg13g2_(buf|dlygate)} $cell]} { set next [[$inst findITerm A] getNet] }
      }
    }
    if {$next eq "" || $next eq "NULL"} break
    set net $next
  }
  return ""
}

for {set chain 0} {$chain < 8} {incr chain} {
  foreach {port direction} [list "scan_in\[$chain\]" in "scan_out\[$chain\]" out] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [trace [$bterm getNet] $direction] eq ""} {
      fail "$port reaches no scan flop"
    }
  }
}
if {[$block findBTerm "scan_in\[8\]"] ne "NULL"} {
  fail "more than eight scan chains"
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set core_area [expr {double([$core dx]) * [$core dy]}]
set keep_core [expr {max(0.0, double(min($keep_x2, [$core xMax]) - max($keep_x1, [$core xMin]))) *
                     max(0.0, double(min($keep_y2, [$core yMax]) - max($keep_y1, [$core yMin])))}]
set free_area [expr {$core_area - $keep_core}]

set specified   [expr {($standard_area + $macro_area) / $free_area}]
set whole_core  [expr {($standard_area + $macro_area) / $core_area}]
set synthesized [expr {[flow_setting SYNTH_STANDARD_AREA] * $dbu * $dbu}]
set added       [expr {($standard_area - $synthesized) / $free_area}]
set expected    [expr {0.54 + $added}]

puts [format "Utilization: %.2f %% of the core less the keep-out (specification), %.2f %% of the whole core" \
  [expr {100 * $specified}] [expr {100 * $whole_core}]]
puts [format "Cells: %.0f um2 placed, %.0f um2 synthesized, macros %.0f um2; placement added %.2f points" \
  [expr {$standard_area / $dbu / $dbu}] [expr {$synthesized / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
  [expr {100 * $added}]]
if {abs($specified - $expected) > 0.005} {
  fail [format "utilization %.2f %% is off 54 %% by more than the %.2f points that placement added" \
    [expr {100 * $specified}] [expr {100 * $added}]]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures problems"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
