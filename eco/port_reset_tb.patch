diff --git a/tb/acq_tb.sv b/tb/acq_tb.sv
index 8eac37f..087ad35 100644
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
 
@@ -498,12 +499,16 @@ module acq_tb;
 
   // One four-phase transfer, without the lock. The address and data are
   // scrambled once the request falls, because the port must have captured
-  // them on acceptance.
+  // them on acceptance. The request may be held for some cycles after the
+  // acknowledge, and may be raised at once on the falling edge at which the
+  // previous transfer ended.
   task automatic reg_transfer(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
-                              output logic [31:0] rdata, input int limit);
+                              output logic [31:0] rdata, input int limit, input int hold = 0,
+                              input bit at_once = 1'b0);
     int cycles;
 
-    @(negedge reg_clk);
+    if (!at_once)
+      @(negedge reg_clk);
     reg_we      = we;
     reg_addr    = addr;
     reg_wdata   = wdata;
@@ -523,6 +528,7 @@ module acq_tb;
       fail($sformatf("reg_ack for %02h after %0d reg_clk cycles", addr, cycles));
     else if ($isunknown(rdata))
       fail($sformatf("reg_rdata of %02h unknown", addr));
+    repeat (hold) @(negedge reg_clk);
 
     // Release
     reg_req   = 1'b0;
@@ -592,6 +598,81 @@ module acq_tb;
       fail("reg_ack unknown");
   end
 
