# =============================================================================
# clock_balance.tcl
# Clock gate branches and the clk_cfg tree aligned
# =============================================================================

# clock_tree.tcl sizes each buffer for its load and adds no delay, so the
# gated branches spread over about 0.45 ns: a gate that drives its registers
# alone is early, one behind a leaf buffer is late. Every branch is delayed to
# the latest one. A branch's balance point is the gate's clock pin or, for
# registers and SRAMs without a gate, the input of the highest buffer above
# them that drives no gate. The clk_cfg tree is then delayed to the mean of
# the core tree, because in scan shift clk_cfg drives both trees and the port
# registers of either must sit near the common mean. Arrivals are read at the
# slow corner from placement parasitics, and timing is read again after each
# round of delay cells.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::balance_cell      sg13g2_buf_4
set ::balance_tolerance 0.05
set ::balance_rounds    20

# -----------------------------------------------------------------------------
# Test clock mux input
# -----------------------------------------------------------------------------

# clock_roots.tcl took the mux's clk_cfg input off the net before the tree was
# built, so that the clk_cfg tree did not balance the mux against its own
# registers. It joins the port net again here, ahead of the clk_cfg tree.
set cfg_port_net [[$block findBTerm clk_cfg] getNet]
set mux_cell     [$block findInst u_clk_mux.u_cell]
set mux_clk_cfg  [$mux_cell findITerm A1]
if {[$mux_clk_cfg getNet] ne "NULL"} {
  utl::error FLW 970 "The test clock mux input A1 is still connected after the tree was built."
}
$mux_clk_cfg connect $cfg_port_net

# -----------------------------------------------------------------------------
# Branches
# -----------------------------------------------------------------------------

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

# The one clock input of a buffer, inverter or clock gate.
proc clock_input {inst} {
  if {[is_clock_gate $inst]} {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# A buffer is plain when nothing below it is a clock gate. Plain subtrees
# are delayed as a whole at their top, so that a branch of free-running
# registers takes one chain of balance buffers instead of one per leaf.
proc is_plain {inst} {
  if {[info exists ::plain([$inst getName])]} {
    return $::plain([$inst getName])
  }
  set result 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set below [$load getInst]
      if {[is_clock_gate $below]} {
        set result 0
      } elseif {[string match sg13g2_buf_* [[$below getMaster] getName]] && ![is_plain $below]} {
        set result 0
      }
    }
  }
  set ::plain([$inst getName]) $result
  return $result
}

# Balance point of a sink: the clock pin of the first clock gate above it, or
# the input of the highest plain buffer above it when no gate is on its path.
proc balance_point {iterm} {
  set top ""
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return [$inst findITerm CLK]
    }
    if {[string match u_clk_mux* [$inst getName]]} break
    set input [clock_input $inst]
    if {$input eq "NULL" || ![is_plain $inst]} break
    set top $input
    set net [$input getNet]
  }
  return [expr {$top eq "" ? "NULL" : $top}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ 0 {*}$values]] / [llength $values]}]
}

# Sinks by clock: register clock pins and SRAM clock pins. The clk_cfg
# registers are those whose clock path starts at the port without the mux.
proc sinks_of_clock {clock} {
  set names {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [is_clock_gate [$iterm getInst]]} continue
    lappend names [pin_name $iterm]
  }
  return $names
}

set core_sinks [sinks_of_clock clk_core]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {A_CLK B_CLK} {
    set iterm [$inst findITerm $port]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend core_sinks [pin_name $iterm]
    }
  }
}

# The clk_cfg registers are those whose clock path reaches the clk_cfg port
# without the mux.
proc on_cfg_tree {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk_cfg"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set input [clock_input [$driver getInst]]
    if {$input eq "NULL" || [string match u_clk_mux* [[$driver getInst] getName]]} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set cfg_sinks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [is_clock_gate [$iterm getInst]]} continue
  if {[on_cfg_tree $iterm]} {
    lappend cfg_sinks [pin_name $iterm]
  }
}

