// ==============================================================================
// acq_lane.sv  Doppler-rate lane with its power surface
// ==============================================================================

module acq_lane
  import acq_tables_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            first,
  input  logic            last,
  input  logic [5:0]      rate,
  input  logic [6:0]      power_shift,
  input  logic [5:0]      ref_exp,
  input  logic            dop_valid,
  input  logic            dop_half,
  input  logic [7:0]      dop_c,
  input  logic [3:0][9:0] hub_re,
  input  logic [3:0][9:0] hub_im,
  output logic            done,
  output logic [15:0]     peak_value,
  output logic [7:0]      peak_c,
  output logic [2:0]      peak_b,
  input  logic            rpt_rd_en,
  input  logic            rpt_rd_sel,
  input  logic [8:0]      rpt_rd_addr,
  output logic            rpt_rd_valid,
  output logic [31:0]     rpt_rd_data
);

  // ----------------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------------

  // Rows 1 to 3 of half 0 and rows 5 to 7 of half 1 share a rotator. Row 0
  // needs no rotation and row 4 turns by a multiple of 90 degrees, because
  // 16 rate mod 64 is 0, 16, 32 or 48.
  logic [5:0] phase_low  [3];
  logic [5:0] phase_high [3];

  assign phase_low[0]  = rate;
  assign phase_low[1]  = rate * 6'd4;
  assign phase_low[2]  = rate * 6'd9;
  assign phase_high[0] = rate * 6'd25;
  assign phase_high[1] = rate * 6'd36;
  assign phase_high[2] = rate * 6'd49;

  logic                 in_valid;
  logic                 in_half;
  logic [7:0]           in_c;
  logic [3:0][9:0]      in_re;
  logic [3:0][9:0]      in_im;
  logic [2:0][10:0]     in_sum;
  logic [1:0]           in_quadrant;
  logic [2:0][10:0]     in_cos;
  logic [2:0][10:0]     in_sin_minus_cos;
  logic [2:0][10:0]     in_cos_plus_sin;
  logic signed [10:0]   cos_value  [3];
  logic signed [10:0]   sin_value  [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      cos_value[i] = rotation_cos(dop_half ? phase_high[i] : phase_low[i]);
      sin_value[i] = rotation_sin(dop_half ? phase_high[i] : phase_low[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dop_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dop_valid) begin
      in_half     <= dop_half;
      in_c        <= dop_c;
      in_re       <= hub_re;
      in_im       <= hub_im;
      in_quadrant <= dop_half ? rate[1:0] : 2'd0;
      for (int i = 0; i < 3; i++) begin
        in_sum[i]           <= 11'(signed'(hub_re[i + 1])) + 11'(signed'(hub_im[i + 1]));
        in_cos[i]           <= cos_value[i];
        in_sin_minus_cos[i] <= sin_value[i] - cos_value[i];
        in_cos_plus_sin[i]  <= cos_value[i] + sin_value[i];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Phase removal
  // ----------------------------------------------------------------------------

  logic                 rotate_valid;
  logic                 rotate_half;
  logic [7:0]           rotate_c;
  logic signed [10:0]   turn_re;
  logic signed [10:0]   turn_im;
  logic signed [10:0]   row0_re;
  logic signed [10:0]   row0_im;
  logic [3:0][10:0]     rotated_re;
  logic [3:0][10:0]     rotated_im;

  assign row0_re = 11'(signed'(in_re[0]));
  assign row0_im = 11'(signed'(in_im[0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      rotate_half <= in_half;
      rotate_c    <= in_c;
      case (in_quadrant)
        2'd0: begin
          turn_re <= row0_re;
          turn_im <= row0_im;
        end
        2'd1: begin
          turn_re <= row0_im;
          turn_im <= -row0_re;
        end
        2'd2: begin
          turn_re <= -row0_re;
          turn_im <= -row0_im;
        end
        default: begin
          turn_re <= -row0_im;
          turn_im <= row0_re;
        end
      endcase
    end
  end

  assign rotated_re[0] = turn_re;
  assign rotated_im[0] = turn_im;

  for (genvar i = 0; i < 3; i++) begin : g_rotator
    acq_rotator u_rotator (
      .clk           (clk),
      .load          (in_valid),
      .in_re         (in_re[i + 1]),
      .in_im         (in_im[i + 1]),
      .in_sum        (in_sum[i]),
      .cos_value     (in_cos[i]),
      .sin_minus_cos (in_sin_minus_cos[i]),
      .cos_plus_sin  (in_cos_plus_sin[i]),
      .out_re        (rotated_re[i + 1]),
      .out_im        (rotated_im[i + 1])
    );
  end

  // ----------------------------------------------------------------------------
  // Rotated halves
  // ----------------------------------------------------------------------------

  logic                 high_valid;
  logic [7:0]           high_c;
  logic [3:0][10:0]     low_re;
  logic [3:0][10:0]     low_im;
  logic [3:0][10:0]     high_re;
  logic [3:0][10:0]     high_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= rotate_valid && rotate_half;
    end
  end

  always_ff @(posedge clk) begin
    if (rotate_valid && !rotate_half) begin
      low_re <= rotated_re;
      low_im <= rotated_im;
    end
    if (rotate_valid && rotate_half) begin
      high_re <= rotated_re;
      high_im <= rotated_im;
      high_c  <= rotate_c;
    end
  end

  // ----------------------------------------------------------------------------
  // Slow-time DFT
  // ----------------------------------------------------------------------------

  logic                 pairs_valid;
  logic                 pairs_second;
  logic [7:0]           pairs_c;
  logic                 dft_valid;
  logic                 dft_group;
  logic [7:0]           dft_c;
  logic [3:0][13:0]     dft_re;
  logic [3:0][13:0]     dft_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_valid  <= 1'b0;
      pairs_second <= 1'b0;
      dft_valid    <= 1'b0;
    end else begin
      pairs_valid  <= high_valid;
      pairs_second <= pairs_valid;
      dft_valid    <= pairs_valid || pairs_second;
    end
  end

  always_ff @(posedge clk) begin
    if (high_valid) begin
      pairs_c <= high_c;
    end
    if (pairs_valid || pairs_second) begin
      dft_group <= pairs_second;
      dft_c     <= pairs_c;
    end
  end

  acq_dft8 u_dft (
    .clk        (clk),
    .load_pairs (high_valid),
    .load_group (pairs_valid || pairs_second),
    .group      (pairs_second),
    .low_re     (low_re),
    .low_im     (low_im),
    .high_re    (high_re),
    .high_im    (high_im),
    .bin_re     (dft_re),
    .bin_im     (dft_im)
  );

  // Slots 0 and 1 go to u_surfa and slots 2 and 3 to u_surfb
  logic                 bin_valid;
  logic                 bin_group;
  logic [7:0]           bin_c;
  logic [3:0][13:0]     bin_re;
  logic [3:0][13:0]     bin_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= dft_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dft_valid) begin
      bin_group <= dft_group;
      bin_c     <= dft_c;
      bin_re    <= dft_re;
      bin_im    <= dft_im;
    end
  end

  // ----------------------------------------------------------------------------
  // Power and scaling
  // ----------------------------------------------------------------------------

  // The shift is 16 - h = 16 - 2 ref_exp + power_shift, clamped to 0 to 42.
  // A power bit at or above the shift saturates the cell.
  logic signed [8:0]    shift_wide;
  logic [5:0]           scale_shift;
  logic [25:0]          scale_mask;

  assign shift_wide = 9'sd16 + signed'({2'b00, power_shift}) - signed'({2'b00, ref_exp, 1'b0});

  always_ff @(posedge clk) begin
    if (shift_wide < 0) begin
      scale_shift <= 6'd0;
    end else if (shift_wide > 9'sd42) begin
      scale_shift <= 6'd42;
    end else begin
      scale_shift <= 6'(shift_wide);
    end
    for (int k = 0; k < 26; k++) begin
      scale_mask[k] <= shift_wide <= 9'(k);
    end
  end

  logic                 power_valid;
  logic                 power_group;
  logic [7:0]           power_c;
  logic                 value_valid;
  logic                 value_group;
  logic [7:0]           value_c;
  logic [3:0][15:0]     value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      value_valid <= 1'b0;
    end else begin
      power_valid <= bin_valid;
      value_valid <= power_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      power_group <= bin_group;
      power_c     <= bin_c;
    end
    if (power_valid) begin
      value_group <= power_group;
      value_c     <= power_c;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_power
    acq_power_scale u_power (
      .clk           (clk),
      .load_power    (bin_valid),
      .load_value    (power_valid),
      .bin_re        (bin_re[k]),
      .bin_im        (bin_im[k]),
      .shift         (scale_shift),
      .saturate_mask (scale_mask),
      .value         (value[k])
    );
  end

  // ----------------------------------------------------------------------------
  // Surface accumulation
  // ----------------------------------------------------------------------------

  function automatic logic [15:0] accumulate(input logic [15:0] stored, input logic [15:0] power);
    logic [16:0] total;
    total = {1'b0, stored} + {1'b0, power};
    return total[16] ? 16'hFFFF : total[15:0];
  endfunction

  logic                 write_en;
  logic [8:0]           write_addr;
  logic [31:0]          write_data_a;
  logic [31:0]          write_data_b;
  logic [31:0]          capture_a;
  logic [31:0]          capture_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= value_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (value_valid) begin
      write_addr <= {value_c, value_group};
      if (first) begin
        write_data_a <= {value[1], value[0]};
        write_data_b <= {value[3], value[2]};
      end else begin
        write_data_a <= {accumulate(capture_a[31:16], value[1]), accumulate(capture_a[15:0], value[0])};
        write_data_b <= {accumulate(capture_b[31:16], value[3]), accumulate(capture_b[15:0], value[2])};
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Surface reads
  // ----------------------------------------------------------------------------

  // Word 2c is requested as group 0 of code phase c leaves the DFT and word
  // 2c + 1 with group 1, so each word reaches its capture register as the
  // values of its group reach the adders. A write follows its read by three
  // cycles, when the read port has moved on to a later code phase. The report
  // reads only while the lane is idle.
  logic                 doppler_read;
  logic                 read_en_a;
  logic                 read_en_b;
  logic [8:0]           read_addr;
  logic [31:0]          read_data_a;
  logic [31:0]          read_data_b;

  assign doppler_read = dft_valid && !first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en_a <= 1'b0;
      read_en_b <= 1'b0;
    end else begin
      read_en_a <= doppler_read || (rpt_rd_en && !rpt_rd_sel);
      read_en_b <= doppler_read || (rpt_rd_en && rpt_rd_sel);
    end
  end

  always_ff @(posedge clk) begin
    if (doppler_read) begin
      read_addr <= {dft_c, dft_group};
    end else if (rpt_rd_en) begin
      read_addr <= rpt_rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    capture_a <= read_data_a;
    capture_b <= read_data_b;
  end

  acq_sram_512x32 u_surfa (
    .clk      (clk),
    .p0_en    (write_en),
    .p0_we    (1'b1),
    .p0_addr  (write_addr),
    .p0_wdata (write_data_a),
    .p0_rdata (),
    .p1_en    (read_en_a),
    .p1_addr  (read_addr),
    .p1_rdata (read_data_a)
  );

  acq_sram_512x32 u_surfb (
    .clk      (clk),
    .p0_en    (write_en),
    .p0_we    (1'b1),
    .p0_addr  (write_addr),
    .p0_wdata (write_data_b),
    .p0_rdata (),
    .p1_en    (read_en_b),
    .p1_addr  (read_addr),
    .p1_rdata (read_data_b)
  );

  // ----------------------------------------------------------------------------
  // Report read port
  // ----------------------------------------------------------------------------

  logic [2:0]           report_pipe;
  logic [2:0]           report_sel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_pipe <= '0;
    end else begin
      report_pipe <= {report_pipe[1:0], rpt_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    report_sel <= {report_sel[1:0], rpt_rd_sel};
  end

  assign rpt_rd_valid = report_pipe[2];
  assign rpt_rd_data  = report_sel[2] ? capture_b : capture_a;

  // ----------------------------------------------------------------------------
  // Peak tracking
  // ----------------------------------------------------------------------------

  // Each word gives its larger cell, the even one on a tie. Group 0 is held
  // until group 1 arrives, and every comparison keeps the lower bin on a tie,
  // so the first of equal cells in code phase and bin order wins.
  logic [15:0]          pair_a_value;
  logic [15:0]          pair_b_value;
  logic                 pair_a_odd;
  logic                 pair_b_odd;

  assign pair_a_odd   = write_data_a[31:16] > write_data_a[15:0];
  assign pair_b_odd   = write_data_b[31:16] > write_data_b[15:0];
  assign pair_a_value = pair_a_odd ? write_data_a[31:16] : write_data_a[15:0];
  assign pair_b_value = pair_b_odd ? write_data_b[31:16] : write_data_b[15:0];

  logic [15:0]          early_a_value;
  logic [15:0]          early_b_value;
  logic                 early_a_odd;
  logic                 early_b_odd;
  logic                 merged_valid;
  logic [7:0]           merged_c;
  logic [15:0]          merged_a_value;
  logic [15:0]          merged_b_value;
  logic [1:0]           merged_a_bin;
  logic [1:0]           merged_b_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= write_en && write_addr[0];
    end
  end

  always_ff @(posedge clk) begin
    if (write_en && !write_addr[0]) begin
      early_a_value <= pair_a_value;
      early_a_odd   <= pair_a_odd;
      early_b_value <= pair_b_value;
      early_b_odd   <= pair_b_odd;
    end
    if (write_en && write_addr[0]) begin
      merged_c <= write_addr[8:1];
      if (pair_a_value > early_a_value) begin
        merged_a_value <= pair_a_value;
        merged_a_bin   <= {1'b1, pair_a_odd};
      end else begin
        merged_a_value <= early_a_value;
        merged_a_bin   <= {1'b0, early_a_odd};
      end
      if (pair_b_value > early_b_value) begin
        merged_b_value <= pair_b_value;
        merged_b_bin   <= {1'b1, pair_b_odd};
      end else begin
        merged_b_value <= early_b_value;
        merged_b_bin   <= {1'b0, early_b_odd};
      end
    end
  end

  // Clearing to cell (0, 0) with value 0 and replacing only on a larger value
  // keeps cell (0, 0) as the peak of an all-zero surface.
  logic [15:0]          best_value;
  logic [2:0]           best_bin;

  assign best_value = (merged_b_value > merged_a_value) ? merged_b_value : merged_a_value;
  assign best_bin   = (merged_b_value > merged_a_value) ? {1'b1, merged_b_bin} : {1'b0, merged_a_bin};

  always_ff @(posedge clk) begin
    if (start) begin
      peak_value <= '0;
      peak_c     <= '0;
      peak_b     <= '0;
    end else if (merged_valid && last && best_value > peak_value) begin
      peak_value <= best_value;
      peak_c     <= merged_c;
      peak_b     <= best_bin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= merged_valid && merged_c == 8'd255;
    end
  end

endmodule
