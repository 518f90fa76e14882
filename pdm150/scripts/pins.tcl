# =============================================================================
# pins.tcl
# Signal pins at release 1.4's positions
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set table_file [file normalize [file join [file dirname [info script]] .. dropin.txt]]
if {[info exists ::env(DROPIN_TABLE)] && $::env(DROPIN_TABLE) ne ""} {
  set table_file $::env(DROPIN_TABLE)
}

# -----------------------------------------------------------------------------
# Signal pins of the table
# -----------------------------------------------------------------------------

# The power grid draws the VDD and VSS pins, so only signal rows are read.
set handle [open $table_file]
set lines  [split [read $handle] "\n"]
close $handle

array set shape {}
foreach line $lines {
  if {[llength $line] == 0 || [string index $line 0] eq "#" || [lindex $line 0] ne "pin"} {
    continue
  }
  if {[llength $line] != 9} {
    utl::error FLW 951 "Cannot read the pin row: $line"
  }
  lassign $line kind name direction use layer x1 y1 x2 y2
  if {$use in {POWER GROUND}} {
    continue
  }
  if {[info exists shape($name)]} {
    utl::error FLW 952 "Pin $name has more than one shape in $table_file."
  }
  set shape($name) [list $direction $layer $x1 $y1 $x2 $y2]
}
if {[array size shape] == 0} {
  utl::error FLW 953 "No signal pins in $table_file."
}

# -----------------------------------------------------------------------------
# Pins of the design against the table
# -----------------------------------------------------------------------------

set design_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend design_pins [$bterm getName]
  }
}

set missing {}
foreach name $design_pins {
  if {![info exists shape($name)]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 954 "Pins of the design missing from $table_file: [join $missing { }]"
}

set absent {}
foreach name [array names shape] {
  if {$name ni $design_pins} {
    lappend absent $name
  }
}
if {[llength $absent] > 0} {
  utl::error FLW 955 "Pins of $table_file missing from the design: [join [lsort $absent] { }]"
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The centre is formed in database units. A shape whose centre falls between
# two units is refused, because place_pin would round it off the reference.
proc to_dbu {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

foreach name [lsort -dictionary $design_pins] {
  lassign $shape($name) direction layer x1 y1 x2 y2
  set x1 [to_dbu $x1]
  set y1 [to_dbu $y1]
  set x2 [to_dbu $x2]
  set y2 [to_dbu $y2]
  if {($x1 + $x2) % 2 != 0 || ($y1 + $y2) % 2 != 0} {
    utl::error FLW 956 "Pin $name has no centre on the database grid."
  }

  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] ne $direction} {
    utl::error FLW 957 "Pin $name is [$bterm getIoType] in the design and $direction in $table_file."
  }

  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
    -pin_size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]

  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[llength [$bterm getBPins]] != 1 || [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $x1 $y1 $x2 $y2]} {
    utl::error FLW 958 "Pin $name was not placed at its reference shape."
  }
}

puts "Placed [llength $design_pins] signal pins from $table_file"
