diff --git a/rtl/acq_reg_port.sv b/rtl/acq_reg_port.sv
index bb302a8..b022303 100644
--- a/rtl/acq_reg_port.sv
+++ b/rtl/acq_reg_port.sv
@@ -28,6 +28,7 @@ module acq_reg_port (
   // The synchronizer resets to 1, so that after a reset of this domain no
   // request is accepted until the main domain has dropped its acknowledge.
   logic ack_sync;
+  logic held_q;
   logic accept;
   logic answer;
 
@@ -41,19 +42,27 @@ module acq_reg_port (
   );
 
   assign accept = reg_req && !req_q && !ack_sync;
-  assign answer = reg_req && req_q && ack_sync && !reg_ack;
+  assign answer = reg_req && held_q && ack_sync && !reg_ack;
 
   // ----------------------------------------------------------------------------
   // Request
   // ----------------------------------------------------------------------------
 
+  // A request taken by this side stays raised to the main domain until its
+  // acknowledge has come, even if reg_req falls first. A requester lowers a
+  // request early only when it was answered before a reset of this side and
+  // taken again after it. Only a request held since it was taken is answered.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      req_q <= 1'b0;
-    end else if (!reg_req) begin
-      req_q <= 1'b0;
-    end else if (accept) begin
-      req_q <= 1'b1;
+      req_q  <= 1'b0;
+      held_q <= 1'b0;
+    end else begin
+      if (ack_sync) begin
+        req_q <= reg_req && held_q;
+      end else if (reg_req) begin
+        req_q <= 1'b1;
+      end
+      held_q <= reg_req && (held_q || accept);
     end
   end
 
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
