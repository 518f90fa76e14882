# =============================================================================
# clock_roots.tcl
# Clock gates split by region and moved to their registers
# =============================================================================

# Global placement puts each clock gate beside its enable logic, up to 570 um
# from the registers it clocks, and one gate can clock registers of both SRAM
# channels. Each gate is therefore copied once for every small group of its
# registers, and each copy, like the test clock mux at the root of the core
# tree, is moved to the centre of its own registers. A copy then drives its
# registers directly or through one leaf buffer, so the gate takes the place
# of a leaf buffer and no gated branch needs a tree of its own.

set block [ord::get_db_block]

source [file join [file dirname $::env(CLOCK_TREE_TCL)] clock_groups.tcl]

proc move_to_centre {inst sinks} {
  lassign [centre_of $sinks] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] \
                    [expr {int($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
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
  set sinks   [loads_of $output]
  set regions [split_groups $sinks $::env(CTS_GATE_SINKS) $::env(CTS_GATE_REGION)]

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
    move_to_centre $inst [loads_of [[$inst findITerm X] getNet]]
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

# The trees themselves are built from these gates and the mux.
source $::env(CLOCK_TREE_TCL)

global_connect
detailed_placement
check_placement -verbose
