# =============================================================================
# id_bench.patch
# Testbench checks of the ID register
# =============================================================================

--- a/tb/pdm_tb.sv
+++ b/tb/pdm_tb.sv
@@ -434,6 +434,8 @@
   // Register port
   // ==========================================================================
 
+  localparam logic [31:0] ID_VALUE = 32'h000A_1302;
+
   logic [1:0]    register_segment;
   logic [6:0]    register_shift;
   logic [22:0]   register_threshold;
@@ -476,6 +478,7 @@
       4'h0:    return {30'd0, register_segment};
       4'h1:    return {25'd0, register_shift};
       4'h2:    return {9'd0, register_threshold};
+      4'h6:    return ID_VALUE;
       default: return 32'd0;
     endcase
   endfunction
@@ -1441,14 +1444,17 @@
 
   task automatic run_registers();
     logic [31:0] data;
+    logic [31:0] id_writes [3];
     longint first_edge;
     int sweep;
 
+    id_writes = '{32'hffff_ffff, 32'h0, ~ID_VALUE};
+
     // reset values and every address
     wait_settled();
     wait_cfg(10);
     for (int address = 0; address < 16; address++)
-      cfg_expect(address, (address == 0) ? 32'h2 : 32'h0);
+      cfg_expect(address, (address == 0) ? 32'h2 : (address == 6) ? ID_VALUE : 32'h0);
 
     // read-back and write masks
     for (int address = 0; address < 3; address++) begin
@@ -1470,6 +1476,14 @@
     cfg_expect(4'h4, 32'h0);
     cfg_expect(4'h5, 32'h0);
 
+    // writes to ID, each read back at once, then every address
+    foreach (id_writes[w]) begin
+      cfg_write(4'h6, id_writes[w], 1'b1);
+      cfg_expect(4'h6, ID_VALUE);
+      for (int address = 0; address < 16; address++)
+        cfg_expect(address, read_known(address) ? read_value(address) : 32'h0);
+    end
+
     // back-to-back accesses with the request held
     cfg_write(4'h2, 32'h12345, 1'b1);
     first_edge = cfg_done_edge;
@@ -1585,14 +1599,19 @@
         pulse_core_reset();
         begin
           wait_cfg(1);
-          cfg_read(4'h5, data);
+          cfg_read(4'h5, data, 1'b1);
           if (data != sweeps_before)
             fail($sformatf("SWEEPS read %08h in core reset, expected %08h", data, sweeps_before));
+          cfg_read(4'h6, data);
+          if (rst_core_n)
+            fail("ID read outlasted the core reset");
         end
       join
 
       // a beat and a register request in the first cycle after release
       push_scene_sweep(sweep++);
+      if (step % 2)
+        cfg_read(4'h6, data, 1'b1);
       cfg_read(4'h4, data);
       wait_in_ready();
     end
@@ -1683,6 +1702,7 @@
     rst_cfg_n  = 1'b1;
     rst_core_n = 1'b1;
     cfg_expect(4'h0, 32'h2);
+    cfg_read(4'h6, data);
     wait_in_ready();
 
     // register accesses and traffic through the whole pipeline on clk_cfg
@@ -1760,6 +1780,8 @@
       pulse_cfg_reset();
 
       // a request in the first cycle after release
+      if (step % 2)
+        cfg_read(4'h6, data, 1'b1);
       cfg_read(4'h0, data);
       if (data != 32'h2)
         fail($sformatf("SEGMENT read %08h after the register-port reset", data));
@@ -1785,9 +1807,10 @@
         pulse_cfg_reset();
       join
       push_scene_sweep(sweep++);
-      if (step % 2)
+      if (step % 2) begin
+        cfg_read(4'h6, data, 1'b1);
         cfg_write(4'h1, 32'h44);
-      else
+      end else
         cfg_read(4'h2, data);
       wait_in_ready();
       push_scene_sweep(sweep++);
@@ -1897,7 +1920,7 @@
     logic [31:0] data, sweeps_before;
     longint apply_edge, target;
     realtime age, oldest;
-    int sweep, shift, applies, reads, settle_longest;
+    int sweep, shift, applies, reads, settle_longest, id_reads;
     bit saw_both;
 
     scene_init(40.0, 0.3);
@@ -1966,6 +1989,7 @@
         cfg_expect(4'h4, 32'h7);
         cfg_read(4'h1, data);
         cfg_expect(4'h5, sweeps_before);
+        cfg_read(4'h6, data);
         if (rst_core_n)
           fail("register accesses outlasted the core reset");
       end
@@ -2002,8 +2026,9 @@
     cfg_held         = 1'b0;
     sweeps_recording = 1'b0;
 
-    // out_ready low across a sweep start
+    // out_ready low across a sweep start, with ID read back to back
     starts_stalled = 0;
+    id_reads       = 0;
     for (int remaining = 0; remaining < 16; remaining++) begin
       target = accepted_beats + 512 - remaining;
       push_scene_sweep(sweep++);
@@ -2011,10 +2036,17 @@
       while (accepted_beats < target)
         stream_tick();
       ready_low_left = 60;
-      wait_sent();
+      while (beats.size() != 0 || presenting) begin
+        cfg_read(4'h6, data, 1'b1);
+        id_reads++;
+      end
+      cfg_req  = 1'b0;
+      cfg_held = 1'b0;
     end
     if (starts_stalled == 0)
       fail("no sweep started while out_ready was low");
+    if (id_reads == 0)
+      fail("no ID read while the streams ran");
 
     // A start flag right after the first bin of the eighth waiting segment
     // meets in_ready low, although it cuts that segment and needs no credit.
@@ -2038,6 +2070,7 @@
              settle_longest, reads, oldest);
     $display("concurrency: %0d sweeps started with out_ready low, a start flag held %0d cycles by a full buffer",
              starts_stalled, starts_held);
+    $display("concurrency: %0d ID reads while the streams ran", id_reads);
     check_status_idle();
     check_sweeps();
   endtask
