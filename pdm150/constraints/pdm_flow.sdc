# =============================================================================
# pdm_flow.sdc
# Flow constraints with the scan enable left free, 150 MHz grade
# =============================================================================
# The flow repairs one set of constraints. Leaving scan_en free here puts the
# shift paths (flop to scan input) beside the functional ones, so both get hold
# repair. Sign-off times the two modes apart with pdm_func.sdc and pdm_shift.sdc.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 6.666 [get_ports clk_core]
create_clock -name clk_cfg  -period 20.0  [get_ports clk_cfg]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional clocking: the test clock mux passes clk_core, rst_sync is in use.
set_case_analysis 0 [get_ports scan_mode]

source pdm150/constraints/pdm_common.sdc
source pdm150/constraints/pdm_streams.sdc
source pdm150/constraints/pdm_crossings.sdc

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

set core_reference   [at_mean_arrival clk_core]
set scan_input_ports [get_ports {scan_en scan_in[*]}]
set scan_out_ports   [get_ports scan_out[*]]

# Chains of both domains start and end at these ports, so each port is timed
# against both clocks to get hold repair on either tree.
set_input_delay  {*}$core_reference -max 8.0 $scan_input_ports
set_input_delay  {*}$core_reference -min 0.0 $scan_input_ports
set_input_delay  {*}$cfg_reference  -max 8.0 -add_delay $scan_input_ports
set_input_delay  {*}$cfg_reference  -min 0.0 -add_delay $scan_input_ports
set_output_delay {*}$core_reference -max 8.0 $scan_out_ports
set_output_delay {*}$core_reference -min 0.0 $scan_out_ports
set_output_delay {*}$cfg_reference  -max 8.0 -add_delay $scan_out_ports
set_output_delay {*}$cfg_reference  -min 0.0 -add_delay $scan_out_ports

# Setup between the asynchronous clocks has no meaning on these ports. The bound
# is the 8 ns outside the block plus one clk_core period inside, well within the
# 40 ns shift clock.
set_max_delay 14.666 -from $scan_input_ports
# As above, for the chain outputs.
set_max_delay 14.666 -to $scan_out_ports
