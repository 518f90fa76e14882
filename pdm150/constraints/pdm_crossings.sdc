# =============================================================================
# pdm_crossings.sdc
# Bounds on the clk_core and clk_cfg crossings, 150 MHz grade
# =============================================================================
# The clocks are asynchronous. Each crossing is bounded on its own, never by a
# clock group, so a path that bypasses these registers still shows up as a
# violation. The snapshot and status words stay frozen for at least two cycles
# of the capturing clock before they are sampled, so one period of the faster
# clock (6.666 ns) is a safe bound for them and for the synchronizer inputs.

# -----------------------------------------------------------------------------
# Configuration snapshot, clk_cfg to clk_core
# -----------------------------------------------------------------------------

# Synthesis names the holding register after the port it drives (u_regs.snap),
# so the launch side is named by its clock.
set snapshot_launch  [get_clocks clk_cfg]
set snapshot_capture [get_pins u_cfg_rx.config_q*/D]

# Frozen snapshot sampled after the request handshake; bounded, not timed.
set_max_delay 6.666 -ignore_clock_latency -from $snapshot_launch -to $snapshot_capture
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from $snapshot_launch -to $snapshot_capture

# -----------------------------------------------------------------------------
# Status word, clk_core to clk_cfg
# -----------------------------------------------------------------------------

set status_launch  [get_clocks clk_core]
set status_capture [get_pins u_regs.core_status_q*/D]

# Frozen status word sampled after the handshake; bounded, not timed.
set_max_delay 6.666 -ignore_clock_latency -from $status_launch -to $status_capture
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from $status_launch -to $status_capture

# -----------------------------------------------------------------------------
# Synchronizers
# -----------------------------------------------------------------------------

set sync_capture [get_pins *u_sync_*.stage1_q*/D]

# First stage of every cdc_sync2 samples the other domain; bounded, not timed.
set_max_delay 6.666 -ignore_clock_latency -to $sync_capture
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -to $sync_capture
