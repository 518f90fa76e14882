# =============================================================================
# pdm.common.toml
# Sign-off settings common to every layout variant
# =============================================================================

# Read by the configurations of release 1.3's layout, of each metal-only
# revision on its base layers, of the 150 MHz grade and of its single-port
# derivative, so that scan, structure and crossings cannot differ between
# them. Each configuration names its own modes, since the constraint set
# follows the clock, and includes the macros and supply feeds of its outline.

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and their eight chains are added at the floorplan, on the RTL ports scan_in and scan_out, which the RTL leaves unread and tied low"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the widest writable field of the register port is THRESHOLD[22:0]; bits that no register lists ignore writes, as the interface specification states"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_rx.need", "u_cfg_rx.snap_ack", "u_cfg_rx.status_req", "u_regs.snap_req", "u_regs.status_ack"]
reason = "request and acknowledge of both four-phase handshakes, each into a cdc_sync2 of the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.snap"]
to     = ["u_cfg_rx.config_q"]
reason = "configuration snapshot, frozen from the rise of snap_req to the fall of snap_ack and loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_rx.status_snap"]
to     = ["u_regs.core_status_q"]
reason = "status word, frozen from the rise of status_req to the fall of status_ack and loaded on the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each released through the two-stage rst_sync of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "with scan_mode high rst_sync is bypassed and each port drives its domain reset directly, so a reset never starts in mid-shift; the tester holds both resets inactive while the chains shift"
