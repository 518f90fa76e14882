# =============================================================================
# views_common.tcl
# Libraries and model constraints shared by the views
# =============================================================================

source scripts/sram_macros.tcl

array set ::cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set ::sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# -----------------------------------------------------------------------------
# Libraries of one revision and corner
# -----------------------------------------------------------------------------

# Both revisions carry the same library name, so only the revision line tells
# them apart.
proc read_view_libraries {corner} {
  set revision  $::env(VIEW_REVISION)
  set cell_file $::env(VIEW_CELL_LIBS)/sg13g2_stdcell_$::cell_corner($corner).lib
  if {[catch {exec grep -m 1 -o {\$Revision: [0-9.]* \$} $cell_file} found] || $found ne "\$Revision: $revision \$"} {
    error "$cell_file is not revision $revision of the standard-cell Liberty: $found"
  }

  read_liberty $cell_file
  foreach macro [sram_masters] {
    read_liberty [sram_liberty $macro $::sram_corner($corner)]
  }
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# OpenSTA links a cell without a Liberty model as a black box, with a warning
# only, and its paths then go untimed. That ends the session here.
proc link_view_netlist {netlist} {
  read_verilog $netlist
  sta::redirect_string_begin
  set status [catch {link_design pdm} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$status} {
    error $result
  }
  if {[regexp -line {^.*black box.*$} $messages line]} {
    error "a cell of $netlist has no Liberty model (PDM_SRAM_MASTERS names the SRAMs): $line"
  }
}

# -----------------------------------------------------------------------------
# Functional constraints as the model is written
# -----------------------------------------------------------------------------

proc sdc_clock_ports {sdc} {
  set clock_ports {}
  foreach {line port} [regexp -all -inline -line {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $sdc] {
    lappend clock_ports $port
  }
  if {[llength $clock_ports] == 0} {
    error "pdm_func.sdc creates no clock on a port"
  }
  return $clock_ports
}

# The chip's own tree drives the clock ports. The SDC's driving cell there
# would add its delay and slew to every arc of the model, so those lines are
# left out, with every line that matches the extra pattern. Returns the lines
# left out.
proc write_model_sdc {sdc clock_ports file {extra {}}} {
  set kept {}
  set left_out {}
  foreach line [split $sdc "\n"] {
    if {([regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports) ||
        ($extra ne "" && [regexp $extra $line])} {
      lappend left_out $line
      continue
    }
    lappend kept $line
  }

  set handle [open $file w]
  puts $handle [join $kept "\n"]
  close $handle
  return $left_out
}