+  // Handshake phases
+  bit          handshake_check;
+  string       handshake_case;
+  real         reset_fall_ns;
+  real         reset_rise_ns;
+  real         ack_seen_ns;
+  real         lowered_ns;
+  real         request_ns;
+  real         answer_ns;
+  int          answers;
+  logic        sampled_ack;
+  logic [31:0] sampled_rdata;
+  logic [31:0] answer_rdata;
+
+  // The clk domain raises its acknowledge on the third clk edge after the
+  // reg_clk edge that takes a request, more than one reg_clk cycle later,
+  // and the acknowledge then passes two synchronizer stages and the reg_ack
+  // register. So reg_ack cannot rise within 4 reg_clk cycles of the request,
+  // or of the end of a main reset that the request was held across.
+  localparam int ANSWER_MIN_CYCLES = 4;
+
+  always @(negedge rst_n) begin
+    reset_fall_ns = $realtime;
+    answers       = 0;
+  end
+
+  // A request held across a main reset is taken again after it.
+  always @(posedge rst_n) begin
+    reset_rise_ns = $realtime;
+    if (reg_req === 1'b1)
+      request_ns = $realtime;
+  end
+
+  always @(posedge reg_req) begin
+    request_ns = $realtime;
+    answers    = 0;
+  end
+
+  // The requester lowers its request once it has seen the acknowledge.
+  always @(negedge reg_req) begin
+    lowered_ns = $realtime;
+    if (reg_ack === 1'b1)
+      ack_seen_ns = $realtime;
+  end
+
+  // Only a main reset may take the acknowledge from a request that is still
+  // high, within 3 reg_clk cycles of rst_n falling. Each request is answered
+  // once, and once more only if it is held across a main reset.
+  always @(reg_ack) begin
+    if (handshake_check && reg_ack === 1'b1 && reg_req !== 1'b1)
+      fail({"reg_ack rose with reg_req low in the ", handshake_case});
+    if (handshake_check && reg_ack === 1'b0 && reg_req === 1'b1 && rst_n !== 1'b0 &&
+        $realtime - reset_fall_ns > 3 * REG_PERIOD_NS)
+      fail({"reg_ack fell while reg_req was high in the ", handshake_case});
+    if (reg_ack === 1'b1) begin
+      answer_ns = $realtime;
+      answers++;
+      if (handshake_check && answers > 1)
+        fail({"reg_ack rose twice for one request in the ", handshake_case});
+      if (handshake_check && answer_ns - request_ns < ANSWER_MIN_CYCLES * REG_PERIOD_NS)
+        fail($sformatf("reg_ack rose %0.1f ns after the request could be taken in the %s",
+                       answer_ns - request_ns, handshake_case));
+    end
+  end
+
+  always @(posedge reg_clk) begin
+    if (handshake_check && sampled_ack === 1'b1 && reg_ack === 1'b1 && reg_rdata !== sampled_rdata)
+      fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high in the %s",
+                     sampled_rdata, reg_rdata, handshake_case));
+    if (sampled_ack !== 1'b1 && reg_ack === 1'b1)
+      answer_rdata = reg_rdata;
+    sampled_ack   = reg_ack;
+    sampled_rdata = reg_rdata;
+  end
+
   // ========================================================================
   // Stimulus
   // ========================================================================
@@ -1290,6 +1371,392 @@ module acq_tb;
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
+  // ========================================================================
+  // Main reset under an answered request that is lowered late
+  // ========================================================================
+
+  localparam int WITHDRAW_HOLDS  = 20;
+  localparam int WITHDRAW_CYCLES = 6;
+  localparam int FALL_STEPS      = 4;
+
+  // After a main reset the front end takes a request that is still high no
+  // later than 8 reg_clk cycles after rst_n rises. It takes none before the
+  // main synchronizer's second clk edge and then two stages of its reset
+  // synchronizer and two of its acknowledge synchronizer, so a request
+  // lowered on a falling edge less than 5 cycles after rst_n rises is never
+  // taken again.
+  localparam int RETAKE_MIN_CYCLES = 5;
+  localparam int RETAKE_MAX_CYCLES = 8;
+
+  // A request taken again and then lowered keeps the clk domain's request
+  // until its acknowledge has come, which drops it on the 4th reg_clk edge
+  // after the taking edge. The fall returns in time for the next request to
+  // be taken by the 8th rising edge after the lowering and answered by the
+  // 12th. A next request that follows a lowering before the front end could
+  // take the request again waits only for the reset, and is answered by the
+  // 11th edge after rst_n rises.
+  localparam int WITHDRAW_ACK_EDGES = 12;
+
+  int withdrawn_writes [PHASE_BINS];
+  int failed_in_phase  [PHASE_BINS];
+  int answered_again;
+  int wait_worst;
+
+  // Time into a reg_clk cycle after the answer at which rst_n falls, clear
+  // of the rising edge 10 ns in
+  function automatic real fall_offset(int step);
+    return 2.3 + 5.1 * step;
+  endfunction
+
+  // A read of ID or a write of THRESHOLD, answered and then held a number of
+  // reg_clk cycles, with rst_n falling a given time after the answer and
+  // low for a number of clk cycles. At once after the lowering follow a
+  // read or write of POWER_SHIFT, held 0 to 3 cycles past its answer so that
+  // a later fall and rise of reg_ack is seen, and reads of POWER_SHIFT, ID
+  // and THRESHOLD.
+  task automatic withdraw_transfer(input bit write_first, input int phase, input int hold, input real fall_ns,
+                                   input int cycles, input bit write_next, input int serial,
+                                   inout logic [31:0] threshold, inout logic [31:0] shift);
+    string       label;
+    logic [7:0]  addr;
+    logic [31:0] first_data;
+    logic [31:0] next_data;
+    logic [31:0] first_rdata;
+    logic [31:0] next_rdata;
+    logic [31:0] again_rdata;
+    logic [31:0] value;
+    logic [31:0] expected;
+    real         lowered;
+    real         next_answer;
+    real         lead_ns;
+    real         wait_from;
+    int          again;
+    int          wait_edges;
+    int          errors;
+
+    addr       = write_first ? THRESHOLD : ID;
+    first_data = 32'h0000_1000 | serial[11:0];
+    next_data  = 32'h0000_0040 | serial[5:0];
+    label      = $sformatf("%s of %02h held %0d cycles (rst_n low %0.1f ns after reg_ack for %0d cycles, then a %s of %02h, phase %0d)",
+                           write_first ? "write" : "read", addr, hold, fall_ns, cycles,
+                           write_next ? "write" : "read", POWER_SHIFT, phase);
+    errors = error_count;
+    handshake_case = label;
+    watchdog_arm(4000);
+
+    // The port is left idle, so the first reg_clk edge with the request takes
+    // it, and that edge falls in the chosen third of the clk period.
+    reg_lock();
+    repeat (6) @(negedge reg_clk);
+    while (clk_phase($realtime + 1.5 * REG_PERIOD_NS) != phase)
+      @(negedge reg_clk);
+    fork
+      begin
+        reg_transfer(write_first, addr, first_data, first_rdata, ACK_CYCLES, hold);
+        again       = answers;
+        again_rdata = answer_rdata;
+        lowered     = lowered_ns;
+        reg_transfer(write_next, POWER_SHIFT, next_data, next_rdata, RESET_ACK_CYCLES, serial % 4, 1'b1);
+        next_answer = answer_ns;
+      end
+      begin
+        do
+          @(negedge reg_clk);
+        while (reg_ack !== 1'b1);
+        #(fall_ns) rst_n = 1'b0;
+        repeat (cycles) @(posedge clk);
+        #(1.7) rst_n = 1'b1;
+      end
+    join
+
+    // Answer before the reset
+    expected = write_first ? threshold : reset_value(ID);
+    if (first_rdata !== expected)
+      fail($sformatf("%s returned %08h, expected %08h", label, first_rdata, expected));
+
+    // A request still high after the reset is taken and performed again, and
+    // answered again with the value after the reset if it is still high then.
+    expected = reset_value(addr);
+    if (again > 0 && again_rdata !== expected)
+      fail($sformatf("%s: answered again with %08h, expected %08h", label, again_rdata, expected));
+    if (again > 0)
+      answered_again++;
+
+    // The next access waits for the acknowledge of the access taken again,
+    // and is answered with its own data.
+    if (next_rdata !== reset_value(POWER_SHIFT))
+      fail($sformatf("%s: POWER_SHIFT %s returned %08h, expected %08h", label,
+                     write_next ? "write" : "read", next_rdata, reset_value(POWER_SHIFT)));
+    wait_from  = (lowered > reset_rise_ns) ? lowered : reset_rise_ns;
+    wait_edges = int'($ceil((next_answer - wait_from) / REG_PERIOD_NS));
+    if (wait_edges > wait_worst)
+      wait_worst = wait_edges;
+    if (wait_edges > WITHDRAW_ACK_EDGES)
+      fail($sformatf("%s: reg_ack for %02h %0d reg_clk edges after the lowering or rst_n rising, limit %0d",
+                     label, POWER_SHIFT, wait_edges, WITHDRAW_ACK_EDGES));
+
+    // Reads of both registers
+    reg_transfer(1'b0, POWER_SHIFT, 32'h0, shift, ACK_CYCLES);
+    expected = write_next ? next_data : reset_value(POWER_SHIFT);
+    if (shift !== expected)
+      fail($sformatf("%s: POWER_SHIFT read %08h, expected %08h", label, shift, expected));
+    reg_transfer(1'b0, ID, 32'h0, value, ACK_CYCLES);
+    if (value !== reset_value(ID))
+      fail($sformatf("%s: ID read %08h, expected %08h", label, value, reset_value(ID)));
+    reg_transfer(1'b0, THRESHOLD, 32'h0, threshold, ACK_CYCLES);
+    reg_unlock();
+
+    // The write is performed again exactly when it was taken again, which it
+    // is if still high RETAKE_MAX_CYCLES after rst_n rises, and never if
+    // lowered sooner than RETAKE_MIN_CYCLES.
+    lead_ns = lowered - reset_rise_ns;
+    if (!write_first || (again == 0 && lead_ns < RETAKE_MIN_CYCLES * REG_PERIOD_NS))
+      expected = reset_value(THRESHOLD);
+    else if (again > 0 || lead_ns > RETAKE_MAX_CYCLES * REG_PERIOD_NS)
+      expected = first_data;
+    else
+      expected = (threshold === first_data) ? first_data : reset_value(THRESHOLD);
+    if (threshold !== expected)
+      fail($sformatf("%s: THRESHOLD read %08h, expected %08h", label, threshold, expected));
+    if (write_first && again == 0 && threshold === first_data)
+      withdrawn_writes[phase]++;
+
+    if (error_count != errors) begin
+      failed_sequences++;
+      failed_in_phase[phase]++;
+    end
+  endtask
+
+  task automatic test_main_reset_withdraw();
+    logic [31:0] threshold;
+    logic [31:0] shift;
+    int          serial;
+
+    threshold        = reset_value(THRESHOLD);
+    shift            = reset_value(POWER_SHIFT);
+    serial           = 0;
+    answered_again   = 0;
+    wait_worst       = 0;
+    failed_sequences = 0;
+    foreach (withdrawn_writes[phase]) begin
+      withdrawn_writes[phase] = 0;
+      failed_in_phase[phase]  = 0;
+    end
+
+    // Each hold has falls in the first reg_clk cycle after the answer, at
+    // each reset length, and one fall in every later cycle before the
+    // lowering.
+    handshake_check = 1'b1;
+    for (int phase = 0; phase < PHASE_BINS; phase++)
+      for (int hold = 1; hold <= WITHDRAW_HOLDS; hold++) begin
+        for (int cycles = 1; cycles <= WITHDRAW_CYCLES; cycles++)
+          for (int step = 0; step < FALL_STEPS; step++) begin
+            withdraw_transfer((step + cycles + phase) % 2 == 1, phase, hold, fall_offset(step), cycles,
+                              (step / 2 + hold) % 2 == 1, serial, threshold, shift);
+            serial++;
+          end
+        for (int late = 1; late < hold; late++) begin
+          withdraw_transfer((late + phase) % 2 == 1, phase, hold,
+                            late * REG_PERIOD_NS + fall_offset((late + hold) % FALL_STEPS),
+                            1 + (late + hold) % WITHDRAW_CYCLES, (late / 2 + hold) % 2 == 1, serial,
+                            threshold, shift);
+          serial++;
+        end
+      end
+    handshake_check = 1'b0;
+
+    $display("main_reset_withdraw: %0d sequences, %0d failed (%0d, %0d and %0d by phase), %0d answered again, %0d writes withdrawn",
+             serial, failed_sequences, failed_in_phase[0], failed_in_phase[1], failed_in_phase[2], answered_again,
+             withdrawn_writes[0] + withdrawn_writes[1] + withdrawn_writes[2]);
+    $display("main_reset_withdraw: next reg_ack at most %0d reg_clk edges after the lowering or rst_n rising", wait_worst);
+
+    // The sweep must reach the case of a request taken again after the reset
+    // and lowered before its acknowledge, in each phase.
+    foreach (withdrawn_writes[phase])
+      if (withdrawn_writes[phase] == 0)
+        fail($sformatf("main_reset_withdraw: no write taken again and withdrawn in phase %0d", phase));
+  endtask
+
   task automatic test_case(string name);
     load_case(name);
     trace_active = 1'b1;
@@ -1300,11 +1767,46 @@ module acq_tb;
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
+      "main_reset_withdraw": test_main_reset_withdraw();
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
@@ -1320,6 +1822,20 @@ module acq_tb;
     reg_busy         = 1'b0;
     ack_allowed      = 1'b0;
     main_reset_age   = 0;
+    handshake_check  = 1'b0;
+    handshake_case   = "";
+    reset_fall_ns    = -1.0;
+    reset_rise_ns    = -1.0;
+    ack_seen_ns      = -1.0;
+    lowered_ns       = -1.0;
+    request_ns       = -1.0;
+    answer_ns        = -1.0;
+    answers          = 0;
+    sampled_ack      = 1'b0;
+    sampled_rdata    = 32'h0;
+    answer_rdata     = 32'h0;
+    clk_rise_ns      = 0.0;
+    accepted_ns      = -1.0;
     reset_done       = 1'b0;
     search_max       = 0;
     trace_active     = 1'b0;
@@ -1344,26 +1860,20 @@ module acq_tb;
 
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
 
