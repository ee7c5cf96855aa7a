// ==============================================================================
// acq_ctrl.sv  sample counter, sequencer and group clock enables
// ==============================================================================

module acq_ctrl #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             smp_valid,
  input  logic [3:0]       smp_i,
  input  logic [3:0]       smp_q,
  input  logic             rep_valid,
  input  logic [1:0]       rep_data,
  output logic             smp_valid_q,
  output logic [3:0]       smp_i_q,
  output logic [3:0]       smp_q_q,
  output logic             rep_valid_q,
  output logic [1:0]       rep_data_q,

  input  logic             enable,
  input  logic             replica_cmd,
  input  logic [3:0]       dwell_len,

  input  logic             row_done,
  input  logic             code_done,
  input  logic             ks_done,
  input  logic             inv_done,
  input  logic [LANES-1:0] dop_done,
  input  logic             rpt_busy,

  output logic             fft_clear,
  output logic             fft_inverse,
  output logic [2:0]       fft_src,
  output logic [1:0]       code_mode,
  output logic             inverse_rows,
  output logic             ks_start,
  output logic             inv_start,
  output logic             dop_start,
  output logic             dop_first,
  output logic             dop_last,
  output logic             rpt_start,
  output logic             dwell_start,
  output logic             rpt_latch,

  output logic             en_fft,
  output logic             en_corner,
  output logic [LANES-1:0] en_lane,

  output logic [3:0]       state,
  output logic             code_loaded,
  output logic [3:0]       dwell_index,
  output logic [2:0]       dwell_number,
  output logic             refused,
  output logic             lost,
  output logic             rep_dropped,
  output logic             dwell_done,
  output logic [15:0]      search_cycles,
  output logic             search_valid
);

  // ----------------------------------------------------------------------------
  // Codes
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

  localparam logic [11:0] LAST_CAPTURED = 12'd2047;
  localparam logic [8:0]  LAST_REPLICA  = 9'd255;

  // ----------------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------------

  logic       smp_valid_in;
  logic [3:0] smp_i_in;
  logic [3:0] smp_q_in;
  logic       rep_valid_in;
  logic [1:0] rep_data_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_in <= 1'b0;
      rep_valid_in <= 1'b0;
    end else begin
      smp_valid_in <= smp_valid;
      rep_valid_in <= rep_valid;
    end
  end

  always_ff @(posedge clk) begin
    smp_i_in    <= smp_i;
    smp_q_in    <= smp_q;
    rep_data_in <= rep_data;
  end

  // ----------------------------------------------------------------------------
  // Sample counter
  // ----------------------------------------------------------------------------

  logic [11:0] sample_count;
  logic        interval_start;
  logic        interval_last;
  logic        capture_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (smp_valid_in) begin
      sample_count <= sample_count + 12'd1;
    end
  end

  assign interval_start = smp_valid_in && (sample_count == 12'd0);
  assign interval_last  = smp_valid_in && (sample_count == LAST_CAPTURED);
  assign capture_due    = interval_start && enable;

  // ----------------------------------------------------------------------------
  // Replica intake
  // ----------------------------------------------------------------------------

  logic [8:0] replica_count;
  logic       replica_take;
  logic       replica_last;

  assign replica_take = rep_valid_in && (state == REPLICA) && !replica_count[8];
  assign replica_last = replica_take && (replica_count == LAST_REPLICA);

  // ----------------------------------------------------------------------------
  // Transform feed
  // ----------------------------------------------------------------------------

  // Samples reach the transform three cycles after their port register. The
  // sequencer decides a capture on the port register, so the delay leaves
  // one cycle for the group clock and one for the clear before sample 0.
  logic       smp_valid_d1;
  logic       smp_valid_d2;
  logic       smp_last_d1;
  logic       smp_last_d2;
  logic       smp_last_q;
  logic [3:0] smp_i_d1;
  logic [3:0] smp_i_d2;
  logic [3:0] smp_q_d1;
  logic [3:0] smp_q_d2;
  logic       rep_valid_d1;
  logic       rep_valid_d2;
  logic       rep_last_d1;
  logic       rep_last_d2;
  logic       rep_last_q;
  logic [1:0] rep_data_d1;
  logic [1:0] rep_data_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_d1 <= 1'b0;
      smp_valid_d2 <= 1'b0;
      smp_valid_q  <= 1'b0;
      smp_last_d1  <= 1'b0;
      smp_last_d2  <= 1'b0;
      smp_last_q   <= 1'b0;
      rep_valid_d1 <= 1'b0;
      rep_valid_d2 <= 1'b0;
      rep_valid_q  <= 1'b0;
      rep_last_d1  <= 1'b0;
      rep_last_d2  <= 1'b0;
      rep_last_q   <= 1'b0;
    end else begin
      smp_valid_d1 <= smp_valid_in;
      smp_valid_d2 <= smp_valid_d1;
      smp_valid_q  <= smp_valid_d2;
      smp_last_d1  <= interval_last;
      smp_last_d2  <= smp_last_d1;
      smp_last_q   <= smp_last_d2;
      rep_valid_d1 <= replica_take;
      rep_valid_d2 <= rep_valid_d1;
      rep_valid_q  <= rep_valid_d2;
      rep_last_d1  <= replica_last;
      rep_last_d2  <= rep_last_d1;
      rep_last_q   <= rep_last_d2;
    end
  end

  always_ff @(posedge clk) begin
    smp_i_d1    <= smp_i_in;
    smp_i_d2    <= smp_i_d1;
    smp_i_q     <= smp_i_d2;
    smp_q_d1    <= smp_q_in;
    smp_q_d2    <= smp_q_d1;
    smp_q_q     <= smp_q_d2;
    rep_data_d1 <= rep_data_in;
    rep_data_d2 <= rep_data_d1;
    rep_data_q  <= rep_data_d2;
  end

  // ----------------------------------------------------------------------------
  // Phase conditions
  // ----------------------------------------------------------------------------

  logic [3:0]       next_state;
  logic             entry;
  logic [2:0]       row_count;
  logic [LANES-1:0] lanes_done;
  logic             rows_complete;
  logic             doppler_end;
  logic             dwell_final;
  logic             replica_accept;
  logic             report_on;
  logic             report_end;
  logic             report_next;
  logic             searching;

  assign rows_complete  = row_done && (row_count == 3'd7);
  assign doppler_end    = (state == DOPPLER) && (&(lanes_done | dop_done));
  assign dwell_final    = ({1'b0, dwell_index} + 5'd1) >= {1'b0, dwell_len};
  assign replica_accept = replica_cmd && (state == IDLE) && !report_on;
  assign report_end     = report_on && !rpt_latch && !rpt_start && !rpt_busy;
  assign report_next    = (doppler_end && dwell_final) || (report_on && !report_end);

  assign searching = (state == FLUSH) || (state == KEYSTONE) || (state == INVERSE) ||
                     (state == DOPPLER_WAIT) || (state == DOPPLER);

  // ----------------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------------

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (replica_accept) begin
          next_state = REPLICA;
        end else if (enable) begin
          next_state = ARMED;
        end
      end
      REPLICA: begin
        if (code_done) begin
          next_state = enable ? ARMED : IDLE;
        end
      end
      ARMED: begin
        if (!enable) begin
          next_state = IDLE;
        end else if (interval_start) begin
          next_state = CAPTURE;
        end
      end
      CAPTURE: begin
        if (smp_valid_q && smp_last_q) begin
          next_state = FLUSH;
        end
      end
      FLUSH: begin
        if (rows_complete) begin
          next_state = KEYSTONE;
        end
      end
      KEYSTONE: begin
        if (ks_done) begin
          next_state = INVERSE;
        end
      end
      INVERSE: begin
        if (rows_complete) begin
          next_state = report_on ? DOPPLER_WAIT : DOPPLER;
        end
      end
      DOPPLER_WAIT: begin
        // The next capture overwrites the rows, so it discards the held
        // interval even in the cycle that the report ends.
        if (capture_due) begin
          next_state = CAPTURE;
        end else if (!report_on) begin
          next_state = DOPPLER;
        end
      end
      DOPPLER: begin
        if (doppler_end) begin
          next_state = enable ? ARMED : IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      entry <= 1'b0;
    end else begin
      state <= next_state;
      entry <= next_state != state;
    end
  end

  // ----------------------------------------------------------------------------
  // Phase counters
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_count     <= '0;
      lanes_done    <= '0;
      replica_count <= '0;
    end else begin
      if ((next_state != state) && ((next_state == CAPTURE) || (next_state == INVERSE))) begin
        row_count <= '0;
      end else if (row_done) begin
        row_count <= row_count + 3'd1;
      end

      if (state != DOPPLER) begin
        lanes_done <= '0;
      end else begin
        lanes_done <= lanes_done | dop_done;
      end

      if (replica_accept) begin
        replica_count <= '0;
      end else if (replica_take) begin
        replica_count <= replica_count + 9'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Phase pulses and held modes
  // ----------------------------------------------------------------------------

  // A phase is entered in one cycle, its group clocks run from the next, and
  // its start pulse follows one cycle later.
  logic [2:0] source_next;

  always_comb begin
    source_next = SOURCE_NONE;
    case (next_state)
      CAPTURE: begin
        if ((state == CAPTURE) && !entry) begin
          source_next = SOURCE_SAMPLES;
        end
      end
      FLUSH: begin
        source_next = SOURCE_FLUSH;
      end
      REPLICA: begin
        if ((state == REPLICA) && !entry) begin
          if ((fft_src == SOURCE_FLUSH) || (rep_valid_q && rep_last_q)) begin
            source_next = SOURCE_FLUSH;
          end else begin
            source_next = SOURCE_REPLICA;
          end
        end
      end
      INVERSE: begin
        if ((state == INVERSE) && !entry) begin
          if ((fft_src == SOURCE_FLUSH) || inv_done) begin
            source_next = SOURCE_FLUSH;
          end else begin
            source_next = SOURCE_ROWS;
          end
        end
      end
      default: begin
        source_next = SOURCE_NONE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_src      <= SOURCE_NONE;
      fft_clear    <= 1'b0;
      ks_start     <= 1'b0;
      inv_start    <= 1'b0;
      dop_start    <= 1'b0;
      fft_inverse  <= 1'b0;
      code_mode    <= CODE_CAPTURE;
      inverse_rows <= 1'b0;
      dop_first    <= 1'b0;
      dop_last     <= 1'b0;
    end else begin
      fft_src   <= source_next;
      fft_clear <= entry && ((state == CAPTURE) || (state == REPLICA) || (state == INVERSE));
      ks_start  <= entry && (state == KEYSTONE);
      inv_start <= entry && (state == INVERSE);
      dop_start <= entry && (state == DOPPLER);
      dop_first <= dwell_index == 4'd0;
      dop_last  <= dwell_final;

      if (next_state != state) begin
        case (next_state)
          CAPTURE: begin
            fft_inverse  <= 1'b0;
            code_mode    <= CODE_CAPTURE;
            inverse_rows <= 1'b0;
          end
          REPLICA: begin
            fft_inverse <= 1'b0;
            code_mode   <= CODE_REPLICA;
          end
          INVERSE: begin
            fft_inverse  <= 1'b1;
            code_mode    <= CODE_INVERSE;
            inverse_rows <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Dwells and report
  // ----------------------------------------------------------------------------

  // A clear of ENABLE, even one that is undone before the search ends, makes
  // the next capture the first interval of a new dwell.
  logic enable_cleared;
  logic capture_entry;
  logic dwell_restart;

  assign capture_entry = (next_state == CAPTURE) && (state != CAPTURE);
  assign dwell_restart = enable_cleared && (capture_entry || doppler_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_index    <= '0;
      enable_cleared <= 1'b0;
      dwell_number   <= '0;
      dwell_start    <= 1'b0;
      dwell_done     <= 1'b0;
      rpt_latch      <= 1'b0;
      rpt_start      <= 1'b0;
      report_on      <= 1'b0;
    end else begin
      if ((next_state == IDLE) || dwell_restart) begin
        dwell_index <= '0;
      end else if (doppler_end) begin
        dwell_index <= dwell_final ? 4'd0 : dwell_index + 4'd1;
      end

      if ((next_state == IDLE) || dwell_restart || doppler_end) begin
        enable_cleared <= 1'b0;
      end else if (!enable && (state != IDLE) && (state != REPLICA)) begin
        enable_cleared <= 1'b1;
      end

      if (report_end) begin
        dwell_number <= dwell_number + 3'd1;
      end

      dwell_start <= capture_entry && ((dwell_index == 4'd0) || enable_cleared);
      dwell_done  <= doppler_end && dwell_final;
      rpt_latch   <= doppler_end && dwell_final;
      rpt_start   <= rpt_latch;
      report_on   <= report_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Status events
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_loaded   <= 1'b0;
      refused       <= 1'b0;
      lost          <= 1'b0;
      rep_dropped   <= 1'b0;
      search_cycles <= '0;
      search_valid  <= 1'b0;
    end else begin
      if (code_done) begin
        code_loaded <= 1'b1;
      end

      refused     <= replica_cmd && !replica_accept;
      lost        <= capture_due && searching;
      rep_dropped <= rep_valid_in && !replica_take;

      if ((state == CAPTURE) && (next_state == FLUSH)) begin
        search_cycles <= '0;
      end else if (searching && (search_cycles != 16'hFFFF)) begin
        search_cycles <= search_cycles + 16'd1;
      end
      search_valid <= doppler_end;
    end
  end

  // ----------------------------------------------------------------------------
  // Group clock enables
  // ----------------------------------------------------------------------------

  // Each enable rises one cycle before the group's first pulse and stays high
  // for two cycles after the group's last pulse back.
  logic       fft_need;
  logic       corner_need;
  logic       lane_need;
  logic [1:0] fft_hold;
  logic [1:0] corner_hold;
  logic [1:0] lane_hold;
  logic       lane_enable;

  assign fft_need = (next_state == REPLICA) || (next_state == CAPTURE) ||
                    (next_state == FLUSH) || (next_state == INVERSE);

  assign corner_need = (next_state == CAPTURE) || (next_state == FLUSH) ||
                       (next_state == KEYSTONE) || (next_state == INVERSE) ||
                       (next_state == DOPPLER);

  assign lane_need = (next_state == DOPPLER) || report_next;

  // The group clocks run while the reset is held, so that every register of
  // a gated group also takes its reset at a clock edge. A simulator that
  // starts the synchronized reset low sees no falling edge to act on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_fft      <= 1'b1;
      en_corner   <= 1'b1;
      lane_enable <= 1'b1;
      fft_hold    <= '0;
      corner_hold <= '0;
      lane_hold   <= '0;
    end else begin
      en_fft      <= fft_need || (fft_hold != 2'd0);
      en_corner   <= corner_need || (corner_hold != 2'd0);
      lane_enable <= lane_need || (lane_hold != 2'd0);

      if (fft_need) begin
        fft_hold <= 2'd2;
      end else if (fft_hold != 2'd0) begin
        fft_hold <= fft_hold - 2'd1;
      end

      if (corner_need) begin
        corner_hold <= 2'd2;
      end else if (corner_hold != 2'd0) begin
        corner_hold <= corner_hold - 2'd1;
      end

      if (lane_need) begin
        lane_hold <= 2'd2;
      end else if (lane_hold != 2'd0) begin
        lane_hold <= lane_hold - 2'd1;
      end
    end
  end

  assign en_lane = {LANES{lane_enable}};

endmodule