# Branch of every core sink, keyed by its balance point.
set branches [dict create]
foreach name $core_sinks {
  set point [balance_point [sta::sta_to_db_pin [get_pins $name]]]
  if {$point eq "NULL"} continue
  dict lappend branches [pin_name $point] $name
}
utl::info FLW 971 "Clock balance: [llength $core_sinks] core sinks in [dict size $branches] branches,\
  [llength $cfg_sinks] clk_cfg sinks."

# Puts one buffer in front of the load pins, beside the first.
proc delay_pin {names tag} {
  set iterm [sta::sta_to_db_pin [get_pins [lindex $names 0]]]
  set inst  [$iterm getInst]
  lassign [$inst getLocation] x y
  incr ::balance_count
  set net_args {}
  if {[llength $names] > 1} {
    set net_args [list -net [get_nets -of_objects [get_pins [lindex $names 0]]]]
  }
  insert_buffer -buffer_cell $::balance_cell {*}$net_args -load_pins [get_pins $names] \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -buffer_name ${tag}_$::balance_count -net_name ${tag}_net_$::balance_count
}
set ::dbu $dbu
set ::balance_count 0

proc branch_means {branches} {
  set means [dict create]
  dict for {point names} $branches {
    set values {}
    foreach name $names {
      set value [arrival $name]
      if {$value ne ""} {
        lappend values $value
      }
    }
    if {[llength $values] > 0} {
      dict set means $point [mean $values]
    }
  }
  return $means
}

proc spread {means} {
  set values [dict values $means]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# -----------------------------------------------------------------------------
# Core tree
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set means [branch_means $branches]
lassign [spread $means] low high
utl::info FLW 972 [format "Clock balance: core branch means %.3f to %.3f ns before." $low $high]

# The latest branches set the target. Delay goes as high in the tree as it
# can: a cell takes the delay that every branch below it still lacks, so
# branches that are early together share one delay cell above them, and the
# rest is made up nearer the gates in later rounds.
set ::balance_cells {
  sg13g2_dlygate4sd3_1 0.62
  sg13g2_dlygate4sd2_1 0.34
  sg13g2_dlygate4sd1_1 0.26
  sg13g2_buf_2         0.10
}

proc is_clock_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[is_clock_gate $inst] || [string match sg13g2_buf_* $master]
                || [string match sg13g2_dlygate* $master]}]
}

proc clock_children {inst} {
  set children {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [is_clock_cell [$load getInst]]} {
        lappend children [$load getInst]
      }
    }
  }
  return $children
}

# Balance points at or below a cell
proc points_below {inst} {
  set input [clock_input $inst]
  if {$input ne "NULL" && [dict exists $::needs [pin_name $input]]} {
    return [list [pin_name $input]]
  }
  set points {}
  foreach child [clock_children $inst] {
    lappend points {*}[points_below $child]
  }
  return $points
}

proc balance_below {inst} {
  set points [points_below $inst]
  if {[llength $points] == 0} return
  set need [tcl::mathfunc::min {*}[lmap point $points {dict get $::needs $point}]]
  foreach {cell delay} $::balance_cells {
    if {$need >= $delay} {
      set ::balance_cell $cell
      delay_pin [pin_name [clock_input $inst]] clock_balance
      dict incr ::balance_tally $cell
      return
    }
  }
  foreach child [clock_children $inst] {
    balance_below $child
  }
}

# With SRAM_CLOCK_ADVANCE set (ns), the SRAM branches are balanced to that
# much ahead of the latest register branch, so that each SRAM launches its
# read data early into the registers at its pins.
set advance [expr {[info exists ::env(SRAM_CLOCK_ADVANCE)] ? $::env(SRAM_CLOCK_ADVANCE) : 0.0}]
set sram_points {}
if {$advance > 0.0} {
  dict for {point names} $branches {
    set sram_sinks [lsearch -all -inline -regexp $names {/[AB]_CLK$}]
    if {[llength $sram_sinks] == [llength $names]} {
      lappend sram_points $point
    } elseif {[llength $sram_sinks] > 0} {
      utl::error FLW 968 "Clock balance: branch $point mixes SRAM clock pins with registers."
    }
  }
  utl::info FLW 969 [format "Clock balance: %d SRAM branches %.3f ns ahead of the registers." \
    [llength $sram_points] $advance]
}
if {$advance > 0.0} {
  set register_means [dict filter $means script {point value} {expr {$point ni $sram_points}}]
  lassign [spread $register_means] low high
}

