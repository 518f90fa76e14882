# =============================================================================
# scan.tcl
# Scan flops and chains ahead of the power grid
# =============================================================================

# scan_replace crashes on this kit once the power grid exists, so it runs here.
scan_replace

set scan_flops  [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
set plain_flops [get_cells -filter "ref_name =~ sg13g2_df*" *]
puts "Scan replacement: [llength $scan_flops] scan flops, [llength $plain_flops] plain flops left"

# -----------------------------------------------------------------------------
# Chains on the ports scan_in[7:0], scan_out[7:0]
# -----------------------------------------------------------------------------

# Chains never mix the clock domains. The clk_cfg domain fills one chain, so a
# length of one seventh of all flops leaves seven chains for clk_core.
set chain_length [expr {int(ceil([llength $scan_flops] / 7.0))}]

set_dft_config -max_length $chain_length -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
report_dft_config
report_dft_plan
execute_dft_plan

# A chain ending on the first stage of a synchronizer or reset synchronizer
# would put a metastable bit on a port. stitch.tcl reorders the chains after
# the first placement and keeps such a stage off the end, so it is only noted
# here.
set block [ord::get_db_block]
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 921 "scan_out\[$chain\] is not connected."
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *sync*.stage1_q* [[$iterm getInst] getName]]} {
      utl::info FLW 922 "Chain $chain ends on [[$iterm getInst] getName] until it is stitched."
    }
  }
}
if {[$block findBTerm "scan_in\[8\]"] ne "NULL"} {
  utl::error FLW 923 "More than eight scan chains were built."
}

# The RTL ties scan_out low. Once the chains own the ports, those tie cells
# drive nets that keep the port names but reach no port, and a netlist written
# from the database would read them as second drivers of the ports. Tie cells
# that drive nothing else are removed with their nets.
set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    break
  }
}
utl::info FLW 924 "Removed $removed tie cells left without a load."
