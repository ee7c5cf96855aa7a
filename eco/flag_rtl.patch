--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -65,6 +65,7 @@
   localparam logic [LANES*8-1:0] RESET_CAP         = {LANES{8'h10}};
   localparam logic [6:0]         RESET_POWER_SHIFT = 7'h20;
   localparam logic [15:0]        ID_CODE           = 16'h534F;
+  localparam logic [3:0]         REVISION          = 4'd1;
 
   // ----------------------------------------------------------------------------
   // Request handshake
@@ -101,6 +102,7 @@
   // ----------------------------------------------------------------------------
 
   logic replica_refused;
+  logic interval_lost;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -121,6 +123,19 @@
     end
   end
 
+  // Every lost interval sets INTERVAL_LOST, the event that LOST counts ahead
+  // of its saturation test, and a write of 1 to bit 1 of FLAGS clears it. A
+  // loss in the cycle of a clear leaves it set. Release 1.4, made in metal.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      interval_lost <= 1'b0;
+    end else if (lost) begin
+      interval_lost <= 1'b1;
+    end else if (write && (addr == ADDR_FLAGS) && wdata[1]) begin
+      interval_lost <= 1'b0;
+    end
+  end
+
   // ----------------------------------------------------------------------------
   // Configuration: shadow, active and report copies
   // ----------------------------------------------------------------------------
@@ -250,7 +265,7 @@
     case (addr)
       ADDR_CTRL:          read_value = {31'd0, enable};
       ADDR_STATUS:        read_value = {20'd0, dwell_index, 2'd0, code_loaded, report_busy, state};
-      ADDR_FLAGS:         read_value = {31'd0, replica_refused};
+      ADDR_FLAGS:         read_value = {30'd0, interval_lost, replica_refused};
       ADDR_DWELL_LEN:     read_value = {28'd0, dwell_len_shadow};
       ADDR_THRESHOLD:     read_value = {16'd0, threshold_shadow};
       ADDR_CAP:           read_value = cap_read;
@@ -262,7 +277,7 @@
       ADDR_REP_DROPPED:   read_value = {16'd0, dropped_count};
       ADDR_DWELLS:        read_value = {16'd0, dwell_count};
       ADDR_SEARCH_CYCLES: read_value = {16'd0, search_count};
-      ADDR_ID:            read_value = {ID_CODE, 12'd0, 4'(LANES)};
+      ADDR_ID:            read_value = {ID_CODE, 8'd0, REVISION, 4'(LANES)};
       default:            read_value = '0;
     endcase
   end
