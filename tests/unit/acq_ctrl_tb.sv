// ==============================================================================
// acq_ctrl_tb.sv  unit testbench of the sequencer
// ==============================================================================

`timescale 1ns / 1ps

module acq_ctrl_tb #(
  parameter int LANES = 2
);

  // ----------------------------------------------------------------------------
  // Codes and stand-in timing
  // ----------------------------------------------------------------------------

  localparam logic [3:0] IDLE         = 4'd0;
  localparam logic [3:0] REPLICA      = 4'd1;
  localparam logic [3:0] ARMED        = 4'd2;
  localparam logic [3:0] CAPTURE      = 4'd3;
  localparam logic [3:0] FLUSH        = 4'd4;
  localparam logic [3:0] KEYSTONE     = 4'd5;
  localparam logic [3:0] INVERSE      = 4'd6;
  localparam logic [3:0] DOPPLER_WAIT = 4'd7;
  localparam logic [3:0] DOPPLER      = 4'd8;

  localparam logic [2:0] SOURCE_NONE    = 3'd0;
  localparam logic [2:0] SOURCE_SAMPLES = 3'd1;
  localparam logic [2:0] SOURCE_REPLICA = 3'd2;
  localparam logic [2:0] SOURCE_ROWS    = 3'd3;
  localparam logic [2:0] SOURCE_FLUSH   = 3'd4;

  localparam logic [1:0] CODE_CAPTURE = 2'd0;
  localparam logic [1:0] CODE_INVERSE = 2'd1;
  localparam logic [1:0] CODE_REPLICA = 2'd2;

  // Port pins to transform inputs, in cycles, and the entry of the pin
  // history that lines up with the transform inputs
  localparam int PORT_DELAY = 4;
  localparam int TRACE      = PORT_DELAY - 1;

  localparam int TRANSFORM_LATENCY = 300;
  localparam int ROW_DELAY         = 6;
  localparam int CODE_DELAY        = 9;
  localparam int READ_LATENCY      = 4;
  localparam int KEYSTONE_CYCLES   = 2078;
  localparam int DOPPLER_CYCLES    = 542;
  localparam int PAIR_SAMPLES      = 4096;

  // ----------------------------------------------------------------------------
  // Clock, reset and unit under test
  // ----------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #6.109 clk = ~clk;

  logic             smp_valid   = 1'b0;
  logic [3:0]       smp_i       = '0;
  logic [3:0]       smp_q       = '0;
  logic             rep_valid   = 1'b0;
  logic [1:0]       rep_data    = '0;
  logic             enable      = 1'b0;
  logic             replica_cmd = 1'b0;
  logic [3:0]       dwell_len   = 4'd2;
  logic             row_done    = 1'b0;
  logic             code_done   = 1'b0;
  logic             ks_done     = 1'b0;
  logic             inv_done    = 1'b0;
  logic [LANES-1:0] dop_done    = '0;
  logic             rpt_busy    = 1'b0;

  logic             smp_valid_q;
  logic [3:0]       smp_i_q;
  logic [3:0]       smp_q_q;
  logic             rep_valid_q;
  logic [1:0]       rep_data_q;
  logic             fft_clear;
  logic             fft_inverse;
  logic [2:0]       fft_src;
  logic [1:0]       code_mode;
  logic             inverse_rows;
  logic             ks_start;
  logic             inv_start;
  logic             dop_start;
  logic             dop_first;
  logic             dop_last;
  logic             rpt_start;
  logic             dwell_start;
  logic             rpt_latch;
  logic             en_fft;
  logic             en_corner;
  logic [LANES-1:0] en_lane;
  logic [3:0]       state;
  logic             code_loaded;
  logic [3:0]       dwell_index;
  logic [2:0]       dwell_number;
  logic             refused;
  logic             lost;
  logic             rep_dropped;
  logic             dwell_done;
  logic [15:0]      search_cycles;
  logic             search_valid;

  acq_ctrl #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .rep_valid     (rep_valid),
    .rep_data      (rep_data),
    .smp_valid_q   (smp_valid_q),
    .smp_i_q       (smp_i_q),
    .smp_q_q       (smp_q_q),
    .rep_valid_q   (rep_valid_q),
    .rep_data_q    (rep_data_q),
    .enable        (enable),
    .replica_cmd   (replica_cmd),
    .dwell_len     (dwell_len),
    .row_done      (row_done),
    .code_done     (code_done),
    .ks_done       (ks_done),
    .inv_done      (inv_done),
    .dop_done      (dop_done),
    .rpt_busy      (rpt_busy),
    .fft_clear     (fft_clear),
    .fft_inverse   (fft_inverse),
    .fft_src       (fft_src),
    .code_mode     (code_mode),
    .inverse_rows  (inverse_rows),
    .ks_start      (ks_start),
    .inv_start     (inv_start),
    .dop_start     (dop_start),
    .dop_first     (dop_first),
    .dop_last      (dop_last),
    .rpt_start     (rpt_start),
    .dwell_start   (dwell_start),
    .rpt_latch     (rpt_latch),
    .en_fft        (en_fft),
    .en_corner     (en_corner),
    .en_lane       (en_lane),
    .state         (state),
    .code_loaded   (code_loaded),
    .dwell_index   (dwell_index),
    .dwell_number  (dwell_number),
    .refused       (refused),
    .lost          (lost),
    .rep_dropped   (rep_dropped),
    .dwell_done    (dwell_done),
    .search_cycles (search_cycles),
    .search_valid  (search_valid)
  );

  // ----------------------------------------------------------------------------
  // Errors and cycle count
  // ----------------------------------------------------------------------------

  int errors;
  int cycle;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ----------------------------------------------------------------------------
  // Sample and replica sources
  // ----------------------------------------------------------------------------

  int          sample_period = 4;
  int          sample_wait;
  int          sample_count;
  int          replica_period = 3;
  int          replica_wait;
  int          replica_sent;
  logic        replica_on = 1'b0;

  // Release of a held report relative to the sample with count 0: 0 releases
  // in the cycle that the sample is on the pins, 1 one cycle earlier.
  logic        release_armed = 1'b0;
  int          release_lead;

  logic        report_hold;
  int          report_cycles;
  int          report_left;

  logic [11:0] sent_count   [0:TRACE];
  logic        sent_valid   [0:TRACE];
  logic [7:0]  sent_data    [0:TRACE];
  int          rep_sequence [0:TRACE];
  logic        rep_sent     [0:TRACE];
  logic [1:0]  rep_sent_data[0:TRACE];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid    <= 1'b0;
      sample_wait  <= 0;
      sample_count <= 0;
    end else begin
      if (sample_wait == 0) begin
        smp_valid    <= 1'b1;
        smp_i        <= 4'(sample_count * 7);
        smp_q        <= 4'(sample_count >> 4);
        sample_count <= (sample_count + 1) % PAIR_SAMPLES;
        sample_wait  <= sample_period - 1;
      end else begin
        smp_valid   <= 1'b0;
        sample_wait <= sample_wait - 1;
      end

      // A held report is released against the next sample with count 0
      if (release_armed && (sample_count == 0) && (sample_wait == release_lead)) begin
        release_armed <= 1'b0;
        report_hold   <= 1'b0;
        rpt_busy      <= 1'b0;
        report_left   <= 0;
      end
    end
  end

  always @(posedge clk) begin
    if (replica_on && (replica_wait == 0)) begin
      rep_valid    <= 1'b1;
      rep_data     <= 2'(replica_sent * 3);
      replica_sent <= replica_sent + 1;
      replica_wait <= replica_period - 1;
    end else begin
      rep_valid    <= 1'b0;
      replica_wait <= (replica_wait == 0) ? 0 : replica_wait - 1;
    end
  end

  // Pin history, so that each transform input can be traced to its pins
  always @(posedge clk) begin
    sent_valid[0]    <= smp_valid && rst_n;
    sent_count[0]    <= 12'((sample_count + PAIR_SAMPLES - 1) % PAIR_SAMPLES);
    sent_data[0]     <= {smp_q, smp_i};
    rep_sent[0]      <= rep_valid && rst_n;
    rep_sequence[0]  <= replica_sent - 1;
    rep_sent_data[0] <= rep_data;
    for (int stage = 1; stage <= TRACE; stage++) begin
      sent_valid[stage]    <= sent_valid[stage-1];
      sent_count[stage]    <= sent_count[stage-1];
      sent_data[stage]     <= sent_data[stage-1];
      rep_sent[stage]      <= rep_sent[stage-1];
      rep_sequence[stage]  <= rep_sequence[stage-1];
      rep_sent_data[stage] <= rep_sent_data[stage-1];
    end
  end

  // ----------------------------------------------------------------------------
  // Stand-ins of the transform, corner, keystone, lanes and result
  // ----------------------------------------------------------------------------

  logic       advance;
  int         advance_count;
  int         rows_out;
  logic [1:0] transform_mode;
  logic       code_sent;
  int         row_pipe  [$];
  int         code_pipe [$];
  int         inverse_left;
  int         inverse_wait;
  int         keystone_left;
  int         doppler_left [LANES];
  logic       inv_valid = 1'b0;

  assign advance = ((fft_src == SOURCE_SAMPLES) && smp_valid_q) ||
                   ((fft_src == SOURCE_REPLICA) && rep_valid_q) ||
                   ((fft_src == SOURCE_ROWS) && inv_valid) ||
                   (fft_src == SOURCE_FLUSH);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_count  <= 0;
      rows_out       <= 8;
      code_sent      <= 1'b1;
      row_done       <= 1'b0;
      code_done      <= 1'b0;
      ks_done        <= 1'b0;
      inv_done       <= 1'b0;
      inv_valid      <= 1'b0;
      dop_done       <= '0;
      rpt_busy       <= 1'b0;
      inverse_left   <= 0;
      inverse_wait   <= 0;
      keystone_left  <= 0;
      report_left    <= 0;
      report_hold    <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        doppler_left[lane] <= 0;
      end
      row_pipe.delete();
      code_pipe.delete();
    end else begin
      // Transform with its code unit and the row writer
      if (fft_clear) begin
        advance_count  <= 0;
        rows_out       <= 0;
        transform_mode <= code_mode;
        code_sent      <= 1'b0;
      end else if (advance) begin
        advance_count <= advance_count + 1;
        if ((transform_mode != CODE_REPLICA) && (rows_out < 8) &&
            (advance_count + 1 == 256 * (rows_out + 1) + TRANSFORM_LATENCY)) begin
          rows_out <= rows_out + 1;
          row_pipe.push_back(cycle + ROW_DELAY);
        end
        if ((transform_mode == CODE_REPLICA) && !code_sent &&
            (advance_count + 1 == 256 + TRANSFORM_LATENCY)) begin
          code_sent <= 1'b1;
          code_pipe.push_back(cycle + CODE_DELAY);
        end
      end

      row_done <= 1'b0;
      if ((row_pipe.size() > 0) && (row_pipe[0] == cycle)) begin
        row_done <= 1'b1;
        void'(row_pipe.pop_front());
      end
      code_done <= 1'b0;
      if ((code_pipe.size() > 0) && (code_pipe[0] == cycle)) begin
        code_done <= 1'b1;
        void'(code_pipe.pop_front());
      end

      // Inverse reader
      inv_done <= 1'b0;
      if (inv_start) begin
        inverse_wait <= READ_LATENCY;
        inverse_left <= 2048;
      end else if (inverse_wait > 1) begin
        inverse_wait <= inverse_wait - 1;
      end else if (inverse_wait == 1) begin
        inverse_wait <= 0;
        inv_valid    <= 1'b1;
      end else if (inv_valid) begin
        inverse_left <= inverse_left - 1;
        if (inverse_left == 1) begin
          inv_valid <= 1'b0;
          inv_done  <= 1'b1;
        end
      end

      // Keystone
      ks_done <= 1'b0;
      if (ks_start) begin
        keystone_left <= KEYSTONE_CYCLES;
      end else if (keystone_left == 1) begin
        keystone_left <= 0;
        ks_done       <= 1'b1;
      end else if (keystone_left > 1) begin
        keystone_left <= keystone_left - 1;
      end

      // Lanes, lane 1 a few cycles behind lane 0
      for (int lane = 0; lane < LANES; lane++) begin
        dop_done[lane] <= 1'b0;
        if (dop_start) begin
          doppler_left[lane] <= DOPPLER_CYCLES + 3 * lane;
        end else if (doppler_left[lane] == 1) begin
          doppler_left[lane] <= 0;
          dop_done[lane]     <= 1'b1;
        end else if (doppler_left[lane] > 1) begin
          doppler_left[lane] <= doppler_left[lane] - 1;
        end
      end

      // Result path: busy from the cycle after the start
      if (rpt_start) begin
        rpt_busy    <= 1'b1;
        report_left <= report_cycles;
      end else if (rpt_busy && !report_hold && !release_armed) begin
        if (report_left <= 1) begin
          rpt_busy <= 1'b0;
        end
        report_left <= report_left - 1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Transform feed checks
  // ----------------------------------------------------------------------------

  int   captured_next;
  logic capturing;
  int   replica_taken;
  int   replica_first;
  int   replica_last_sequence;
  logic replicating;
  logic previous_last_sample;
  logic previous_last_replica;

  always @(posedge clk) begin
    if (rst_n) begin
      if (smp_valid_q) begin
        if (!sent_valid[TRACE] || (sent_data[TRACE] !== {smp_q_q, smp_i_q})) begin
          fail("sample at the transform does not match its pins");
        end
      end
      if (rep_valid_q) begin
        if (!rep_sent[TRACE] || (rep_sent_data[TRACE] !== rep_data_q)) begin
          fail("replica sample at the transform does not match its pins");
        end
        if (!replicating || (fft_src != SOURCE_REPLICA)) begin
          fail("replica sample passed outside a replica load");
        end
      end

      if (fft_clear) begin
        if (fft_src != SOURCE_NONE) begin
          fail($sformatf("source %0d in the clear cycle", fft_src));
        end
        capturing   <= (code_mode == CODE_CAPTURE);
        replicating <= (code_mode == CODE_REPLICA);
        captured_next <= 0;
        replica_taken <= 0;
        case (state)
          CAPTURE: begin
            if (fft_inverse || (code_mode != CODE_CAPTURE) || inverse_rows) begin
              fail("capture modes");
            end
          end
          REPLICA: begin
            if (fft_inverse || (code_mode != CODE_REPLICA)) begin
              fail("replica modes");
            end
          end
          INVERSE: begin
            if (!fft_inverse || (code_mode != CODE_INVERSE) || !inverse_rows) begin
              fail("inverse modes");
            end
          end
          default: begin
            fail($sformatf("clear in state %0d", state));
          end
        endcase
      end

      if ((fft_src == SOURCE_SAMPLES) && smp_valid_q) begin
        if (!capturing || (32'(sent_count[TRACE]) != captured_next)) begin
          fail($sformatf("captured sample has count %0d, expected %0d", sent_count[TRACE], captured_next));
        end
        captured_next <= captured_next + 1;
      end
      previous_last_sample <= (fft_src == SOURCE_SAMPLES) && smp_valid_q && (sent_count[TRACE] == 12'd2047);
      if (previous_last_sample) begin
        capturing <= 1'b0;
        if (fft_src != SOURCE_FLUSH) begin
          fail("no flush after the last captured sample");
        end
      end
      if ((fft_src == SOURCE_SAMPLES) && (state != CAPTURE)) begin
        fail("sample source outside capture");
      end

      if ((fft_src == SOURCE_REPLICA) && rep_valid_q) begin
        if ((replica_taken != 0) && (rep_sequence[TRACE] != replica_last_sequence + 1)) begin
          fail("replica samples taken out of order");
        end
        if (replica_taken == 0) begin
          replica_first <= rep_sequence[TRACE];
        end
        replica_last_sequence <= rep_sequence[TRACE];
        replica_taken <= replica_taken + 1;
      end
      previous_last_replica <= (fft_src == SOURCE_REPLICA) && rep_valid_q && (replica_taken == 255);
      if (previous_last_replica && (fft_src != SOURCE_FLUSH)) begin
        fail("no flush after the last replica sample");
      end
      if (inv_done) begin
        if (fft_src != SOURCE_ROWS) begin
          fail("inverse rows ended with another source");
        end
      end
      if (inv_valid && (fft_src != SOURCE_ROWS)) begin
        fail("inverse word with another source");
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Group clock checks
  // ----------------------------------------------------------------------------

  logic             en_fft_before;
  logic             en_corner_before;
  logic [LANES-1:0] en_lane_before;
  int               fft_tail;
  int               corner_tail;
  int               lane_tail [LANES];
  int               fft_quiet;
  int               corner_quiet;
  int               lane_quiet;
  logic             fft_phase;
  logic             corner_phase;
  logic             lane_phase;

  assign fft_phase    = (state == REPLICA) || (state == CAPTURE) || (state == FLUSH) || (state == INVERSE);
  assign corner_phase = (state == CAPTURE) || (state == FLUSH) || (state == KEYSTONE) || (state == INVERSE) ||
                        (state == DOPPLER);
  assign lane_phase   = (state == DOPPLER) || rpt_busy || rpt_latch || rpt_start;

  always @(posedge clk) begin
    en_fft_before    <= en_fft;
    en_corner_before <= en_corner;
    en_lane_before   <= en_lane;
    if (!rst_n) begin
      fft_quiet    <= 0;
      corner_quiet <= 0;
      lane_quiet   <= 0;
      fft_tail    <= 0;
      corner_tail <= 0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_tail[lane] <= 0;
      end
    end else begin
      // A pulse into a group needs its clock in this cycle and the one before
      if (fft_clear && !(en_fft && en_fft_before)) begin
        fail("transform clock missing around its clear");
      end
      if ((ks_start || inv_start) && !(en_corner && en_corner_before)) begin
        fail("corner clock missing around its start");
      end
      if (dop_start && !(en_corner && en_corner_before && (&en_lane) && (&en_lane_before))) begin
        fail("corner or lane clock missing around the Doppler start");
      end

      // Work inside a group needs its clock
      if (advance && !en_fft) begin
        fail("transform advance with its clock stopped");
      end
      if (advance && (transform_mode != CODE_REPLICA) && !en_corner) begin
        fail("row writes with the corner clock stopped");
      end
      if (inv_valid && !(en_fft && en_corner)) begin
        fail("inverse word with a clock stopped");
      end
      if (rpt_busy && !(&en_lane)) begin
        fail("report with a lane clock stopped");
      end

      // A pulse back from a group needs two more cycles of its clock
      if (code_done) begin
        fft_tail <= 2;
      end else if (fft_tail > 0) begin
        fft_tail <= fft_tail - 1;
      end
      if ((code_done || (fft_tail > 0)) && !en_fft) begin
        fail("transform clock stopped within two cycles of code_done");
      end
      if (row_done || ks_done || inv_done) begin
        corner_tail <= 2;
      end else if (corner_tail > 0) begin
        corner_tail <= corner_tail - 1;
      end
      if ((row_done || ks_done || inv_done || (corner_tail > 0)) && !en_corner) begin
        fail("corner clock stopped within two cycles of its pulse");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (dop_done[lane]) begin
          lane_tail[lane] <= 2;
        end else if (lane_tail[lane] > 0) begin
          lane_tail[lane] <= lane_tail[lane] - 1;
        end
        if ((dop_done[lane] || (lane_tail[lane] > 0)) && !en_lane[lane]) begin
          fail("lane clock stopped within two cycles of its done");
        end
      end

      // Groups stop once their phases are over
      fft_quiet    <= fft_phase ? 0 : fft_quiet + 1;
      corner_quiet <= corner_phase ? 0 : corner_quiet + 1;
      lane_quiet   <= lane_phase ? 0 : lane_quiet + 1;
      if (!fft_phase && (fft_quiet > 2) && en_fft) begin
        fail("transform clock running outside its phases");
      end
      if (!corner_phase && (corner_quiet > 2) && en_corner) begin
        fail("corner clock running outside its phases");
      end
      if (!lane_phase && (lane_quiet > 2) && (|en_lane)) begin
        fail("lane clock running outside Doppler and report");
      end

      if ($isunknown({state, fft_src, fft_clear, en_fft, en_corner, en_lane, ks_start, inv_start, dop_start,
                      rpt_start, rpt_latch, dwell_start, refused, lost, rep_dropped, dwell_done,
                      search_valid, smp_valid_q, rep_valid_q, code_loaded, dwell_index, dwell_number})) begin
        fail("control output unknown");
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Event counts and search length
  // ----------------------------------------------------------------------------

  int captures;
  int dwell_starts;
  int doppler_starts;
  int latches;
  int reports;
  int dwells_done;
  int lost_count;
  int refused_count;
  int dropped_count;
  int searches;
  int waits_seen;
  int capture_end_cycle;
  int doppler_end_cycle;
  int lanes_seen;
  logic [3:0] previous_state;
  logic       latch_before;

  always @(posedge clk) begin
    previous_state <= state;
    if (rst_n) begin
      if (fft_clear && (state == CAPTURE)) begin
        captures <= captures + 1;
      end
      if (dwell_start) begin
        dwell_starts <= dwell_starts + 1;
        if (state != CAPTURE) begin
          fail("dwell_start outside the capture entry");
        end
      end
      if (dop_start) begin
        doppler_starts <= doppler_starts + 1;
        lanes_seen     <= 0;
      end
      if (rpt_latch) begin
        latches <= latches + 1;
      end
      latch_before <= rpt_latch;
      if (rpt_start) begin
        reports <= reports + 1;
        if (!latch_before) begin
          fail("rpt_start without rpt_latch in the cycle before");
        end
      end
      if (dwell_done) begin
        dwells_done <= dwells_done + 1;
        if (!rpt_latch) begin
          fail("dwell_done without rpt_latch");
        end
      end
      if (lost) begin
        lost_count <= lost_count + 1;
      end
      if (refused) begin
        refused_count <= refused_count + 1;
      end
      if (rep_dropped) begin
        dropped_count <= dropped_count + 1;
      end
      if ((state == DOPPLER_WAIT) && (previous_state != DOPPLER_WAIT)) begin
        waits_seen <= waits_seen + 1;
      end

      if (previous_last_sample) begin
        capture_end_cycle <= cycle - 1;
      end
      if ((state == DOPPLER) && (|dop_done)) begin
        lanes_seen <= lanes_seen + $countones(dop_done);
        if (lanes_seen + $countones(dop_done) == LANES) begin
          doppler_end_cycle <= cycle;
        end
      end
      if (search_valid) begin
        searches <= searches + 1;
        if (32'(search_cycles) != doppler_end_cycle - capture_end_cycle) begin
          fail($sformatf("search_cycles %0d, expected %0d", search_cycles, doppler_end_cycle - capture_end_cycle));
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Scenario helpers
  // ----------------------------------------------------------------------------

  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic wait_state(input logic [3:0] wanted, input int limit = 40000);
    int waited;
    waited = 0;
    while ((state != wanted) && (waited < limit)) begin
      step();
      waited++;
    end
    if (state != wanted) begin
      fail($sformatf("state %0d not reached, still %0d", wanted, state));
    end
  endtask

  task automatic expect_doppler(input logic first, input logic last);
    int waited;
    waited = 0;
    while (!dop_start && (waited < 40000)) begin
      step();
      waited++;
    end
    if (!dop_start) begin
      fail("no Doppler start");
    end else if ((dop_first !== first) || (dop_last !== last)) begin
      fail($sformatf("Doppler first %b last %b, expected %b %b", dop_first, dop_last, first, last));
    end
    step();
  endtask

  task automatic wait_capture();
    wait_state(CAPTURE);
    step(3);
  endtask

  task automatic wait_doppler_end();
    int waited;
    waited = 0;
    while ((state == DOPPLER) && (waited < 2000)) begin
      step();
      waited++;
    end
    step(3);
  endtask

  task automatic command_replica(input logic with_enable);
    @(posedge clk);
    replica_cmd <= 1'b1;
    if (with_enable) begin
      enable <= 1'b1;
    end
    @(posedge clk);
    replica_cmd <= 1'b0;
    #0.1;
  endtask

  task automatic expect_count(input string name, input int seen, input int wanted);
    if (seen != wanted) begin
      fail($sformatf("%s: %0d, expected %0d", name, seen, wanted));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Scenario
  // ----------------------------------------------------------------------------

  int first_sent;
  int normal_search;
  int mark;
  int mark_lost;
  int mark_captures;

  initial begin
    errors        = 0;
    cycle         = 0;
    report_cycles = 3000;
    release_lead  = 0;
    replica_sent  = 0;
    replica_wait  = 0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Idle after reset
    step(40);
    if ((state != IDLE) || en_fft || en_corner || (|en_lane) || code_loaded) begin
      fail("not idle after reset");
    end

    // Replica load: a stream already running, the next 256 samples taken
    replica_on = 1'b1;
    step(50);
    first_sent = replica_sent;
    command_replica(1'b0);
    wait_state(REPLICA, 5);
    wait_state(IDLE);
    expect_count("replica samples taken", replica_taken, 256);
    if (replica_first != first_sent) begin
      fail($sformatf("first replica sample %0d, command at %0d", replica_first, first_sent));
    end
    if (!code_loaded) begin
      fail("CODE_LOADED not set");
    end
    replica_on = 1'b0;
    step(10);
    expect_count("dropped replica samples", dropped_count, replica_sent - 256);

    // A command with ENABLE in one write loads first, then arms
    replica_on = 1'b1;
    command_replica(1'b1);
    wait_state(REPLICA, 5);
    wait_state(ARMED);
    replica_on = 1'b0;
    step(10);
    expect_count("dropped replica samples, second load", dropped_count, replica_sent - 512);
    expect_count("refusals", refused_count, 0);

    // Dwell 0: two intervals, the second reported
    wait_capture();
    step(100);
    expect_count("dwell starts", dwell_starts, 1);
    mark = refused_count;
    command_replica(1'b0);
    step(3);
    expect_count("refusal in capture", refused_count, mark + 1);
    if (state != CAPTURE) begin
      fail("refused command changed the state");
    end
    expect_doppler(1'b1, 1'b0);
    wait_state(ARMED);
    normal_search = search_cycles;
    expect_count("reports after the first interval", latches, 0);
    wait_capture();
    expect_count("dwell starts, second interval", dwell_starts, 1);
    report_hold = 1'b1;
    expect_doppler(1'b0, 1'b1);
    wait_doppler_end();
    expect_count("reports of dwell 0", reports, 1);
    expect_count("dwells done", dwells_done, 1);
    if (dwell_number != 3'd0) begin
      fail("dwell number of the first report");
    end

    // Dwell 1: the first Doppler phase waits for the held report
    wait_capture();
    expect_count("dwell starts, dwell 1", dwell_starts, 2);
    wait_state(DOPPLER_WAIT);
    step(500);
    if (state != DOPPLER_WAIT) begin
      fail("Doppler wait left while the report is busy");
    end
    report_hold = 1'b0;
    report_left = 1;
    expect_doppler(1'b1, 1'b0);
    expect_count("lost after a wait", lost_count, 0);
    wait_state(ARMED);
    if (32'(search_cycles) < normal_search + 500) begin
      fail($sformatf("search with a wait took %0d cycles, without %0d", search_cycles, normal_search));
    end
    wait_capture();
    report_hold = 1'b1;
    expect_doppler(1'b0, 1'b1);
    wait_doppler_end();
    if (dwell_number != 3'd1) begin
      fail("dwell number of the second report");
    end

    // Dwell 2: the held interval is discarded at the next count 0
    wait_capture();
    mark_captures = captures;
    wait_state(DOPPLER_WAIT);
    wait_capture();
    step(4);
    expect_count("lost at the discard", lost_count, 1);
    expect_count("capture after the discard", captures, mark_captures + 1);
    expect_count("dwell starts with the discard", dwell_starts, 4);
    if (dwell_index != 4'd0) begin
      fail("dwell index moved by a lost interval");
    end

    // The report ends in the cycle of the sample with count 0: still discarded
    wait_state(DOPPLER_WAIT);
    release_lead  = 0;
    release_armed = 1'b1;
    mark_captures = captures;
    wait_capture();
    step(4);
    expect_count("lost with the release in the cycle of count 0", lost_count, 2);
    expect_count("capture with the release in the cycle of count 0", captures, mark_captures + 1);
    expect_count("Doppler starts before the late release", doppler_starts, 4);
    expect_count("dwell starts with the late release", dwell_starts, 5);
    expect_doppler(1'b1, 1'b0);
    wait_capture();
    report_hold = 1'b1;
    expect_doppler(1'b0, 1'b1);
    wait_doppler_end();
    if (dwell_number != 3'd2) begin
      fail("dwell number of the third report");
    end

    // Dwell 3: the report ends one cycle before the sample with count 0, so
    // the Doppler phase starts and the interval at that count 0 is lost
    wait_state(DOPPLER_WAIT);
    release_lead  = 1;
    release_armed = 1'b1;
    mark_captures = captures;
    mark_lost     = lost_count;
    expect_doppler(1'b1, 1'b0);
    step(200);
    expect_count("lost with the release one cycle earlier", lost_count, mark_lost + 1);
    expect_count("no capture during the Doppler phase", captures, mark_captures);
    wait_state(ARMED);
    if (dwell_index != 4'd1) begin
      fail("dwell index after the searched interval");
    end
    wait_capture();
    expect_doppler(1'b0, 1'b1);
    wait_doppler_end();
    if (dwell_number != 3'd3) begin
      fail("dwell number of the fourth report");
    end

    // ENABLE cleared during a first interval: its search ends, no report
    wait_capture();
    step(1000);
    enable = 1'b0;
    mark = latches;
    expect_doppler(1'b1, 1'b0);
    wait_state(IDLE);
    expect_count("reports after ENABLE cleared", latches, mark);
    if (dwell_index != 4'd0) begin
      fail("dwell index not cleared by ENABLE");
    end
    mark_captures = captures;
    step(20000);
    expect_count("captures while disabled", captures, mark_captures);

    // A later ENABLE starts a new dwell; clearing ENABLE in its last interval
    // still gives the report
    mark = dwell_starts;
    enable = 1'b1;
    wait_capture();
    expect_count("new dwell start", dwell_starts - mark, 1);
    expect_doppler(1'b1, 1'b0);
    wait_capture();
    step(500);
    enable = 1'b0;
    report_cycles = 6000;
    mark = latches;
    expect_doppler(1'b0, 1'b1);
    wait_doppler_end();
    expect_count("report of the last interval after ENABLE cleared", latches, mark + 1);
    wait_state(IDLE);
    if (!rpt_busy) begin
      fail("report should still be busy");
    end
    mark = refused_count;
    command_replica(1'b0);
    step(3);
    expect_count("refusal in idle with a report in progress", refused_count, mark + 1);
    if (state != IDLE) begin
      fail("refused command left idle");
    end
    report_cycles = 3000;

    // ENABLE cleared and set again within one search: the next capture
    // still starts a new dwell
    step(8000);
    enable = 1'b1;
    wait_state(KEYSTONE);
    enable = 1'b0;
    step(50);
    enable = 1'b1;
    mark = dwell_starts;
    expect_doppler(1'b1, 1'b0);
    wait_capture();
    expect_count("dwell start after a cleared and restored ENABLE", dwell_starts - mark, 1);
    expect_doppler(1'b1, 1'b0);

    // Samples every cycle: the search overruns the next count 0
    wait_state(ARMED);
    enable = 1'b0;
    wait_state(IDLE);
    sample_period = 1;
    dwell_len     = 4'd0;
    enable        = 1'b1;
    wait_capture();
    mark_lost     = lost_count;
    mark_captures = captures;
    expect_doppler(1'b1, 1'b1);
    expect_count("lost by an overrun", lost_count, mark_lost + 1);
    expect_count("capture during the overrun", captures, mark_captures);
    wait_capture();
    expect_doppler(1'b1, 1'b1);

    // Main reset in the middle of a search
    wait_state(KEYSTONE);
    rst_n = 1'b0;
    enable = 1'b0;
    #1;
    if (!en_fft || !en_corner || !(&en_lane) || (state != IDLE)) begin
      fail("reset did not run the groups and return to idle at once");
    end
    step(5);
    rst_n = 1'b1;
    enable = 1'b1;
    sample_period = 4;
    wait_state(CAPTURE, 70000);
    expect_doppler(1'b1, 1'b1);
    wait_state(ARMED);

    $display("acq_ctrl_tb: %0d captures, %0d searches, %0d reports, %0d lost, %0d refused, %0d cycles",
             captures, searches, reports, lost_count, refused_count, cycle);
    if (errors == 0) begin
      $display("acq_ctrl_tb LANES=%0d: PASS", LANES);
    end else begin
      $error("acq_ctrl_tb LANES=%0d: %0d errors", LANES, errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("acq_ctrl_tb: watchdog");
    $finish;
  end

endmodule
