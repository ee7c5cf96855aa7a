--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -17,6 +17,7 @@
   // ========================================================================
 
   localparam int  LANES         = `ACQ_LANES;
+  localparam int  REVISION      = 1;
   localparam int  PAIR_SAMPLES  = 4096;
   localparam int  ACK_CYCLES    = 12;
   localparam int  SEARCH_LIMIT  = 8192;
@@ -44,6 +45,8 @@
   localparam logic [31:0] ENABLE       = 32'h1;
   localparam logic [31:0] REPLICA_LOAD = 32'h2;
 
+  localparam logic [31:0] INTERVAL_LOST = 32'h2;
+
   localparam logic [3:0] IDLE         = 4'd0;
   localparam logic [3:0] REPLICA      = 4'd1;
   localparam logic [3:0] ARMED        = 4'd2;
@@ -63,7 +66,7 @@
       THRESHOLD:   return 32'h0000_FFFF;
       CAP:         return (LANES == 2) ? 32'h0000_1010 : 32'h0000_0010;
       POWER_SHIFT: return 32'h0000_0020;
-      ID:          return 32'h534F_0000 | LANES;
+      ID:          return 32'h534F_0000 | (REVISION << 4) | LANES;
       default:     return 32'h0000_0000;
     endcase
   endfunction
@@ -903,7 +906,7 @@
   endtask
 
   // A case from its replica load to its last record
-  task automatic run_case(int dropped_extra = 0, int dwell_len = -1);
+  task automatic run_case(int dropped_extra = 0, int dwell_len = -1, bit sweep = 1'b0);
     watchdog_arm(case_spacing * total_samples + 80000);
     expect_records(record_count);
     load_replica();
@@ -913,7 +916,11 @@
       reg_expect(DWELL_LEN, dwell_len, "read-back");
     end
     enable_capture();
-    stream_case(total_samples - 1);
+    fork
+      stream_case(total_samples - 1);
+      if (sweep)
+        sweep_flag_clears();
+    join
     finish_case(dropped_extra);
   endtask
 
@@ -928,6 +935,96 @@
   endtask
 
   // ========================================================================
+  // INTERVAL_LOST against its clear
+  // ========================================================================
+
+  // A clear written to FLAGS reaches the flag on the third clk edge after the
+  // reg_clk edge that accepts the request, or on the fourth when the first
+  // synchronizer stage misses it. A loss sets the flag two clk edges after the
+  // edge that registers the interval's first sample. Only a loss registered
+  // on the first clk edge after acceptance can go either way, so the free
+  // window is one clk cycle: earlier losses are cleared, later ones kept.
+  real request_time;
+  real loss_time;
+  int  loss_sample;
+  bit  request_low;
+
+  always @(posedge reg_clk) begin
+    if (reg_req === 1'b1 && request_low)
+      request_time = $realtime;
+    request_low = (reg_req !== 1'b1);
+  end
+
+  always @(posedge clk)
+    if (smp_valid === 1'b1 && sent_index == loss_sample)
+      loss_time = $realtime;
+
+  // With samples one cycle apart every second interval is lost. Each loss
+  // gets one clear, at a reg_clk cycle stepped from trial to trial, and the
+  // port is left idle before it so that the first edge accepts the request.
+  task automatic sweep_flag_clears();
+    logic [31:0] value;
+    logic [31:0] lost_before;
+    real         clear_time;
+    int          offset;
+    int          trial;
+    int          edge_trials [3];
+
+    trial       = 0;
+    edge_trials = '{0, 0, 0};
+    for (int pass = 1; pass < case_passes; pass += 2) begin
+      loss_sample = pass * sample_count;
+      wait_sample(loss_sample - 400);
+      reg_read(LOST, lost_before);
+
+      // Clear
+      wait_sample(loss_sample - 120);
+      reg_lock();
+      wait_sample(loss_sample - 8);
+      repeat (2 + trial % 5) @(negedge reg_clk);
+      reg_transfer(1'b1, FLAGS, INTERVAL_LOST, value, ACK_CYCLES);
+      clear_time = request_time;
+      reg_unlock();
+
+      // Outcome
+      wait_sample(loss_sample + 16);
+      offset = int'($ceil((loss_time - clear_time) / period_ns)) - 1;
+      reg_read(FLAGS, value);
+      if (offset < 0 && value !== 32'h0)
+        fail($sformatf("FLAGS %08h, loss %0d clk edges before the clear", value, -offset));
+      else if (offset == 0 && value !== 32'h0 && value !== INTERVAL_LOST)
+        fail($sformatf("FLAGS %08h, loss in the free window of the clear", value));
+      else if (offset > 0 && value !== INTERVAL_LOST)
+        fail($sformatf("FLAGS %08h, loss %0d clk edges after the clear", value, offset));
+      if (offset >= -1 && offset <= 1)
+        edge_trials[offset + 1]++;
+      reg_expect(LOST, lost_before + 1, "after one interval of the clear sweep");
+      trial++;
+    end
+
+    $display("INTERVAL_LOST clears: %0d trials, %0d with the loss one edge early, %0d in the window, %0d one edge late",
+             trial, edge_trials[0], edge_trials[1], edge_trials[2]);
+    foreach (edge_trials[i])
+      if (edge_trials[i] == 0)
+        fail($sformatf("no clear with the loss %0d clk edges from the free window", i - 1));
+  endtask
+
+  // After a case, INTERVAL_LOST is set by a lost interval alone, never by
+  // records over the cap, and a write of 1 to bit 1 alone clears it.
+  task automatic check_interval_lost();
+    if (expect_lost == 0) begin
+      reg_expect(FLAGS, 32'h0, "with no lost interval");
+      return;
+    end
+    reg_expect(FLAGS, INTERVAL_LOST, "after a lost interval");
+    reg_write(FLAGS, ~INTERVAL_LOST);
+    reg_expect(FLAGS, INTERVAL_LOST, "after writing 0 to INTERVAL_LOST");
+    reg_write_expect(FLAGS, INTERVAL_LOST, INTERVAL_LOST);
+    reg_expect(FLAGS, 32'h0, "after W1C of INTERVAL_LOST");
+    reg_expect(LOST, expect_lost, "after W1C of INTERVAL_LOST");
+  endtask
+
+  // ========================================================================
   // Tests
   // ========================================================================
 
@@ -1199,6 +1296,25 @@
 
     // Clean run
     run_case();
+
+    // INTERVAL_LOST set, then a main reset in a search with samples flowing
+    fork
+      lose_interval(PAIR_SAMPLES + 300);
+      begin
+        wait_sample(PAIR_SAMPLES + 16);
+        reg_expect(FLAGS, INTERVAL_LOST, "after a lost interval");
+        wait_sample(PAIR_SAMPLES + 200);
+        reg_lock();
+        #(2.1) rst_n = 1'b0;
+      end
+    join
+    wait_clk(6);
+    #(1.7) rst_n = 1'b1;
+    reg_transfer(1'b0, FLAGS, 32'h0, value, ACK_CYCLES + 2);
+    reg_unlock();
+    if (value !== 32'h0)
+      fail($sformatf("FLAGS %08h in the first access after main reset", value));
+    check_all_reset_values("after main reset in a search");
   endtask
 
   task automatic test_reg_reset();
@@ -1280,6 +1396,29 @@
       end
     join
     finish_case();
+
+    // INTERVAL_LOST set, then a register-port reset in a search with samples
+    // flowing
+    fork
+      lose_interval(2 * PAIR_SAMPLES - 1);
+      begin
+        wait_sample(PAIR_SAMPLES + 16);
+        reg_expect(FLAGS, INTERVAL_LOST, "after a lost interval");
+        wait_sample(PAIR_SAMPLES + 200);
+        reg_lock();
+        @(negedge reg_clk);
+        #(0.9) reg_rst_n = 1'b0;
+        repeat (3) @(negedge reg_clk);
+        #(1.3) reg_rst_n = 1'b1;
+        reg_transfer(1'b0, FLAGS, 32'h0, value, ACK_CYCLES + 6);
+        reg_unlock();
+        if (value !== INTERVAL_LOST)
+          fail($sformatf("FLAGS %08h in the first access after reg_rst_n", value));
+        reg_expect(LOST, 32'h1, "after reg_rst_n");
+        reg_write(FLAGS, INTERVAL_LOST);
+        reg_expect(FLAGS, 32'h0, "after W1C following reg_rst_n");
+      end
+    join
   endtask
 
   task automatic test_disable();
@@ -1761,6 +1900,26 @@
     load_case(name);
     trace_active = 1'b1;
     run_case();
+    check_interval_lost();
+  endtask
+
+  // A clear of INTERVAL_LOST at each lost interval, stepped across the free
+  // window, and a last clear after the case
+  task automatic test_saturation();
+    load_case("saturation");
+    trace_active = 1'b1;
+    run_case(0, -1, 1'b1);
+    reg_write(FLAGS, INTERVAL_LOST);
+    reg_expect(FLAGS, 32'h0, "after the clear sweep");
+  endtask
+
+  // A lost interval, the second of a dwell of two with samples one cycle
+  // apart, so that the first interval's search still runs when it starts.
+  // The samples stop before a third interval, so no report follows.
+  task automatic lose_interval(int last);
+    reg_write(DWELL_LEN, 32'h2);
+    watchdog_arm(last + 40000);
+    send_samples(0, last, 1);
   endtask
 
   // ========================================================================
@@ -1799,7 +1958,7 @@
       "scale":               test_case("scale");
       "disable":             test_disable();
       "long_dwell":          test_case("long_dwell");
-      "saturation":          test_case("saturation");
+      "saturation":          test_saturation();
       default:               fail({"unknown test ", test_name});
     endcase
   endtask
--- a/tests/unit/acq_regs_tb.sv
+++ b/tests/unit/acq_regs_tb.sv
@@ -81,7 +81,9 @@
   logic               report_busy   = 1'b0;
   logic               code_loaded   = 1'b0;
   logic [3:0]         dwell_index   = '0;
-  logic               lost          = 1'b0;
+  logic               lost_pulse    = 1'b0;
+  logic               lost_on_access;
+  logic               lost;
   logic               capped        = 1'b0;
   logic               rep_dropped   = 1'b0;
   logic               dwell_done    = 1'b0;
@@ -149,6 +151,20 @@
   assign dwell_start       = dwell_pulse || dwell_on_access;
   assign refused           = refused_pulse || refused_on_access;
 
+  // A loss one clk cycle before, in or after the access cycle
+  logic access_previous = 1'b0;
+  logic lost_align      = 1'b0;
+  int   lost_offset     = 0;
+
+  always @(posedge clk) begin
+    access_previous <= u_regs.access;
+  end
+
+  assign lost_on_access = lost_align &&
+                          ((lost_offset < 0) ? (u_regs.u_req_sync.sync_stage1 && !u_regs.req_sync && !ack_main) :
+                           (lost_offset == 0) ? u_regs.access : access_previous);
+  assign lost           = lost_pulse || lost_on_access;
+
   // ----------------------------------------------------------------------------
   // Checks and counts
   // ----------------------------------------------------------------------------
@@ -158,6 +174,7 @@
   int replica_pulses;
   int aligned_dwell_starts;
   int aligned_refusals;
+  int aligned_losses;
 
   task automatic fail(input string message);
     errors++;
@@ -183,6 +200,9 @@
     if (refused_on_access === 1'b1) begin
       aligned_refusals++;
     end
+    if (lost_on_access === 1'b1) begin
+      aligned_losses++;
+    end
   end
 
   logic ack_at_port_release;
@@ -221,6 +241,9 @@
   localparam logic [7:0] REP_DROPPED   = 8'h0B;
   localparam logic [7:0] DWELLS        = 8'h0C;
   localparam logic [7:0] SEARCH_CYCLES = 8'h0D;
+  localparam logic [7:0] ID            = 8'h0E;
+
+  localparam logic [31:0] ID_VALUE = 32'h534F_0010 | LANES;
 
   localparam int ACK_LIMIT = 12;
 
@@ -347,6 +370,7 @@
 
   task automatic test_vectors();
     logic [31:0] value;
+    logic [31:0] wanted;
     int          count;
     vector_file = (LANES == 2) ? "tests/cases/unit_acq_regs/access_lanes2.hex"
                                : "tests/cases/unit_acq_regs/access_lanes1.hex";
@@ -358,8 +382,13 @@
     count = 0;
     while ((count < 1024) && (vector_memory[count][75:72] != 4'hF)) begin
       transfer(vector_memory[count][72], vector_memory[count][71:64], vector_memory[count][63:32], value);
+      wanted = vector_memory[count][31:0];
+      // The register model reads ID as on release 1.3, with REVISION 0
+      if (vector_memory[count][71:64] == ID) begin
+        wanted = wanted | (ID_VALUE & 32'h0000_00F0);
+      end
       expect_equal($sformatf("vector %0d address %h", count, vector_memory[count][71:64]),
-                   value, vector_memory[count][31:0]);
+                   value, wanted);
       count++;
     end
     if (count < 100) begin
@@ -465,6 +494,50 @@
     dwell_index = 4'h0;
   endtask
 
+  task automatic test_interval_lost();
+    check_reg("ID", ID, ID_VALUE);
+
+    // Set by a loss, cleared by a write of 1 to bit 1 alone
+    check_reg("FLAGS before a loss", FLAGS, 32'h0);
+    pulse(lost_pulse, 1);
+    check_reg("FLAGS after a loss", FLAGS, 32'h2);
+    write_reg(FLAGS, 32'h1);
+    check_reg("INTERVAL_LOST after writing 1 to bit 0", FLAGS, 32'h2);
+    write_reg(FLAGS, 32'hFFFF_FFFD);
+    check_reg("INTERVAL_LOST after writing 0 to bit 1", FLAGS, 32'h2);
+    write_reg(FLAGS, 32'h2);
+    check_reg("FLAGS after writing 1 to bit 1", FLAGS, 32'h0);
+    pulse(lost_pulse, 1);
+    check_reg("FLAGS after a loss that follows a clear", FLAGS, 32'h2);
+
+    // Each flag is cleared by its own bit
+    pulse(refused_pulse, 1);
+    check_reg("FLAGS with both set", FLAGS, 32'h3);
+    write_reg(FLAGS, 32'h2);
+    check_reg("FLAGS after clearing INTERVAL_LOST", FLAGS, 32'h1);
+    write_reg(FLAGS, 32'h1);
+    check_reg("FLAGS after clearing REPLICA_REFUSED", FLAGS, 32'h0);
+
+    // Records over the cap never set it
+    pulse(capped, 3);
+    check_reg("FLAGS after records over the cap", FLAGS, 32'h0);
+
+    // A loss in the cycle of the clearing write wins, one a cycle earlier
+    // is cleared and one a cycle later is kept
+    for (int offset = -1; offset <= 1; offset++) begin
+      pulse(lost_pulse, 1);
+      lost_offset = offset;
+      lost_align  = 1'b1;
+      write_reg(FLAGS, 32'h2);
+      lost_align  = 1'b0;
+      check_reg($sformatf("INTERVAL_LOST after a loss %0d cycles from the clear", offset), FLAGS,
+                (offset < 0) ? 32'h0 : 32'h2);
+    end
+    expect_equal("aligned losses", aligned_losses, 3);
+    write_reg(FLAGS, 32'h2);
+    check_reg("FLAGS cleared after the aligned losses", FLAGS, 32'h0);
+  endtask
+
   logic [71:0] counter_memory [0:3];
 
   task automatic test_counters();
@@ -479,7 +552,7 @@
     for (int index = 0; index < 4; index++) begin
       {address, pulses} = counter_memory[index][71:32];
       case (address)
-        LOST:        pulse(lost, pulses);
+        LOST:        pulse(lost_pulse, pulses);
         CAPPED:      pulse(capped, pulses);
         REP_DROPPED: pulse(rep_dropped, pulses);
         DWELLS:      pulse(dwell_done, pulses);
@@ -489,6 +562,13 @@
                 counter_memory[index][31:0]);
     end
 
+    // A loss with LOST saturated still sets INTERVAL_LOST
+    write_reg(FLAGS, 32'h2);
+    check_reg("FLAGS cleared with LOST saturated", FLAGS, 32'h0);
+    pulse(lost_pulse, 1);
+    check_reg("LOST after a loss at saturation", LOST, 32'hFFFF);
+    check_reg("INTERVAL_LOST after a loss with LOST saturated", FLAGS, 32'h2);
+
     search_cycles = 16'h1234;
     pulse(search_valid, 1);
     search_cycles = 16'h4321;
@@ -567,6 +647,20 @@
     expect_equal("accesses of the first request", accesses - previous, 1);
     reg_edge();
     finish_transfer();
+
+    // INTERVAL_LOST is cleared by a main reset
+    pulse(lost_pulse, 1);
+    check_reg("FLAGS before main reset", FLAGS, 32'h2);
+    clk_edge();
+    rst_n = 1'b0;
+    repeat (5) clk_edge();
+    rst_n = 1'b1;
+    reg_edge();
+    raise(1'b0, FLAGS, 32'h0);
+    wait_ack(ACK_LIMIT, cycles);
+    expect_equal("FLAGS in the first read after main reset", reg_rdata, 32'h0);
+    reg_edge();
+    finish_transfer();
   endtask
 
   // Register port reset alone
@@ -690,6 +784,20 @@
     finish_transfer();
     clk_half = CLK_HALF;
     repeat (2) clk_edge();
+
+    // INTERVAL_LOST is kept by a register port reset
+    pulse(lost_pulse, 1);
+    check_reg("FLAGS before reg_rst_n", FLAGS, 32'h2);
+    reg_edge();
+    reg_rst_n = 1'b0;
+    repeat (4) reg_edge();
+    reg_rst_n = 1'b1;
+    reg_edge();
+    raise(1'b0, FLAGS, 32'h0);
+    wait_ack(ACK_LIMIT + 6, cycles);
+    expect_equal("FLAGS in the first read after reg_rst_n", reg_rdata, 32'h2);
+    reg_edge();
+    finish_transfer();
   endtask
 
   // ----------------------------------------------------------------------------
@@ -706,6 +814,7 @@
     test_vectors();
     test_copies();
     test_control();
+    test_interval_lost();
     test_counters();
     test_main_reset();
     test_port_reset();
