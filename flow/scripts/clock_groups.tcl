# =============================================================================
# clock_groups.tcl
# Clock sinks grouped by place
# =============================================================================

proc sink_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Loads of a net as {iterm x y}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[sink_xy $iterm]]
    }
  }
  return $loads
}

# Splits {iterm x y} items along the longer side until each part holds at
# most size items within span (um). The cut falls on a multiple of size, so
# most groups come out full.
proc split_groups {items size span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width  [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
  set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set count  [llength $items]
  if {$count <= $size && max($width, $height) <= $span} {
    return [list $items]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set groups [expr {($count + $size - 1) / $size}]
  set cut    [expr {$groups > 1 ? $size * (($groups + 1) / 2) : $count / 2}]
  if {$cut >= $count} {
    set cut [expr {$count / 2}]
  }
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
                 [split_groups [lrange $sorted $cut end] $size $span]]
}

# Centre of a list of {item x y}
proc centre_of {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set count [llength $items]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
