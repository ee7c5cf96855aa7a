// ==============================================================================
// doppler_premise.sv  Doppler read invariants and the lane write premise
// ==============================================================================

`define CTRL   sorsogon_acq.u_ctrl
`define CORNER sorsogon_acq.u_corner
`define LANE   sorsogon_acq.g_lane[l].u_lane
`define RESET  sorsogon_acq.u_rst_corner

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

  assign state   = `CTRL.state;
  assign entry   = `CTRL.entry;
  assign doppler = state == DOPPLER;
  assign running = doppler && !entry;
  assign p       = int'(phase);

  // ----------------------------------------------------------------------------
  // Sequencer and resets
  // ----------------------------------------------------------------------------

  always_comb begin
    seq_state_code : assert (state <= DOPPLER);
    seq_start_only_in_doppler : assert (!sorsogon_acq.dop_start || running);
    seq_no_inverse_start : assert (!doppler || !`CTRL.inv_start);
    seq_inverse_rows_cleared : assert (!(state == INVERSE && entry) || `CTRL.row_count == 3'd0);
    seq_lanes_done_clear : assert (!doppler || `CTRL.lanes_done == '0);
    seq_clocks_on : assert (!doppler || (sorsogon_acq.en_corner && `CTRL.lane_enable));
    seq_phase_range : assert (!running || p <= DONE_PHASE);

    reset_stages : assert (!`RESET.reset_stage2 || `RESET.reset_stage1);
    reset_first_cycle : assert (!(sorsogon_acq.rst_sync_n && !`RESET.reset_stage1) || state == IDLE);
    reset_second_cycle : assert (!(sorsogon_acq.rst_sync_n && !`RESET.reset_stage2) ||
                                 state == IDLE || state == ARMED || state == REPLICA);
  end

  // ----------------------------------------------------------------------------
  // Corner reader
  // ----------------------------------------------------------------------------

  logic [8:0] word;

  assign word = {sorsogon_acq.dop_c, sorsogon_acq.dop_half};

  always_comb begin
    if (running) begin
      reader_on : assert (`CORNER.reader_doppler == between(p, 1, 512));
      reader_not_inverse : assert (p == 0 || !`CORNER.reader_inverse);
      reader_index : assert (!between(p, 1, 512) || `CORNER.reader_index == 11'(p - 1));
      reader_pipe0 : assert (`CORNER.doppler_pipe[0] == between(p, 2, 513));
      reader_pipe1 : assert (`CORNER.doppler_pipe[1] == between(p, 3, 514));
      reader_pipe2 : assert (`CORNER.doppler_pipe[2] == between(p, 4, 515));
      word_valid : assert (sorsogon_acq.dop_valid == between(p, 5, 516));
      word_count : assert (p == 0 || word == (between(p, 5, 516) ? 9'(p - 5) : 9'd511));
    end else begin
      reader_idle : assert (!`CORNER.reader_doppler);
      reader_pipe_idle : assert (`CORNER.doppler_pipe == '0);
      word_idle : assert (!sorsogon_acq.dop_valid);
    end
  end

  // ----------------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [8:0] past_addr;

    always_ff @(posedge sorsogon_acq.g_lane[l].clk_lane) begin
      past_addr <= `LANE.write_addr;
    end

    // Stages by phase
    always_comb begin
      if (running) begin
        in_valid : assert (`LANE.in_valid == between(p, 6, 517));
        in_word : assert (!between(p, 6, 517) ||
                          {`LANE.in_c, `LANE.in_half} == 9'(p - 6));
        rotate_valid : assert (`LANE.rotate_valid == between(p, 7, 518));
        rotate_word : assert (!between(p, 7, 518) ||
                              {`LANE.rotate_c, `LANE.rotate_half} == 9'(p - 7));
        high_valid : assert (`LANE.high_valid == (between(p, 9, 519) && p % 2 == 1));
        high_c : assert (!(between(p, 9, 519) && p % 2 == 1) || `LANE.high_c == 8'((p - 8) / 2));
        pairs_valid : assert (`LANE.pairs_valid == (between(p, 10, 520) && p % 2 == 0));
        pairs_second : assert (`LANE.pairs_second == (between(p, 11, 521) && p % 2 == 1));
        pairs_c_first : assert (!(between(p, 10, 520) && p % 2 == 0) ||
                                `LANE.pairs_c == 8'((p - 9) / 2));
        pairs_c_second : assert (!(between(p, 11, 521) && p % 2 == 1) ||
                                 `LANE.pairs_c == 8'((p - 10) / 2));
        dft_valid : assert (`LANE.dft_valid == between(p, 11, 522));
        dft_word : assert (!between(p, 11, 522) ||
                           {`LANE.dft_c, `LANE.dft_group} == 9'(p - 11));
        bin_valid : assert (`LANE.bin_valid == between(p, 12, 523));
        bin_word : assert (!between(p, 12, 523) ||
                           {`LANE.bin_c, `LANE.bin_group} == 9'(p - 12));
        power_valid : assert (`LANE.power_valid == between(p, 13, 524));
        power_word : assert (!between(p, 13, 524) ||
                             {`LANE.power_c, `LANE.power_group} == 9'(p - 13));
        value_valid : assert (`LANE.value_valid == between(p, 14, 525));
        value_word : assert (!between(p, 14, 525) ||
                             {`LANE.value_c, `LANE.value_group} == 9'(p - 14));
        write_en : assert (`LANE.write_en == between(p, 15, 526));
        write_addr : assert (!between(p, 15, 526) || `LANE.write_addr == 9'(p - 15));
        past_write_addr : assert (!between(p, 16, 527) || past_addr == 9'(p - 16));
        merged_valid : assert (`LANE.merged_valid == (between(p, 17, 527) && p % 2 == 1));
        merged_c : assert (!(between(p, 17, 527) && p % 2 == 1) ||
                           `LANE.merged_c == 8'((p - 16) / 2));
        done : assert (`LANE.done == (p == DONE_PHASE));
      end else begin
        idle : assert (!`LANE.in_valid && !`LANE.rotate_valid &&
                       !`LANE.high_valid && !`LANE.pairs_valid &&
                       !`LANE.pairs_second && !`LANE.dft_valid &&
                       !`LANE.bin_valid && !`LANE.power_valid &&
                       !`LANE.value_valid && !`LANE.write_en &&
                       !`LANE.merged_valid && !`LANE.done);
      end

      // Lane reset released with the corner's
      reset_lane_stage1 : assert (sorsogon_acq.g_lane[l].u_rst_lane.reset_stage1 == `RESET.reset_stage1);
      reset_lane_stage2 : assert (sorsogon_acq.g_lane[l].u_rst_lane.reset_stage2 == `RESET.reset_stage2);

      // Every odd surface word follows a word of its own code phase
      premise : assert (!(`LANE.write_en && `LANE.write_addr[0]) ||
                        `LANE.write_addr[8:1] == past_addr[8:1]);
    end
  end

endmodule

`undef CTRL
`undef CORNER
`undef LANE
`undef RESET

bind sorsogon_acq doppler_premise #(
  .LANES (LANES)
) u_doppler_premise (
  .clk   (clk),
  .rst_n (rst_n)
);
