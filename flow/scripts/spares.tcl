# =============================================================================
# spares.tcl
# Spare cell groups for metal-only changes
# =============================================================================

# Groups are placed before global placement, on the skip-IO placement, so that
# the chain stitch that follows takes in their flops and the placer works
# round them. Every spare is LOCKED and written to a record that each later
# stage compares with the database (spares_check.tcl).

set script_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
set ::dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db]

# -----------------------------------------------------------------------------
# Group content
# -----------------------------------------------------------------------------

# kind master tie-level, in placement order, a row of the group per line
set ::spare_rows {
  {dff_0   sg13g2_sdfrbpq_1 -   tiehi_0 sg13g2_tiehi -}
  {inv_0   sg13g2_inv_1     1   inv_1   sg13g2_inv_1   1  buf_0  sg13g2_buf_1   1
   bufx_0  sg13g2_buf_4     1   nand2_0 sg13g2_nand2_1 1  and2_0 sg13g2_and2_1  1
   tiehi_1 sg13g2_tiehi     -   aoi21_0 sg13g2_a21oi_1 1}
  {nor2_0  sg13g2_nor2_1    0   or2_0   sg13g2_or2_1   0  tielo_0 sg13g2_tielo  -
   oai21_0 sg13g2_o21ai_1   0   xor2_0  sg13g2_xor2_1  0  tielo_1 sg13g2_tielo  -
   xnor2_0 sg13g2_xnor2_1   0   mux2_0  sg13g2_mux2_1  0}
}

# Tie nets in the order their loads take them, at most eight loads each.
set ::spare_tie_fanout 8

set ::pitch  [expr {int($::env(SPARE_PITCH) * $::dbu)}]
set ::shift  [expr {int($::env(SPARE_SHIFT) * $::dbu)}]
set ::margin [expr {int($::env(SPARE_EDGE) * $::dbu)}]
set ::reach  [expr {int($::env(SPARE_REACH) * $::dbu)}]

# Groups are planned 10 um inside the reach, for cells that sit between the
# points at which the rows are sampled.
set ::plan_reach [expr {$::reach - 10 * $::dbu}]

# -----------------------------------------------------------------------------
# Rows and regions
# -----------------------------------------------------------------------------

# Rows by their lower edge, each with its x extent, site width and orientation.
set ::core [$block getCoreArea]
set ::site_width  0
set ::row_height  0
set ::rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set ::site_width [$row getSpacing]
  set ::row_height [expr {[$box yMax] - [$box yMin]}]
  dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::row_ys [lsort -integer [dict keys $::rows]]

proc row_covers {y x1 x2} {
  if {![dict exists $::rows $y]} {
    return ""
  }
  foreach span [dict get $::rows $y] {
    lassign $span from to orient
    if {$x1 >= $from && $x2 <= $to} {
      return $span
    }
  }
  return ""
}

# The standard-cell regions are read from the macros: the area east of the
# SRAM column, and each channel between two SRAMs of the column that holds
# rows. The strip west of the column is covered afterwards.
set column_x2 0
set column_x1 [$::core xMax]
set column_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *u_store_* [$inst getName]]} continue
  set box [$inst getBBox]
  set column_x1 [expr {min($column_x1, [$box xMin])}]
  set column_x2 [expr {max($column_x2, [$box xMax])}]
  lappend column_boxes [list [$box yMin] [$box yMax]]
}
set column_boxes [lsort -integer -index 0 $column_boxes]
set halo [expr {int($::env(SRAM_HALO) * $::dbu)}]

set regions {}
lappend regions [list [expr {$column_x2 + $halo}] [$::core yMin] [$::core xMax] [$::core yMax] 0]
for {set i 1} {$i < [llength $column_boxes]} {incr i} {
  set bottom [expr {[lindex $column_boxes [expr {$i - 1}] 1] + $halo}]
  set top    [expr {[lindex $column_boxes $i 0] - $halo}]
  if {$top - $bottom < 4 * $::row_height} continue
  lappend regions [list [$::core xMin] $bottom [expr {$column_x2 + $halo}] $top 1]
}

# -----------------------------------------------------------------------------
# Cell density of the first placement
# -----------------------------------------------------------------------------

