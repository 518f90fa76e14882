# =============================================================================
# clock_roots.tcl
# Clock gates split by region and moved to their registers
# =============================================================================

# Global placement puts each clock gate beside its enable logic, up to 570 um
# from the registers it clocks, and one gate can clock registers of both SRAM
# channels. The tree builder then draws leaf nets of several hundred microns
# behind such a gate. Each gate is therefore copied once for every region of
# its registers, and each copy, like the test clock mux at the root of the core
# tree, is moved to the centre of its own registers before the tree is built.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A region of registers no wider or taller than this keeps one gate. Hooks are
# sourced inside a procedure, so the procedures below read it as a global.
set ::region_span [expr {int($::env(CTS_GATE_REGION) * $dbu)}]

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Splits a list of {iterm x y} at the median of the longer side until each
# part fits in the region span. A few registers far apart are split too,
# since the tree builder would otherwise hang them on one leaf buffer.
proc split_region {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || max($width, $height) <= $::region_span} {
    return [list $sinks]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_region [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_region [lrange $sorted $half end]]]
}

proc move_to_centre {inst sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set count [llength $sinks]
  set master [$inst getMaster]
  $inst setLocation [expr {int($x / $count) - [$master getWidth] / 2}] \
                    [expr {int($y / $count) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[pin_place $iterm]]
    }
  }
  return $sinks
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks   [sinks_of $output]
  set regions [split_region $sinks]

  move_to_centre $gate [lindex $regions 0]
  for {set part 1} {$part < [llength $regions]} {incr part} {
    set name "[$gate getName]_region$part"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_region$part"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink [lindex $regions $part] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    move_to_centre $copy [lindex $regions $part]
    incr copies
  }
  puts [format "Clock gate %-50s %4d registers in %d regions" [$gate getName] \
    [llength $sinks] [llength $regions]]
}
puts "Clock gates: [llength $gates], copies added: $copies"

# -----------------------------------------------------------------------------
# Test clock mux, root of the core tree
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[string match *u_clk_mux* [$inst getName]]} {
    move_to_centre $inst [sinks_of [[$inst findITerm X] getNet]]
  }
}

# The clk_cfg input of the mux is taken off its net while the trees are built.
# Left on, the clk_cfg tree treats the mux as one of its sinks and pads it
# with delay buffers to its registers' latency, which adds to the whole core
# tree in scan shift. clock_balance.tcl connects it again.
foreach inst [$block getInsts] {
  if {[string match *u_clk_mux* [$inst getName]]} {
    [$inst findITerm A1] disconnect
  }
}

global_connect
detailed_placement
check_placement -verbose