# With BALANCE_QUANTILE set (0 to 1), the target is that quantile of the
# register branch means instead of the latest one, so that a few far
# branches do not delay every register.
set target $high
if {[info exists ::env(BALANCE_QUANTILE)] && $::env(BALANCE_QUANTILE) < 1.0} {
  set ranked_means $means
  if {$advance > 0.0} {
    set ranked_means $register_means
  }
  set ranked [lsort -real [dict values $ranked_means]]
  set target [lindex $ranked [expr {int($::env(BALANCE_QUANTILE) * ([llength $ranked] - 1))}]]
  utl::info FLW 966 [format "Clock balance: target %.3f ns at quantile %s of the branch means, latest %.3f ns." \
    $target $::env(BALANCE_QUANTILE) $high]
}

set ::balance_tally [dict create]
set mux_net [[$mux_cell findITerm X] getNet]
for {set round 0} {$round < $::balance_rounds} {incr round} {
  set ::needs [dict create]
  dict for {point value} $means {
    if {$point in $sram_points} {
      dict set ::needs $point [expr {$target - $advance - $value}]
    } else {
      dict set ::needs $point [expr {$target - $value}]
    }
  }
  set before $::balance_count
  foreach load [$mux_net getITerms] {
    if {[$load isInputSignal] && [is_clock_cell [$load getInst]]} {
      balance_below [$load getInst]
    }
  }
  if {$::balance_count == $before} break
  estimate_parasitics -placement
  set means [branch_means $branches]
}
dict for {cell count} $::balance_tally {
  utl::info FLW 979 "Clock balance: $count $cell."
}
set ::balance_cell sg13g2_buf_4
lassign [spread $means] low high
utl::info FLW 973 [format "Clock balance: core branch means %.3f to %.3f ns after %d buffers." \
  $low $high $::balance_count]
foreach point $sram_points {
  utl::info FLW 967 [format "Clock balance: SRAM branch %s at %.3f ns." $point [dict get $means $point]]
}

# -----------------------------------------------------------------------------
# clk_cfg tree
# -----------------------------------------------------------------------------

# The chain goes between the port net and the root of the clk_cfg tree. The
# mux input stays on the port net, so the core tree keeps its own latency.
proc sink_mean {names} {
  set values {}
  foreach name $names {
    set value [arrival $name]
    if {$value ne ""} {
      lappend values $value
    }
  }
  return [mean $values]
}

set core_mean [sink_mean $core_sinks]
set cfg_roots {}
foreach iterm [$cfg_port_net getITerms] {
  if {[$iterm isInputSignal] && [pin_name $iterm] ne [pin_name $mux_clk_cfg]} {
    lappend cfg_roots [pin_name $iterm]
  }
}
if {[llength $cfg_roots] == 0} {
  utl::error FLW 974 "The clk_cfg port net drives no tree besides the test clock mux."
}
# The first buffer gives the delay of one, and later rounds add as many as
# the remaining gap holds.
set before [sink_mean $cfg_sinks]
set step   0.0
for {set round 0} {$round < 10} {incr round} {
  set gap [expr {$core_mean - [sink_mean $cfg_sinks]}]
  if {$gap <= $::balance_tolerance + 0.04} break
  set count [expr {$step > 0.0 ? max(1, int($gap / $step)) : 1}]
  set mean_before [sink_mean $cfg_sinks]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    delay_pin $cfg_roots clock_cfg_delay
    set driver    [[[sta::sta_to_db_pin [get_pins [lindex $cfg_roots 0]]] getNet] getFirstOutput]
    set cfg_roots [list [pin_name [clock_input [$driver getInst]]]]
  }
  estimate_parasitics -placement
  set step [expr {max(0.02, ([sink_mean $cfg_sinks] - $mean_before) / $count)}]
}
utl::info FLW 975 [format "Clock balance: clk_cfg mean %.3f ns before, %.3f after, core mean %.3f." \
  $before [sink_mean $cfg_sinks] $core_mean]
