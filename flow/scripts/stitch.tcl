# =============================================================================
# stitch.tcl
# Scan chain order by location after the first placement
# =============================================================================

# execute_dft_plan orders each chain without regard to placement. Each chain
# keeps its flops and ports here, and is reordered from its scan_in pin by
# nearest neighbour on the placement without IOs. The timing-driven global
# placement that follows starts afresh with the short links.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc position {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set total_before 0
set total_after  0

for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Chain members in their stitched order.
  set flops {}
  set flop  [scan_input [$scan_in getNet]]
  while {$flop ne ""} {
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [llength $flops] > 100000} break
    set flop [scan_input $net]
  }
  if {[llength $flops] == 0} {
    utl::error FLW 931 "scan_in\[$chain\] reaches no scan flop."
  }
  if {[[[lindex $flops end] findITerm Q] getNet] ne [$scan_out getNet]} {
    utl::error FLW 932 "Chain $chain does not end on scan_out\[$chain\]."
  }

  # Nearest neighbour from the scan_in pin.
  set remaining {}
  foreach flop $flops {
    lappend remaining $flop [position $flop]
  }
  lassign [position $scan_in] x y
  set start_x $x
  set start_y $y
  set ordered {}
  while {[llength $remaining] > 0} {
    set best -1
    set best_distance 0
    set index 0
    foreach {flop place} $remaining {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index 2
    }
    set flop [lindex $remaining $best]
    lassign [lindex $remaining [expr {$best + 1}]] x y
    lappend ordered $flop
    set remaining [lreplace $remaining $best [expr {$best + 1}]]
  }

  # The first stage of a synchronizer or reset synchronizer never ends a chain,
  # where its output would reach a port, so the nearest flop that may end one
  # moves to the end.
  set count [llength $ordered]
  for {set i [expr {$count - 1}]} {$i > 0} {incr i -1} {
    if {![string match *sync*.stage1_q* [[lindex $ordered $i] getName]]} break
  }
  if {$i < $count - 1} {
    set ordered [concat [lrange $ordered 0 [expr {$i - 1}]] [lrange $ordered [expr {$i + 1}] end] [list [lindex $ordered $i]]]
  }

  # Link length before and after, from the scan_in pin.
  foreach {list name} [list $flops before $ordered after] {
    set length 0
    set x $start_x
    set y $start_y
    foreach flop $list {
      lassign [position $flop] fx fy
      set length [expr {$length + abs($fx - $x) + abs($fy - $y)}]
      set x $fx
      set y $fy
    }
    set length_$name $length
  }
  set total_before [expr {$total_before + $length_before}]
  set total_after  [expr {$total_after + $length_after}]

  # Restitch: scan_in to the first flop, each Q to the next SCD, the last Q to
  # scan_out.
  foreach flop $flops {
    [$flop findITerm SCD] disconnect
  }
  [[lindex $ordered 0] findITerm SCD] connect [$scan_in getNet]
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    set previous [[lindex $ordered [expr {$i - 1}]] findITerm Q]
    [[lindex $ordered $i] findITerm SCD] connect [$previous getNet]
  }
  $scan_out disconnect
  $scan_out connect [[[lindex $ordered end] findITerm Q] getNet]

  puts [format "Chain %d: %4d flops, links %8.0f um before, %8.0f um after" \
    $chain [llength $ordered] [expr {$length_before / $dbu}] [expr {$length_after / $dbu}]]
}

puts [format "Scan links: %.0f um before, %.0f um after" [expr {$total_before / $dbu}] [expr {$total_after / $dbu}]]
