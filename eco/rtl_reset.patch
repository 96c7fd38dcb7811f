diff -ruN orig/rtl/qrd_ahb_regs.sv new/rtl/qrd_ahb_regs.sv
--- orig/rtl/qrd_ahb_regs.sv	2026-12-28 18:31:53.972581994 +0000
+++ new/rtl/qrd_ahb_regs.sv	2026-12-28 18:31:58.267372362 +0000
@@ -48,13 +48,12 @@
   logic config_ack_seen;
   logic event_req_seen;
 
-  // The peer counts as running while this side is in reset, so that this
-  // side does not drop the first event or request after its own reset.
-  qrd_sync #(
-    .RESET_VALUE (1'b1)
-  ) u_core_reset_sync (
+  // The core's reset level passes this synchronizer also while this side is
+  // in reset, so that it is right from the first cycle after this side's
+  // reset.
+  qrd_sync u_core_reset_sync (
     .clk      (clk),
-    .rst_n    (rst_n),
+    .rst_n    (1'b1),
     .data_in  (core_rst_n),
     .data_out (core_running)
   );
@@ -136,11 +135,11 @@
   end
 
   // CONFIGURATION TRANSFER
-  // While the core is in reset the transfer is dropped and kept pending.
-  // Writes do not wait then, because no transfer is outstanding.
+  // While the core is in reset the transfer is dropped and kept pending, and
+  // CONFIG_BUSY is clear: no transfer is outstanding, so writes do not wait.
   logic users_write_ok;
 
-  assign config_busy = config_req || config_ack_seen || (config_pending && core_running);
+  assign config_busy = core_running && (config_req || config_ack_seen || config_pending);
   assign users_write_ok = ahb_hwdata[3:0] != 4'd0 && ahb_hwdata[31:4] == 28'd0
                           && ahb_hwdata[3:0] <= 4'(MAX_USERS);
 
diff -ruN orig/rtl/qrd_core_crossing.sv new/rtl/qrd_core_crossing.sv
--- orig/rtl/qrd_core_crossing.sv	2026-12-28 18:31:53.973024733 +0000
+++ new/rtl/qrd_core_crossing.sv	2026-12-28 18:31:58.267612342 +0000
@@ -34,13 +34,12 @@
   logic config_req_seen;
   logic event_ack_seen;
 
-  // The peer counts as running while this side is in reset, so that this
-  // side does not drop the first event or request after its own reset.
-  qrd_sync #(
-    .RESET_VALUE (1'b1)
-  ) u_fab_reset_sync (
+  // The fab side's reset level passes this synchronizer also while this side
+  // is in reset, so that it is right from the first cycle after this side's
+  // reset.
+  qrd_sync u_fab_reset_sync (
     .clk      (clk),
-    .rst_n    (rst_n),
+    .rst_n    (1'b1),
     .data_in  (fab_rst_n),
     .data_out (fab_running)
   );
