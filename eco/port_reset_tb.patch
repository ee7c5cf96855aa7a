diff --git a/tb/acq_tb.sv b/tb/acq_tb.sv
index 8eac37f..9257b74 100644
--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -162,6 +162,7 @@ module acq_tb;
   // ========================================================================
 
   int  error_count;
+  int  error_limit;
   real watchdog_ns;
 
   task automatic finish_bench();
@@ -176,7 +177,7 @@ module acq_tb;
     error_count++;
     $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
     $error("%s", message);
-    if (error_count >= 8)
+    if (error_count >= error_limit)
       finish_bench();
   endtask
 
@@ -498,9 +499,10 @@ module acq_tb;
 
   // One four-phase transfer, without the lock. The address and data are
   // scrambled once the request falls, because the port must have captured
-  // them on acceptance.
+  // them on acceptance. The request may be held for some cycles after the
+  // acknowledge.
   task automatic reg_transfer(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
-                              output logic [31:0] rdata, input int limit);
+                              output logic [31:0] rdata, input int limit, input int hold = 0);
     int cycles;
 
     @(negedge reg_clk);
@@ -523,6 +525,7 @@ module acq_tb;
       fail($sformatf("reg_ack for %02h after %0d reg_clk cycles", addr, cycles));
     else if ($isunknown(rdata))
       fail($sformatf("reg_rdata of %02h unknown", addr));
+    repeat (hold) @(negedge reg_clk);
 
     // Release
     reg_req   = 1'b0;
@@ -592,6 +595,40 @@ module acq_tb;
       fail("reg_ack unknown");
   end
 
+  // Handshake phases
+  bit          handshake_check;
+  string       handshake_case;
+  real         reset_fall_ns;
+  real         ack_seen_ns;
+  logic        sampled_ack;
+  logic [31:0] sampled_rdata;
+
+  always @(negedge rst_n)
+    reset_fall_ns = $realtime;
+
+  // The requester lowers its request once it has seen the acknowledge.
+  always @(negedge reg_req)
+    if (reg_ack === 1'b1)
+      ack_seen_ns = $realtime;
+
+  // Only a main reset may take the acknowledge from a request that is still
+  // high, within 3 reg_clk cycles of rst_n falling.
+  always @(reg_ack) begin
+    if (handshake_check && reg_ack === 1'b1 && reg_req !== 1'b1)
+      fail({"reg_ack rose with reg_req low in the ", handshake_case});
+    if (handshake_check && reg_ack === 1'b0 && reg_req === 1'b1 && rst_n !== 1'b0 &&
+        $realtime - reset_fall_ns > 3 * REG_PERIOD_NS)
+      fail({"reg_ack fell while reg_req was high in the ", handshake_case});
+  end
+
+  always @(posedge reg_clk) begin
+    if (handshake_check && sampled_ack === 1'b1 && reg_ack === 1'b1 && reg_rdata !== sampled_rdata)
+      fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high in the %s",
+                     sampled_rdata, reg_rdata, handshake_case));
+    sampled_ack   = reg_ack;
+    sampled_rdata = reg_rdata;
+  end
+
   // ========================================================================
   // Stimulus
   // ========================================================================
@@ -1290,6 +1327,186 @@ module acq_tb;
     finish_case(0, 3);
   endtask
 
