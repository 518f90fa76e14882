# =============================================================================
# pdm_streams.sdc
# Input and output stream budgets against clk_core, 150 MHz grade
# =============================================================================
# Sourced after pdm_common.sdc in the modes that run the streams.

# -----------------------------------------------------------------------------
# Input stream, west edge
# -----------------------------------------------------------------------------

set stream_reference [at_mean_arrival clk_core]

set input_stream_in  [get_ports {in_valid in_sweep_start in_data[*]}]
set input_stream_out [get_ports in_ready]

set_input_delay  {*}$stream_reference -max 3.3 $input_stream_in
set_input_delay  {*}$stream_reference -min 0.0 $input_stream_in
set_output_delay {*}$stream_reference -max 3.3 $input_stream_out
set_output_delay {*}$stream_reference -min 0.0 $input_stream_out

# -----------------------------------------------------------------------------
# Output stream, east edge
# -----------------------------------------------------------------------------

set output_stream_in  [get_ports out_ready]
set output_stream_out [get_ports {out_valid out_data[*]}]

set_input_delay  {*}$stream_reference -max 3.7 $output_stream_in
set_input_delay  {*}$stream_reference -min 0.0 $output_stream_in
set_output_delay {*}$stream_reference -max 3.7 $output_stream_out
set_output_delay {*}$stream_reference -min 0.0 $output_stream_out
