diff --git a/rtl/sorsogon_acq.sv b/rtl/sorsogon_acq.sv
index 185385e..06f7a7a 100644
--- a/rtl/sorsogon_acq.sv
+++ b/rtl/sorsogon_acq.sv
@@ -72,9 +72,17 @@ module sorsogon_acq #(
     .rst_out_n (rst_corner_n)
   );
 
+  // The main reset also resets the register front end, so that both halves
+  // of the handshake restart together and no acknowledge of an access made
+  // before the reset answers a request. The front end leaves reset after
+  // the register bank, since it takes the main synchronizer's output.
+  logic reg_rst_in_n;
+
+  assign reg_rst_in_n = reg_rst_n && rst_sync_n;
+
   acq_reset_sync u_reg_rst_sync (
     .clk       (reg_clk),
-    .rst_in_n  (reg_rst_n),
+    .rst_in_n  (reg_rst_in_n),
     .scan_mode (scan_mode),
     .rst_out_n (reg_rst_sync_n)
   );
