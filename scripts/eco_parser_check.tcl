# =============================================================================
# eco_parser_check.tcl
# Router stops through the ECO stage's net parser
# =============================================================================
# tclsh scripts/eco_parser_check.tcl [SCRIPT], from the project root. SCRIPT
# defaults to flow/scripts/eco_routed.tcl.

proc fail {message} {
  puts "ECO PARSER FAIL: $message"
  exit 1
}

proc read_file {path} {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# -----------------------------------------------------------------------------
# Parser of the ECO stage
# -----------------------------------------------------------------------------

# The script needs a database to run, so only its net_of_message procedure is
# taken from it and defined here.
set script [expr {$argc > 0 ? [lindex $argv 0] : "flow/scripts/eco_routed.tcl"}]
set body ""
foreach line [split [read_file $script] \n] {
  if {$body eq "" && ![string match "proc net_of_message *" $line]} continue
  append body $line \n
  if {[info complete $body]} break
}
if {$body eq "" || ![info complete $body]} {
  fail "$script defines no complete net_of_message procedure"
}
eval $body

# -----------------------------------------------------------------------------
# Block without a database
# -----------------------------------------------------------------------------

# findInst knows the instances below, with the net and signal type of each
# pin as run 51's final database holds them, and no other. Names are in
# braces so that their backslashes stay.
set instance_pins {
  {u_accum.seg_tag\[1\]$_DFF_P_} {
    {Q       {e7_tag\[1\]}          SIGNAL}
    {CLK     clock_leaf_net_346     CLOCK}
    {RESET_B net842                 SIGNAL}
    {SCD     {e7_threshold\[16\]}   SIGNAL}
    {D       {e6_tag\[30\]}         SIGNAL}
    {SCE     net12553               SIGNAL}
    {VSS     VSS                    GROUND}
    {VDD     VDD                    POWER}
  }
}

namespace eval ord {}
proc ord::get_db_block {} {
  return stand_in_block
}

set handles 0
proc handle {args} {
  set name stand_in_[incr ::handles]
  interp alias {} $name {} {*}$args
  return $name
}

proc stand_in_block {method args} {
  if {$method ne "findInst"} {
    fail "net_of_message called $method on the block"
  }
  set name [lindex $args 0]
  if {![dict exists $::instance_pins $name]} {
    return NULL
  }
  return [handle stand_in_instance $name]
}

proc stand_in_instance {name method args} {
  if {$method ne "getITerms"} {
    fail "net_of_message called $method on instance $name"
  }
  set iterms {}
  foreach pin [dict get $::instance_pins $name] {
    lassign $pin - net type
    lappend iterms [handle stand_in_iterm [handle stand_in_net $net $type]]
  }
  return $iterms
}

proc stand_in_iterm {net method args} {
  if {$method ne "getNet"} {
    fail "net_of_message called $method on a pin"
  }
  return $net
}

proc stand_in_net {name type method args} {
  switch -- $method {
    getName    { return $name }
    getSigType { return $type }
  }
  fail "net_of_message called $method on net $name"
}

# -----------------------------------------------------------------------------
# Messages and the nets expected from them
# -----------------------------------------------------------------------------

# The fixture's DRT-1231 instance belongs to the database of run 17, which is
# gone, so its stop yields no net here.
set cases {
  tests/fixtures/router_stops.txt {
    net3810 net478 net3788 net557 cfg_rdata[17] scan_out[2] net4014 net3998 net3999 net790
  }
  tests/cases/router_stops_escaped.txt {
    {e7_tag\[0\]} {u_cordic.g_stage\[0\].clk_stage_region16}
    {e7_tag\[1\]} clock_leaf_net_346 net842 {e7_threshold\[16\]} {e6_tag\[30\]} net12553
  }
}

set failures 0
foreach {path wanted} $cases {
  set log [join [lsearch -all -inline -not -regexp [split [read_file $path] \n] {^#}] \n]
  set stops [llength [regexp -all -inline {\[ERROR DRT-(?:1010|1231)\]} $log]]
  if {$stops == 0} {
    fail "$path holds no router stop"
  }
  set found [net_of_message $log]
  puts "$path: $stops stops, [llength $found] nets: $found"
  if {$found ne [lsort -unique $wanted]} {
    puts "FAIL: $path should give [lsort -unique $wanted]"
    incr failures
  }
}

if {$failures > 0} {
  fail "$failures of [expr {[llength $cases] / 2}] message files parsed wrongly by $script"
}
puts "ECO PARSER PASS: every net name whole in $script"
