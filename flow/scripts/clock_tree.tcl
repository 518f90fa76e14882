# =============================================================================
# clock_tree.tcl
# Clock trees built level by level from the sinks up
# =============================================================================

# The tree builder gave every gated net a root buffer and a branching level
# (three sg13g2_buf_16 or more under each gate, even for two registers) and
# reached the gates through a binary tree with repeaters, five levels deep.
# Each tree is built here instead. Sinks are grouped into clusters of at most
# eight within a span, each cluster gets one buffer sized for its load, and
# the buffer inputs are grouped again with a wider span until one buffer is
# left at the root. The clock gate copies of clock_roots.tcl are sinks of the
# trunk and drive their own registers, alone or through one leaf buffer.

source [file join [file dirname $::env(CLOCK_TREE_TCL)] clock_groups.tcl]

set block [ord::get_db_block]
set ::block $block
set ::dbu   [$block getDbUnitsPerMicron]

set ::group_size   $::env(CTS_CLUSTER_SIZE)
set ::leaf_span    $::env(CTS_LEAF_SPAN)
set ::trunk_spans  $::env(CTS_TRUNK_SPANS)

# Slow-corner clock wire capacitance (pF/um), and the share of the star
# length to the loads that a routed tree needs.
set ::wire_cap     0.000166
set ::steiner      0.7

# Input capacitance at the slow corner (pF). Register and SRAM clock pins
# take the default.
set ::input_caps {
  sg13g2_slgcp_1 0.0046
  sg13g2_buf_2   0.0025
  sg13g2_buf_4   0.0035
  sg13g2_buf_8   0.0080
  sg13g2_buf_16  0.0159
}
set ::sink_cap 0.0030

# Smallest buffer whose load stays under its limit. The limits keep the
# output slew under about 0.15 ns at the slow corner.
set ::buffer_sizes {
  sg13g2_buf_2  0.030
  sg13g2_buf_4  0.060
  sg13g2_buf_8  0.150
  sg13g2_buf_16 0.400
}

# Each SRAM clock pin has a leaf of its own, which keeps its slew near that
# of the registers. The SRAM's input hold time rises with it.
set ::sram_buffer sg13g2_buf_4

# With SRAM_CLOCK_ADVANCE set (ns), the SRAM leaves hang on a short trunk of
# their own from the root instead of the register trunk, so that balancing
# can clock them that much ahead of the registers.
set ::sram_advance [expr {[info exists ::env(SRAM_CLOCK_ADVANCE)] ? $::env(SRAM_CLOCK_ADVANCE) : 0.0}]

# Largest load (pF) that a clock gate drives without a buffer. The gate's
# output slew rises by 3.7 ps/fF at the typical corner, so this keeps the
# register clock pins near 0.1 ns against the limit of 0.15 ns.
set ::gate_load_limit 0.020

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

proc buffer_cell {load} {
  foreach {cell limit} $::buffer_sizes {
    if {$load <= $limit} {
      return $cell
    }
  }
  return sg13g2_buf_16
}

proc input_cap {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  if {[dict exists $::input_caps $master]} {
    return [dict get $::input_caps $master]
  }
  return $::sink_cap
}

