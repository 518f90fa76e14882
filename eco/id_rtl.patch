# =============================================================================
# id_rtl.patch
# ID register as one more case of the read mux
# =============================================================================

--- a/rtl/pdm_regs.sv
+++ b/rtl/pdm_regs.sv
@@ -33,6 +33,10 @@
   localparam logic [3:0] ADDR_COMMAND   = 4'h3;
   localparam logic [3:0] ADDR_STATUS    = 4'h4;
   localparam logic [3:0] ADDR_SWEEPS    = 4'h5;
+  localparam logic [3:0] ADDR_ID        = 4'h6;
+
+  // Block code, base-layer release 1.3, metal revision 1
+  localparam logic [31:0] ID_VALUE = {16'h000A, 8'h13, 8'h01};
 
   logic                   cfg_ack_q;
   logic [31:0]            cfg_rdata_q;
@@ -115,6 +119,7 @@
       ADDR_THRESHOLD: read_value = {9'd0, threshold_q};
       ADDR_STATUS:    read_value = {29'd0, clear_pending_q, transfer_pending, transfer_busy};
       ADDR_SWEEPS:    read_value = core_status_q;
+      ADDR_ID:        read_value = ID_VALUE;
       default:        read_value = '0;
     endcase
   end