# Area of placed cells in bins of 20 um, used to move each group off the
# densest spots near its grid point.
set ::bin [expr {20 * $::dbu}]
set ::density [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $::bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $::bin}]
  dict incr ::density $key [expr {[$master getWidth] * [$master getHeight] / 1000}]
}

proc crowding {x y} {
  set total 0
  set bx [expr {$x / $::bin}]
  set by [expr {$y / $::bin}]
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      if {[dict exists $::density [expr {$bx + $i}],[expr {$by + $j}]]} {
        incr total [dict get $::density [expr {$bx + $i}],[expr {$by + $j}]]
      }
    }
  }
  return $total
}

# -----------------------------------------------------------------------------
# Group sites
# -----------------------------------------------------------------------------

# Width of each row of a group, with the group's rows from bottom to top.
set group_widths {}
foreach line $::spare_rows {
  set width 0
  foreach {kind name level} $line {
    incr width [[$tech findMaster $name] getWidth]
  }
  lappend group_widths $width
}
set ::group_width  [tcl::mathfunc::max {*}$group_widths]
set ::group_height [expr {[llength $::spare_rows] * $::row_height}]

# Lower-left corner of a legal group whose centre is at x y, or "" when the
# rows there do not hold it or it enters the edge margin.
proc group_site {x y} {
  set x1 [expr {$x - $::group_width / 2}]
  set x1 [expr {[$::core xMin] + ($x1 - [$::core xMin]) / $::site_width * $::site_width}]
  set x2 [expr {$x1 + $::group_width}]
  if {$x1 < [$::core xMin] + $::margin || $x2 > [$::core xMax] - $::margin} {
    return ""
  }
  set best ""
  foreach y1 $::row_ys {
    set centre [expr {$y1 + $::group_height / 2}]
    if {$best ne "" && abs($centre - $y) >= abs([lindex $best 2] - $y)} continue
    if {$y1 < [$::core yMin] + $::margin || $y1 + $::group_height > [$::core yMax] - $::margin} continue
    set fits 1
    for {set r 0} {$r < [llength $::spare_rows]} {incr r} {
      if {[row_covers [expr {$y1 + $r * $::row_height}] $x1 $x2] eq ""} {
        set fits 0
        break
      }
    }
    foreach site $::sites {
      lassign $site sx sy
      if {$x1 < $sx + $::group_width + $::site_width * 4 && $sx < $x2 + $::site_width * 4 &&
          $y1 < $sy + $::group_height && $sy < $y1 + $::group_height} {
        set fits 0
      }
    }
    if {$fits} {
      set best [list $x1 $y1 $centre]
    }
  }
  if {$best eq "" || abs([lindex $best 2] - $y) > $::row_height} {
    return ""
  }
  return [lrange $best 0 1]
}

# The least crowded legal site within the shift of the grid point, nearest
# the point among equals.
proc best_site {x y shift} {
  set step  [expr {4 * $::dbu}]
  set steps [expr {$shift / $step}]
  set best ""
  for {set i -$steps} {$i <= $steps} {incr i} {
    for {set j -$steps} {$j <= $steps} {incr j} {
      if {abs($i) + abs($j) > $steps} continue
      set cx [expr {$x + $i * $step}]
      set cy [expr {$y + $j * $step}]
      set site [group_site $cx $cy]
      if {$site eq ""} continue
      set score [list [crowding $cx $cy] [expr {abs($i) + abs($j)}]]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0 0] ||
          ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
        set best [list $score $site]
      }
    }
  }
  return [expr {$best eq "" ? "" : [lindex $best 1]}]
}

