// ==============================================================================
// doppler_premise.sv  Doppler read invariants and the lane write premise
// ==============================================================================

module doppler_premise #(
  parameter int LANES = 2
) (
  input logic clk,
  input logic rst_n
);

  localparam logic [3:0] IDLE       = 4'd0;
  localparam logic [3:0] REPLICA    = 4'd1;
  localparam logic [3:0] ARMED      = 4'd2;
  localparam logic [3:0] INVERSE    = 4'd6;
  localparam logic [3:0] DOPPLER    = 4'd8;
  localparam int         DONE_PHASE = 528;

  // ----------------------------------------------------------------------------
  // Reset at the start
  // ----------------------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ----------------------------------------------------------------------------
  // Phase of the Doppler read
  // ----------------------------------------------------------------------------

  // Cycles of the main clock since the start pulse, held at the top value.
  // From the start pulse to the lanes' done at phase 528, every register of
  // the read path is a function of the phase, and outside it the path is
  // empty. The corner's first word leaves at phase 5.
  logic [9:0] phase_count;
  logic [9:0] phase;

  assign phase = sorsogon_acq.dop_start ? 10'd0 : phase_count;

  always_ff @(posedge clk) begin
    phase_count <= (phase == 10'd1023) ? phase : phase + 10'd1;
  end

  function automatic logic between(input int value, input int low, input int high);
    return value >= low && value <= high;
  endfunction

  logic [3:0] state;
  logic       entry;
  logic       doppler;
  logic       running;
  int         p;

  assign state   = sorsogon_acq.u_ctrl.state;
  assign entry   = sorsogon_acq.u_ctrl.entry;
  assign doppler = state == DOPPLER;
  assign running = doppler && !entry;
  assign p       = int'(phase);

  // ----------------------------------------------------------------------------
  // Sequencer and resets
  // ----------------------------------------------------------------------------

  always_comb begin
    seq_state_code : assert (state <= DOPPLER);
    seq_start_only_in_doppler : assert (!sorsogon_acq.dop_start || running);
    seq_no_inverse_start : assert (!doppler || !sorsogon_acq.u_ctrl.inv_start);
    seq_inverse_rows_cleared : assert (!(state == INVERSE && entry) || sorsogon_acq.u_ctrl.row_count == 3'd0);
    seq_lanes_done_clear : assert (!doppler || sorsogon_acq.u_ctrl.lanes_done == '0);
    seq_clocks_on : assert (!doppler || (sorsogon_acq.en_corner && sorsogon_acq.u_ctrl.lane_enable));
    seq_phase_range : assert (!running || p <= DONE_PHASE);

    reset_stages : assert (!sorsogon_acq.u_rst_corner.reset_stage2 || sorsogon_acq.u_rst_corner.reset_stage1);
    reset_first_cycle : assert (!(sorsogon_acq.rst_sync_n && !sorsogon_acq.u_rst_corner.reset_stage1) || state == IDLE);
    reset_second_cycle : assert (!(sorsogon_acq.rst_sync_n && !sorsogon_acq.u_rst_corner.reset_stage2) ||
                                 state == IDLE || state == ARMED || state == REPLICA);
  end

  // ----------------------------------------------------------------------------
  // Corner reader
  // ----------------------------------------------------------------------------

  logic [8:0] word;

  assign word = {sorsogon_acq.dop_c, sorsogon_acq.dop_half};

  always_comb begin
    if (running) begin
      reader_on : assert (sorsogon_acq.u_corner.reader_doppler == between(p, 1, 512));
      reader_not_inverse : assert (p == 0 || !sorsogon_acq.u_corner.reader_inverse);
      reader_index : assert (!between(p, 1, 512) || sorsogon_acq.u_corner.reader_index == 11'(p - 1));
      reader_pipe0 : assert (sorsogon_acq.u_corner.doppler_pipe[0] == between(p, 2, 513));
      reader_pipe1 : assert (sorsogon_acq.u_corner.doppler_pipe[1] == between(p, 3, 514));
      reader_pipe2 : assert (sorsogon_acq.u_corner.doppler_pipe[2] == between(p, 4, 515));
      word_valid : assert (sorsogon_acq.dop_valid == between(p, 5, 516));
      word_count : assert (p == 0 || word == (between(p, 5, 516) ? 9'(p - 5) : 9'd511));
    end else begin
      reader_idle : assert (!sorsogon_acq.u_corner.reader_doppler);
      reader_pipe_idle : assert (sorsogon_acq.u_corner.doppler_pipe == '0);
      word_idle : assert (!sorsogon_acq.dop_valid);
    end
  end

  // ----------------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [8:0] past_addr;

    always_ff @(posedge sorsogon_acq.g_lane[l].clk_lane) begin
      past_addr <= sorsogon_acq.g_lane[l].u_lane.write_addr;
    end

    always_comb begin
      if (running) begin
        in_valid : assert (sorsogon_acq.g_lane[l].u_lane.in_valid == between(p, 6, 517));
        in_word : assert (!between(p, 6, 517) ||
                          {sorsogon_acq.g_lane[l].u_lane.in_c, sorsogon_acq.g_lane[l].u_lane.in_half} == 9'(p - 6));
        rotate_valid : assert (sorsogon_acq.g_lane[l].u_lane.rotate_valid == between(p, 7, 518));
        rotate_word : assert (!between(p, 7, 518) ||
                              {sorsogon_acq.g_lane[l].u_lane.rotate_c, sorsogon_acq.g_lane[l].u_lane.rotate_half} == 9'(p - 7));
        high_valid : assert (sorsogon_acq.g_lane[l].u_lane.high_valid == (between(p, 9, 519) && p % 2 == 1));
        high_c : assert (!(between(p, 9, 519) && p % 2 == 1) || sorsogon_acq.g_lane[l].u_lane.high_c == 8'((p - 8) / 2));
        pairs_valid : assert (sorsogon_acq.g_lane[l].u_lane.pairs_valid == (between(p, 10, 520) && p % 2 == 0));
        pairs_second : assert (sorsogon_acq.g_lane[l].u_lane.pairs_second == (between(p, 11, 521) && p % 2 == 1));
        pairs_c_first : assert (!(between(p, 10, 520) && p % 2 == 0) ||
                                sorsogon_acq.g_lane[l].u_lane.pairs_c == 8'((p - 9) / 2));
        pairs_c_second : assert (!(between(p, 11, 521) && p % 2 == 1) ||
                                 sorsogon_acq.g_lane[l].u_lane.pairs_c == 8'((p - 10) / 2));
        dft_valid : assert (sorsogon_acq.g_lane[l].u_lane.dft_valid == between(p, 11, 522));
        dft_word : assert (!between(p, 11, 522) ||
                           {sorsogon_acq.g_lane[l].u_lane.dft_c, sorsogon_acq.g_lane[l].u_lane.dft_group} == 9'(p - 11));
        bin_valid : assert (sorsogon_acq.g_lane[l].u_lane.bin_valid == between(p, 12, 523));
        bin_word : assert (!between(p, 12, 523) ||
                           {sorsogon_acq.g_lane[l].u_lane.bin_c, sorsogon_acq.g_lane[l].u_lane.bin_group} == 9'(p - 12));
        power_valid : assert (sorsogon_acq.g_lane[l].u_lane.power_valid == between(p, 13, 524));
        power_word : assert (!between(p, 13, 524) ||
                             {sorsogon_acq.g_lane[l].u_lane.power_c, sorsogon_acq.g_lane[l].u_lane.power_group} == 9'(p - 13));
        value_valid : assert (sorsogon_acq.g_lane[l].u_lane.value_valid == between(p, 14, 525));
        value_word : assert (!between(p, 14, 525) ||
                             {sorsogon_acq.g_lane[l].u_lane.value_c, sorsogon_acq.g_lane[l].u_lane.value_group} == 9'(p - 14));
        write_en : assert (sorsogon_acq.g_lane[l].u_lane.write_en == between(p, 15, 526));
        write_addr : assert (!between(p, 15, 526) || sorsogon_acq.g_lane[l].u_lane.write_addr == 9'(p - 15));
        past_write_addr : assert (!between(p, 16, 527) || past_addr == 9'(p - 16));
        merged_valid : assert (sorsogon_acq.g_lane[l].u_lane.merged_valid == (between(p, 17, 527) && p % 2 == 1));
        merged_c : assert (!(between(p, 17, 527) && p % 2 == 1) ||
                           sorsogon_acq.g_lane[l].u_lane.merged_c == 8'((p - 16) / 2));
        done : assert (sorsogon_acq.g_lane[l].u_lane.done == (p == DONE_PHASE));
      end else begin
        idle : assert (!sorsogon_acq.g_lane[l].u_lane.in_valid && !sorsogon_acq.g_lane[l].u_lane.rotate_valid &&
                       !sorsogon_acq.g_lane[l].u_lane.high_valid && !sorsogon_acq.g_lane[l].u_lane.pairs_valid &&
                       !sorsogon_acq.g_lane[l].u_lane.pairs_second && !sorsogon_acq.g_lane[l].u_lane.dft_valid &&
                       !sorsogon_acq.g_lane[l].u_lane.bin_valid && !sorsogon_acq.g_lane[l].u_lane.power_valid &&
                       !sorsogon_acq.g_lane[l].u_lane.value_valid && !sorsogon_acq.g_lane[l].u_lane.write_en &&
                       !sorsogon_acq.g_lane[l].u_lane.merged_valid && !sorsogon_acq.g_lane[l].u_lane.done);
      end

      reset_lane_stage1 : assert (sorsogon_acq.g_lane[l].u_rst_lane.reset_stage1 == sorsogon_acq.u_rst_corner.reset_stage1);
      reset_lane_stage2 : assert (sorsogon_acq.g_lane[l].u_rst_lane.reset_stage2 == sorsogon_acq.u_rst_corner.reset_stage2);

      // Every odd surface word follows a word of its own code phase
      premise : assert (!(sorsogon_acq.g_lane[l].u_lane.write_en && sorsogon_acq.g_lane[l].u_lane.write_addr[0]) ||
                        sorsogon_acq.g_lane[l].u_lane.write_addr[8:1] == past_addr[8:1]);
    end
  end

endmodule

bind sorsogon_acq doppler_premise #(
  .LANES (LANES)
) u_doppler_premise (
  .clk   (clk),
  .rst_n (rst_n)
);
