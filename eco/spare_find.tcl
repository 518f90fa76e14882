# =============================================================================
# spare_find.tcl
# Nearest free spares of every kind to a point
# =============================================================================

source [file join [file dirname [file normalize [info script]]] metal_common.tcl]

read_db $::env(SPARE_ODB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set record [read_spare_record $::env(SPARE_RECORD)]

# A database that differs from the record has no reliable free list.
set faults [record_faults $record]
foreach fault $faults {
  puts "record: $fault"
}
if {[llength $faults] > 0} {
  utl::error FLW 1037 "The database differs from the spare record in [llength $faults] places."
}

set count [expr {[info exists ::env(SPARE_COUNT)] ? $::env(SPARE_COUNT) : 1}]
if {![string is integer -strict $count] || $count < 1} {
  utl::error FLW 1041 "SPARE_COUNT '$count' is not a count of spares."
}
set x [expr {round($::env(SPARE_X) * $dbu)}]
set y [expr {round($::env(SPARE_Y) * $dbu)}]
puts "Free spares nearest to $::env(SPARE_X) $::env(SPARE_Y) um, $count of each kind, in $::env(SPARE_ODB)"
report_nearest stdout $record $x $y {} $count
