# =============================================================================
# sweeps_rtl.patch
# SWEEPS loads after a port reset, metal revision 2
# =============================================================================

--- a/rtl/pdm_regs.sv
+++ b/rtl/pdm_regs.sv
@@ -35,8 +35,8 @@
   localparam logic [3:0] ADDR_SWEEPS    = 4'h5;
   localparam logic [3:0] ADDR_ID        = 4'h6;
 
-  // Block code, base-layer release 1.3, metal revision 1
-  localparam logic [31:0] ID_VALUE = {16'h000A, 8'h13, 8'h01};
+  // Block code, base-layer release 1.3, metal revision 2
+  localparam logic [31:0] ID_VALUE = {16'h000A, 8'h13, 8'h02};
 
   logic                   cfg_ack_q;
   logic [31:0]            cfg_rdata_q;
@@ -277,10 +277,22 @@
   end
 
   // Core status
+  // A request that waited through a port reset carries counts from before
+  // it. It is acknowledged without a load, and the loads start once the
+  // synchronized request has been seen low after the reset.
+  logic status_open_q;
   logic status_load;
   logic clk_status;
 
-  assign status_load = status_req_sync && !status_ack_q;
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_open_q <= 1'b0;
+    end else if (!status_req_sync) begin
+      status_open_q <= 1'b1;
+    end
+  end
+
+  assign status_load = status_req_sync && !status_ack_q && status_open_q;
 
   ck_gate u_gate_status (
     .clk         (clk),
