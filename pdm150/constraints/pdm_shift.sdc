# =============================================================================
# pdm_shift.sdc
# Scan shift mode constraints, 150 MHz grade
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The test clock mux feeds clk_cfg to the core tree, so every register runs on
# clk_cfg. clk_core reaches no register in this mode.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_cfg  -period 40.0 [get_ports clk_cfg]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Test mode: the clock mux selects clk_cfg and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source pdm150/constraints/pdm_common.sdc

# -----------------------------------------------------------------------------
# Streams
# -----------------------------------------------------------------------------

set stream_inputs  [get_ports {in_valid in_sweep_start in_data[*] out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*]}]

# The streams carry no data while the chains shift and have no budget in this
# mode. A bound of one shift period keeps their paths timed.
set_max_delay 40.0 -from $stream_inputs
# No hold relation applies to the idle stream inputs.
set_false_path -hold -from $stream_inputs
# Idle stream outputs, as above.
set_max_delay 40.0 -to $stream_outputs
# No hold relation applies to the idle stream outputs.
set_false_path -hold -to $stream_outputs

# -----------------------------------------------------------------------------
# Scan ports, south edge
# -----------------------------------------------------------------------------

set scan_in_ports  [get_ports {scan_mode scan_en scan_in[*]}]
set scan_out_ports [get_ports scan_out[*]]

set_input_delay  {*}$cfg_reference -max 8.0 $scan_in_ports
set_input_delay  {*}$cfg_reference -min 0.0 $scan_in_ports
set_output_delay {*}$cfg_reference -max 8.0 $scan_out_ports
set_output_delay {*}$cfg_reference -min 0.0 $scan_out_ports
