# =============================================================================
# parser_check.tcl
# Router stop messages through the metal stage's parser
# =============================================================================
# tclsh eco/parser_check.tcl [MESSAGES], from the project root

source [file join [file dirname [file normalize [info script]]] metal_common.tcl]

set path [expr {$argc > 0 ? [lindex $argv 0] : "tests/fixtures/router_stops.txt"}]
if {![file exists $path]} {
  puts "PARSER FAIL: $path does not exist"
  exit 1
}
set handle [open $path]
set log [join [lsearch -all -inline -not -regexp [split [read $handle] \n] {^#}] \n]
close $handle

# Names as the messages spell them
set nets      [lsort {net3810 net478 net3788 net557 cfg_rdata[17] scan_out[2] net4014 net3998 net3999 net790}]
set instances {_42875_}
set stops     [llength [regexp -all -inline {\[ERROR DRT-1010\]} $log]]
if {$stops != [llength $nets]} {
  puts "PARSER FAIL: $path holds $stops DRT-1010 messages, [llength $nets] expected"
  exit 1
}

# There is no database here. Every instance lookup finds nothing, so
# net_of_message returns the DRT-1010 nets alone.
namespace eval ord {}
proc ord::get_db_block {} {
  return no_block
}
proc no_block {method args} {
  return NULL
}

set failures 0
lassign [router_stops $log] found_instances found_nets
foreach {label found wanted} [list \
    "DRT-1231 instances" $found_instances $instances \
    "DRT-1010 nets"      $found_nets      $nets \
    "nets to reroute"    [net_of_message $log] $nets] {
  puts "$label: $found"
  if {$found ne $wanted} {
    puts "FAIL: $label should be $wanted"
    incr failures
  }
}

if {$failures > 0} {
  puts "PARSER FAIL: $failures of 3 results differ"
  exit 1
}
puts "PARSER PASS: $stops DRT-1010 messages, every net name whole"