# Grid points at the centres of equal tiles no wider or taller than the
# pitch, each moved by up to the shift to the least crowded legal site. A
# channel takes one line of groups along its middle, unshifted, spaced so that
# its corners stay within reach.
set ::sites {}
foreach region $regions {
  lassign $region x1 y1 x2 y2 channel
  if {$channel} {
    set half_height [expr {($y2 - $y1) / 2}]
    set nx [expr {int(ceil(double($x2 - $x1) / (2 * ($::plan_reach - $half_height - $::row_height))))}]
    set ny 1
    set shift 0
  } else {
    set nx [expr {int(ceil(double($x2 - $x1) / $::pitch))}]
    set ny [expr {int(ceil(double($y2 - $y1) / $::pitch))}]
    set shift $::shift
  }
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set x [expr {$x1 + int(($i + 0.5) * ($x2 - $x1) / $nx)}]
      set y [expr {$y1 + int(($j + 0.5) * ($y2 - $y1) / $ny)}]
      set site [best_site $x $y $shift]
      if {$site ne ""} {
        lappend ::sites $site
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Rows left out of reach
# -----------------------------------------------------------------------------

# Points every 10 um along every row that no group reaches get a group of
# their own, as close to the first such point as the rows allow, until every
# row is reached. This covers the strip west of the column and the corners
# of the region round the phase store and the keep-out.
proc site_centre {site} {
  return [list [expr {[lindex $site 0] + $::group_width / 2}] [expr {[lindex $site 1] + $::group_height / 2}]]
}

proc unreached {} {
  set points {}
  set step [expr {10 * $::dbu}]
  foreach y $::row_ys {
    foreach span [dict get $::rows $y] {
      lassign $span from to
      for {set x [expr {$from + $::site_width}]} {$x < $to} {incr x $step} {
        set py [expr {$y + $::row_height / 2}]
        set near 0
        foreach site $::sites {
          lassign [site_centre $site] cx cy
          if {abs($cx - $x) + abs($cy - $py) <= $::plan_reach} {
            set near 1
            break
          }
        }
        if {!$near} {
          lappend points [list $x $py]
        }
      }
    }
  }
  return $points
}

set added 0
for {set round 0} {$round < 50} {incr round} {
  set points [unreached]
  if {[llength $points] == 0} break
  lassign [lindex $points 0] px py

  # The group goes to the middle of the unreached points near the first one,
  # searched outward until a legal site turns up.
  set near {}
  foreach point $points {
    lassign $point x y
    if {abs($x - $px) + abs($y - $py) <= $::plan_reach} {
      lappend near $point
    }
  }
  set sx 0
  set sy 0
  foreach point $near {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  set tx [expr {$sx / [llength $near]}]
  set ty [expr {$sy / [llength $near]}]
  set site ""
  for {set radius 0} {$radius <= $::plan_reach && $site eq ""} {incr radius [expr {4 * $::dbu}]} {
    foreach {dx dy} [list 0 0 $radius 0 -$radius 0 0 $radius 0 -$radius] {
      set site [group_site [expr {$tx + $dx}] [expr {$ty + $dy}]]
      if {$site ne ""} break
    }
  }

  # In a corner between the core's edge and the keep-out no move along one
  # axis finds rows, so the diagonals are searched next, nearest first.
  for {set radius [expr {4 * $::dbu}]} {$radius <= $::plan_reach && $site eq ""} {incr radius [expr {4 * $::dbu}]} {
    foreach {dx dy} [list -$radius -$radius $radius -$radius -$radius $radius $radius $radius] {
      set site [group_site [expr {$tx + $dx / 2}] [expr {$ty + $dy / 2}]]
      if {$site ne ""} break
    }
  }
  if {$site eq ""} {
    utl::error FLW 990 [format "No legal spare group site reaches the row point at (%.1f, %.1f) um." \
      [expr {double($px) / $::dbu}] [expr {double($py) / $::dbu}]]
  }
  lappend ::sites $site
  incr added
}
if {[llength [unreached]] > 0} {
  utl::error FLW 991 "Spare groups leave rows out of reach after 50 added groups."
}
puts "Spare groups: [llength $::sites], $added of them added for rows out of the grid's reach."

# -----------------------------------------------------------------------------
# Nets the flops join
# -----------------------------------------------------------------------------

# The spare flops hang on the core tree's root net, at the test clock mux, so
# the tree builder takes them in as free-running registers.
set mux [$block findInst u_clk_mux.u_cell]
if {$mux eq "NULL" || [[$mux findITerm X] getNet] eq "NULL"} {
  utl::error FLW 992 "No test clock mux output to clock the spare flops from."
}
set clock_net [[$mux findITerm X] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 993 "scan_en has no net."
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

set spare_area 0
set flops {}
set index 0
foreach site [lsort -integer -index 1 [lsort -integer -index 0 $::sites]] {
  lassign $site x1 y1
  set group [format "spare_g%02d" $index]
  incr index

  # Cells, a row of the group at a time
  set loads {1 {} 0 {}}
  set ties  {1 {} 0 {}}
  set y $y1
  foreach line $::spare_rows {
    set x $x1
    set orient [lindex [row_covers $y $x1 [expr {$x1 + $::group_width}]] 2]
    foreach {kind name level} $line {
      set master [$tech findMaster $name]
      set inst [odb::dbInst_create $block $master ${group}_$kind]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      incr x [$master getWidth]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
      if {[string match tie* $kind]} {
        dict lappend ties [expr {$kind eq "tiehi_0" || $kind eq "tiehi_1"}] $inst
      } elseif {$kind eq "dff_0"} {
        dict lappend loads 1 [$inst findITerm RESET_B]
        dict lappend loads 0 [$inst findITerm D]
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect $scan_enable
        lappend flops $inst
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            dict lappend loads $level $iterm
          }
        }
      }
    }
    incr y $::row_height
  }

  # Tie nets, eight loads at most on each
  foreach level {1 0} {
    set cells [dict get $ties $level]
    set pins  [dict get $loads $level]
    if {[llength $pins] > $::spare_tie_fanout * [llength $cells]} {
      utl::error FLW 994 "$group: [llength $pins] pins tied to $level need more than [llength $cells] tie cells."
    }
    set count 0
    foreach cell $cells {
      set net [odb::dbNet_create $block ${group}_[expr {$level ? "hi" : "lo"}]_$count]
      [$cell findITerm [expr {$level ? "L_HI" : "L_LO"}]] connect $net
      foreach iterm [lrange $pins [expr {$count * $::spare_tie_fanout}] [expr {($count + 1) * $::spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      incr count
    }
  }
}
global_connect

# -----------------------------------------------------------------------------
# Spare flops on the chains
# -----------------------------------------------------------------------------

# Each flop joins the end of the shortest clk_core chain, and stitch.tcl then
# orders every chain by location. The clk_cfg chain takes none.
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set cfg_net [[$block findBTerm clk_cfg] getNet]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set length 0
  set on_cfg 0
  set flop [scan_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$flop ne "" && $length < 100000} {
    incr length
    if {[[$flop findITerm CLK] getNet] eq $cfg_net} {
      set on_cfg 1
    }
    set flop [scan_next [[$flop findITerm Q] getNet]]
  }
  if {!$on_cfg} {
    lappend chains [list $chain $length]
  }
}
if {[llength $chains] == 0} {
  utl::error FLW 995 "No clk_core scan chain for the spare flops."
}

foreach flop $flops {
  set chains [lsort -integer -index 1 [lsort -integer -index 0 $chains]]
  lassign [lindex $chains 0] chain length
  set port [$block findBTerm "scan_out\[$chain\]"]
  set last [$port getNet]
  set net [odb::dbNet_create $block [$flop getName]_q]
  [$flop findITerm SCD] connect $last
  [$flop findITerm Q] connect $net
  $port disconnect
  $port connect $net
  lset chains 0 1 [expr {$length + 1}]
}

# -----------------------------------------------------------------------------
# Protection and record
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_dff_* [$inst getName]]} continue
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[regexp {^spare_g[0-9]+_(hi|lo)_[0-9]+$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

source [file join $script_dir spares_record.tcl]
spares_write [file join $::env(RESULTS_DIR) spares.txt]

set standard 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  set standard [expr {$standard + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
utl::info FLW 996 [format "Spares: %d groups, %d flops on chains, %.0f um2, %.2f%% of the %.0f um2 of logic placed so far." \
  [llength $::sites] [llength $flops] $spare_area [expr {100.0 * $spare_area / $standard}] $standard]

# -----------------------------------------------------------------------------
# Chain stitch
# -----------------------------------------------------------------------------

source [file join $script_dir stitch.tcl]
