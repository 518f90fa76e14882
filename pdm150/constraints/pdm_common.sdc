# =============================================================================
# pdm_common.sdc
# Port environment, derates and resets of every mode, 150 MHz grade
# =============================================================================
# The mode file defines the clocks and case analysis first.

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set clock_ports [get_ports {clk_core clk_cfg}]
set data_inputs [get_ports {rst_core_n rst_cfg_n in_* out_ready cfg_* scan_*} -filter "direction == input"]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.010 [all_outputs]

# -----------------------------------------------------------------------------
# Register port, south edge
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set cfg_reference [at_mean_arrival clk_cfg]

set cfg_in  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_out [get_ports {cfg_ack cfg_rdata[*]}]

set_input_delay  {*}$cfg_reference -max 8.0 $cfg_in
set_input_delay  {*}$cfg_reference -min 0.0 $cfg_in
set_output_delay {*}$cfg_reference -max 8.0 $cfg_out
set_output_delay {*}$cfg_reference -min 0.0 $cfg_out

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets assert asynchronously and release through rst_sync (bypassed in
# scan mode). The bound of one clk_core period covers the port to every reset pin.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# Removal against an asynchronous port has no meaning. rst_sync times the release.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