# Pin and wire capacitance that a driver at x y sees on the items
proc load_of {items x y} {
  set pins 0.0
  set star 0.0
  foreach item $items {
    set pins [expr {$pins + [input_cap [lindex $item 0]]}]
    set star [expr {$star + abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
  }
  return [expr {$pins + $::steiner * $star / $::dbu * $::wire_cap}]
}

# Puts a buffer between the net and the items' pins and returns its input as
# {iterm x y}. The database is edited directly, since escaped names do not
# survive a lookup through the timer.
proc add_buffer {cell net items x y tag} {
  incr ::buffer_count
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $::block $master ${tag}_$::buffer_count]
  set output [odb::dbNet_create $::block ${tag}_net_$::buffer_count]
  $output setSigType CLOCK
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  dict incr ::tally "$tag $cell"
  return [list [$buffer findITerm A] $x $y]
}
set ::buffer_count 0
set ::tally [dict create]

# One level: each group of the net's loads within span gets a buffer.
proc buffer_level {net items span tag} {
  set inputs {}
  foreach group [split_groups $items $::group_size $span] {
    lassign [centre_of $group] x y
    set cell [buffer_cell [load_of $group $x $y]]
    lappend inputs [add_buffer $cell $net $group $x $y $tag]
  }
  return $inputs
}

# Levels of widening span until at most one group is left, which the root
# buffer at root_x root_y drives.
proc build_trunk {net items root_x root_y tag} {
  set level 1
  foreach span $::trunk_spans {
    if {[llength $items] <= $::group_size} break
    set items [buffer_level $net $items $span ${tag}_level$level]
    incr level
  }
  if {[llength $items] > $::group_size} {
    utl::error FLW 978 "Clock tree of [$net getName]: [llength $items] loads are left after the widest span."
  }
  set cell [buffer_cell [load_of $items $root_x $root_y]]
  add_buffer $cell $net $items $root_x $root_y ${tag}_root
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------

# A gate whose registers fit one light group drives them itself. A gate with
# several leaf buffers drives them through one buffer beside it when their
# inputs and wire are more than its own drive allows.
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks [loads_of $net]
  if {[llength $sinks] < 2} continue
  lassign [sink_xy [$inst findITerm GCLK]] gate_x gate_y
  set groups [split_groups $sinks $::group_size $::leaf_span]
  if {[llength $groups] == 1 && [load_of $sinks $gate_x $gate_y] <= $::gate_load_limit} {
    dict incr ::tally "gate alone"
    continue
  }
  set inputs [buffer_level $net $sinks $::leaf_span clock_leaf]
  if {[llength $inputs] > 1 && [load_of $inputs $gate_x $gate_y] > $::gate_load_limit} {
    set cell [buffer_cell [load_of $inputs $gate_x $gate_y]]
    add_buffer $cell $net $inputs $gate_x $gate_y clock_gate_driver
  }
}

# -----------------------------------------------------------------------------
# Free-running registers and trunks
# -----------------------------------------------------------------------------

# Register clock pins on a root net get leaves first, and each SRAM clock pin
# a buffer of its own. Gate clock pins and leaf inputs then share the trunk
# levels.
proc build_tree {net root_x root_y tag} {
  set registers {}
  set others {}
  set srams {}
  foreach load [loads_of $net] {
    set inst [[lindex $load 0] getInst]
    if {[is_clock_gate $inst] || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend others $load
    } elseif {[[$inst getMaster] isBlock]} {
      lassign $load iterm x y
      set leaf [add_buffer $::sram_buffer $net [list $load] $x $y ${tag}_sram]
      if {$::sram_advance > 0.0} {
        lappend srams $leaf
      } else {
        lappend others $leaf
      }
    } else {
      lappend registers $load
    }
  }
  if {[llength $registers] > 0} {
    set others [concat $others [buffer_level $net $registers $::leaf_span ${tag}_leaf]]
  }
  build_trunk $net $others $root_x $root_y $tag

  # SRAM trunk: one buffer for each group of leaves, driven by a buffer of
  # its own beside the root, so that the root net keeps its light load
  if {[llength $srams] > 0} {
    set inputs [buffer_level $net $srams [lindex $::trunk_spans end] ${tag}_sram_trunk]
    set cell [buffer_cell [load_of $inputs $root_x $root_y]]
    add_buffer $cell $net $inputs $root_x $root_y ${tag}_sram_root
  }
}

# The core tree is rooted at the test clock mux, which clock_roots.tcl moved
# to the centre of its sinks.
set mux [$block findInst u_clk_mux.u_cell]
set mux_net [[$mux findITerm X] getNet]
lassign [sink_xy [$mux findITerm X]] mux_x mux_y
build_tree $mux_net $mux_x $mux_y clock_core

# The clk_cfg tree is rooted at the centre of its own loads.
set cfg_net [[$block findBTerm clk_cfg] getNet]
lassign [centre_of [loads_of $cfg_net]] cfg_x cfg_y
build_tree $cfg_net $cfg_x $cfg_y clock_cfg

dict for {key count} $::tally {
  utl::info FLW 976 "Clock tree: $count $key."
}

# The tree builder runs on the clock port net alone, which has one load, so
# it adds nothing to the trees above.
set ::env(CTS_ARGS) [list -sink_clustering_enable -clk_nets clk_core]