+  // ========================================================================
+  // Main reset against a transfer in flight
+  // ========================================================================
+
+  localparam logic [31:0] THRESHOLD_BEFORE = 32'h0000_1001;
+  localparam logic [31:0] THRESHOLD_WRITE  = 32'h0000_1002;
+  localparam logic [31:0] SHIFT_BEFORE     = 32'h0000_0033;
+  localparam logic [31:0] SHIFT_WRITE      = 32'h0000_0059;
+  localparam int          PHASE_BINS       = 3;
+  localparam int          RESET_EDGES      = 10;
+  localparam int          RESET_CYCLES     = 5;
+
+  // A request in flight waits for the reset, the release of both domains and
+  // up to 6 cycles before the front end takes it.
+  localparam int RESET_ACK_CYCLES = ACK_CYCLES + 20;
+
+  real clk_rise_ns;
+  real accepted_ns;
+  int  answered_before;
+  int  performed_after;
+  int  failed_sequences;
+
+  // Sequences by transfer and phase, with rst_n first (0) or the acknowledge
+  // seen first (1)
+  int  seen_first [3][PHASE_BINS][2];
+
+  always @(posedge clk)
+    clk_rise_ns = $realtime;
+
+  // Third of the clk period in which a reg_clk edge at the given time falls
+  function automatic int clk_phase(real at_ns);
+    real phase;
+    phase = at_ns - clk_rise_ns;
+    phase = phase - period_ns * $floor(phase / period_ns);
+    return int'($floor(phase * PHASE_BINS / period_ns));
+  endfunction
+
+  // One transfer (0: read of ID, 1: read of THRESHOLD, 2: write of
+  // THRESHOLD) taken at a given clk phase, with rst_n low a number of clk
+  // edges after the taking edge, followed at once by a write of POWER_SHIFT
+  // and reads of ID, POWER_SHIFT and THRESHOLD. An access performed before
+  // the reset may be answered with its own data or performed again after it,
+  // so both outcomes pass, but never data that the reset cleared.
+  task automatic reset_transfer(input int kind, input int phase, input int edges, input int cycles,
+                                inout logic [31:0] threshold, inout logic [31:0] shift);
+    string       label;
+    logic [7:0]  addr;
+    logic [31:0] value;
+    logic [31:0] expected;
+    bit          we;
+    bit          keeps_write;
+    bit          loses_write;
+    bit          seen;
+    int          hold;
+    int          errors;
+
+    // The accesses after the reset hold their request 0 to 2 cycles past the
+    // acknowledge, so that reg_ack and reg_rdata are seen over several edges.
+    hold   = cycles % 3;
+    we     = kind == 2;
+    addr   = (kind == 0) ? ID : THRESHOLD;
+    label  = $sformatf("%s of %02h (rst_n low %0d clk edges after it is taken, for %0d cycles, phase %0d)",
+                       we ? "write" : "read", addr, edges, cycles, phase);
+    errors = error_count;
+    handshake_case = label;
+    watchdog_arm(8000);
+
+    // Values before
+    reg_write_expect(THRESHOLD,   THRESHOLD_BEFORE, threshold);
+    reg_write_expect(POWER_SHIFT, SHIFT_BEFORE,     shift);
+
+    // The port is left idle, so the first reg_clk edge with the request takes
+    // it, and that edge falls in the chosen third of the clk period.
+    reg_lock();
+    repeat (6) @(negedge reg_clk);
+    while (clk_phase($realtime + 1.5 * REG_PERIOD_NS) != phase)
+      @(negedge reg_clk);
+    accepted_ns = -1.0;
+    fork
+      begin
+        reg_transfer(we, addr, THRESHOLD_WRITE, value, RESET_ACK_CYCLES);
+        seen = ack_seen_ns > accepted_ns && (reset_fall_ns < accepted_ns || ack_seen_ns < reset_fall_ns);
+
+        // Transfer in flight
+        if (kind == 0 && value !== reset_value(ID))
+          fail($sformatf("%s returned %08h, expected %08h", label, value, reset_value(ID)));
+        else if (kind != 0 && value !== THRESHOLD_BEFORE && value !== reset_value(THRESHOLD))
+          fail($sformatf("%s returned %08h, expected %08h or %08h",
+                         label, value, THRESHOLD_BEFORE, reset_value(THRESHOLD)));
+        else if (kind != 0 && seen && value !== THRESHOLD_BEFORE)
+          fail($sformatf("%s returned %08h before rst_n fell, expected %08h", label, value, THRESHOLD_BEFORE));
+
+        // A write that returns the reset value was performed after the reset
+        // and must be kept. One that returns the value before was performed
+        // before the reset, and is repeated only if it was held across it.
+        keeps_write = we && value === reset_value(THRESHOLD);
+        loses_write = !we || seen;
+        if (we && value === THRESHOLD_BEFORE)
+          answered_before++;
+        if (keeps_write)
+          performed_after++;
+        seen_first[kind][phase][seen]++;
+
+        // Next request, at once, or once rst_n has fallen if the transfer
+        // ended before it
+        while (reset_fall_ns < accepted_ns)
+          @(negedge reg_clk);
+        reg_transfer(1'b1, POWER_SHIFT, SHIFT_WRITE, value, RESET_ACK_CYCLES, hold);
+        if (value !== reset_value(POWER_SHIFT))
+          fail($sformatf("%s: POWER_SHIFT write after it returned %08h, expected %08h",
+                         label, value, reset_value(POWER_SHIFT)));
+      end
+      begin
+        do
+          @(posedge reg_clk);
+        while (reg_req !== 1'b1);
+        accepted_ns = $realtime;
+        if (clk_phase(accepted_ns) != phase)
+          fail($sformatf("%s: taken in phase %0d, case not reached", label, clk_phase(accepted_ns)));
+        repeat (edges) @(posedge clk);
+        #(1.3) rst_n = 1'b0;
+        repeat (cycles) @(posedge clk);
+        #(1.7) rst_n = 1'b1;
+      end
+    join
+
+    // Reads of both registers
+    reg_transfer(1'b0, ID, 32'h0, value, ACK_CYCLES, hold);
+    if (value !== reset_value(ID))
+      fail($sformatf("%s: ID read %08h, expected %08h", label, value, reset_value(ID)));
+    reg_transfer(1'b0, POWER_SHIFT, 32'h0, shift, ACK_CYCLES, hold);
+    if (shift !== SHIFT_WRITE)
+      fail($sformatf("%s: POWER_SHIFT read %08h, expected %08h", label, shift, SHIFT_WRITE));
+    reg_transfer(1'b0, THRESHOLD, 32'h0, threshold, ACK_CYCLES, hold);
+    reg_unlock();
+    expected = keeps_write ? THRESHOLD_WRITE : reset_value(THRESHOLD);
+    if (threshold !== expected && (keeps_write || loses_write || threshold !== THRESHOLD_WRITE))
+      fail($sformatf("%s: THRESHOLD read %08h, expected %08h", label, threshold, expected));
+
+    if (error_count != errors)
+      failed_sequences++;
+  endtask
+
+  task automatic test_main_reset_transfer();
+    logic [31:0] threshold;
+    logic [31:0] shift;
+    int          sequences;
+
+    threshold        = reset_value(THRESHOLD);
+    shift            = reset_value(POWER_SHIFT);
+    sequences        = 0;
+    answered_before  = 0;
+    performed_after  = 0;
+    failed_sequences = 0;
+    foreach (seen_first[kind, phase, first])
+      seen_first[kind][phase][first] = 0;
+
+    handshake_check = 1'b1;
+    for (int kind = 0; kind < 3; kind++)
+      for (int phase = 0; phase < PHASE_BINS; phase++)
+        for (int cycles = 1; cycles <= RESET_CYCLES; cycles++)
+          for (int edges = 1; edges <= RESET_EDGES; edges++) begin
+            reset_transfer(kind, phase, edges, cycles, threshold, shift);
+            sequences++;
+          end
+    handshake_check = 1'b0;
+
+    $display("main_reset_transfer: %0d sequences, %0d failed, %0d writes answered from before rst_n, %0d performed after it",
+             sequences, failed_sequences, answered_before, performed_after);
+
+    // The sweep must reach past the acknowledge on both sides, so that some
+    // resets fall between the access and the acknowledge, which passes two
+    // reg_clk synchronizer stages.
+    for (int kind = 0; kind < 3; kind++)
+      for (int phase = 0; phase < PHASE_BINS; phase++)
+        if (seen_first[kind][phase][0] == 0 || seen_first[kind][phase][1] == 0)
+          fail($sformatf("transfer %0d in phase %0d: %0d with rst_n first, %0d with the acknowledge first",
+                         kind, phase, seen_first[kind][phase][0], seen_first[kind][phase][1]));
+  endtask
+
   task automatic test_case(string name);
     load_case(name);
     trace_active = 1'b1;
@@ -1300,11 +1517,45 @@ module acq_tb;
   // Main sequence
   // ========================================================================
 
+  string test_list;
+  string test_names [$];
   string test_name;
   int    seed;
 
+  // One run may hold several tests, separated by commas.
+  function automatic void split_tests(string list);
+    int first;
+    first = 0;
+    test_names.delete();
+    for (int position = 0; position <= list.len(); position++)
+      if (position == list.len() || list[position] == ",") begin
+        test_names.push_back(list.substr(first, position - 1));
+        first = position + 1;
+      end
+  endfunction
+
+  task automatic run_test();
+    case (test_name)
+      "workload":            test_workload();
+      "idle":                test_idle();
+      "registers":           test_registers();
+      "replica":             test_replica();
+      "main_reset":          test_main_reset();
+      "reg_reset":           test_reg_reset();
+      "main_reset_transfer": test_main_reset_transfer();
+      "cap":                 test_case("cap");
+      "backpressure":        test_case("backpressure");
+      "scale":               test_case("scale");
+      "disable":             test_disable();
+      "long_dwell":          test_case("long_dwell");
+      "saturation":          test_case("saturation");
+      default:               fail({"unknown test ", test_name});
+    endcase
+  endtask
+
   initial begin
     error_count      = 0;
+    error_limit      = 8;
     rec_count        = 0;
     expect_total     = 0;
     hold_pending     = 1'b0;
@@ -1320,6 +1571,14 @@ module acq_tb;
     reg_busy         = 1'b0;
     ack_allowed      = 1'b0;
     main_reset_age   = 0;
+    handshake_check  = 1'b0;
+    handshake_case   = "";
+    reset_fall_ns    = -1.0;
+    ack_seen_ns      = -1.0;
+    sampled_ack      = 1'b0;
+    sampled_rdata    = 32'h0;
+    clk_rise_ns      = 0.0;
+    accepted_ns      = -1.0;
     reset_done       = 1'b0;
     search_max       = 0;
     trace_active     = 1'b0;
@@ -1344,26 +1603,20 @@ module acq_tb;
 
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("error_limit=%d", error_limit));
     random_state = 32'h2545_F491 ^ seed;
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
+    if (!$value$plusargs("test=%s", test_list))
+      test_list = "workload";
+    split_tests(test_list);
 
+    // Each further test of the run starts from a reset of both domains.
     reset_both();
-    case (test_name)
-      "workload":     test_workload();
-      "idle":         test_idle();
-      "registers":    test_registers();
-      "replica":      test_replica();
-      "main_reset":   test_main_reset();
-      "reg_reset":    test_reg_reset();
-      "cap":          test_case("cap");
-      "backpressure": test_case("backpressure");
-      "scale":        test_case("scale");
-      "disable":      test_disable();
-      "long_dwell":   test_case("long_dwell");
-      "saturation":   test_case("saturation");
-      default:        fail({"unknown test ", test_name});
-    endcase
+    foreach (test_names[index]) begin
+      if (index > 0)
+        reset_both();
+      test_name = test_names[index];
+      run_test();
+    end
     finish_bench();
   end
 
