// ==============================================================================
// acq_dft8.sv  exact 8-point slow-time DFT of one code phase
// ==============================================================================

module acq_dft8 (
  input  logic             clk,
  input  logic             load_pairs,
  input  logic             load_group,
  input  logic             group,
  input  logic [3:0][10:0] low_re,
  input  logic [3:0][10:0] low_im,
  input  logic [3:0][10:0] high_re,
  input  logic [3:0][10:0] high_im,
  output logic [3:0][13:0] bin_re,
  output logic [3:0][13:0] bin_im
);

  // The transform is split by decimation in frequency. Rows m and m + 4 are
  // combined first, the odd bins take d(1) = 181 - 181j once on each path,
  // and 4-point DFTs with trivial twiddles follow. Every path meets at most
  // one multiply by 181, so the result equals the direct sum of the
  // specification, rounded once. The butterflies after the row pairs run
  // twice a phase, once for each group of bins. Group 0 gives bins 0, 1, 4
  // and 5 and group 1 bins 2, 3, 6 and 7, in the slots of the surface words:
  // even bin of u_surfa, odd bin of u_surfa, even and odd bin of u_surfb.

  // ----------------------------------------------------------------------------
  // Row pairs
  // ----------------------------------------------------------------------------

  logic signed [11:0] sum_re  [4];
  logic signed [11:0] sum_im  [4];
  logic signed [11:0] diff_re [4];
  logic signed [11:0] diff_im [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      sum_re[m]  = 12'(signed'(low_re[m])) + 12'(signed'(high_re[m]));
      sum_im[m]  = 12'(signed'(low_im[m])) + 12'(signed'(high_im[m]));
      diff_re[m] = 12'(signed'(low_re[m])) - 12'(signed'(high_re[m]));
      diff_im[m] = 12'(signed'(low_im[m])) - 12'(signed'(high_im[m]));
    end
  end

  // Sums and differences of rows 1 and 3 ahead of the multiply by 181
  logic signed [11:0] pair_sum_re  [4];
  logic signed [11:0] pair_sum_im  [4];
  logic signed [11:0] diff0_re;
  logic signed [11:0] diff0_im;
  logic signed [11:0] diff2_re;
  logic signed [11:0] diff2_im;
  logic signed [12:0] alpha;
  logic signed [12:0] beta;
  logic signed [12:0] gamma;
  logic signed [12:0] delta;

  always_ff @(posedge clk) begin
    if (load_pairs) begin
      for (int m = 0; m < 4; m++) begin
        pair_sum_re[m] <= sum_re[m];
        pair_sum_im[m] <= sum_im[m];
      end
      diff0_re <= diff_re[0];
      diff0_im <= diff_im[0];
      diff2_re <= diff_re[2];
      diff2_im <= diff_im[2];
      alpha    <= 13'(diff_re[1]) + 13'(diff_im[1]);
      beta     <= 13'(diff_im[1]) - 13'(diff_re[1]);
      gamma    <= 13'(diff_re[3]) + 13'(diff_im[3]);
      delta    <= 13'(diff_im[3]) - 13'(diff_re[3]);
    end
  end

  // ----------------------------------------------------------------------------
  // First butterflies and d(1) products
  // ----------------------------------------------------------------------------

  // Group 0 takes p = u0 + u2, q = u1 + u3, P = v0 - j v2 and
  // Q = d(1) (v1 - j v3). Group 1 takes p = u0 - u2, q = -j (u1 - u3),
  // P = v0 + j v2 and Q = -d(1) (j v1 - v3).
  logic signed [12:0] even_p_re;
  logic signed [12:0] even_p_im;
  logic signed [12:0] even_q_re;
  logic signed [12:0] even_q_im;
  logic signed [12:0] odd_p_re;
  logic signed [12:0] odd_p_im;
  logic signed [13:0] odd_q_sum;
  logic signed [13:0] odd_q_diff;
  logic signed [20:0] odd_q_re;
  logic signed [20:0] odd_q_im;

  assign odd_q_sum  = group ? 14'(beta) + 14'(gamma) : 14'(alpha) + 14'(delta);
  assign odd_q_diff = group ? 14'(delta) - 14'(alpha) : 14'(beta) - 14'(gamma);

  always_ff @(posedge clk) begin
    if (load_group) begin
      if (group) begin
        even_p_re <= 13'(pair_sum_re[0]) - 13'(pair_sum_re[2]);
        even_p_im <= 13'(pair_sum_im[0]) - 13'(pair_sum_im[2]);
        even_q_re <= 13'(pair_sum_im[1]) - 13'(pair_sum_im[3]);
        even_q_im <= 13'(pair_sum_re[3]) - 13'(pair_sum_re[1]);
        odd_p_re  <= 13'(diff0_re) - 13'(diff2_im);
        odd_p_im  <= 13'(diff0_im) + 13'(diff2_re);
      end else begin
        even_p_re <= 13'(pair_sum_re[0]) + 13'(pair_sum_re[2]);
        even_p_im <= 13'(pair_sum_im[0]) + 13'(pair_sum_im[2]);
        even_q_re <= 13'(pair_sum_re[1]) + 13'(pair_sum_re[3]);
        even_q_im <= 13'(pair_sum_im[1]) + 13'(pair_sum_im[3]);
        odd_p_re  <= 13'(diff0_re) + 13'(diff2_im);
        odd_p_im  <= 13'(diff0_im) - 13'(diff2_re);
      end
      odd_q_re <= 21'(odd_q_sum) * 21'sd181;
      odd_q_im <= 21'(odd_q_diff) * 21'sd181;
    end
  end

  // ----------------------------------------------------------------------------
  // Second butterflies
  // ----------------------------------------------------------------------------

  // Even bins are exact sums and need no rounding. Odd bins carry the scale
  // 256 of d(n) and take the one rounding.
  logic signed [21:0] odd_plus_re;
  logic signed [21:0] odd_plus_im;
  logic signed [21:0] odd_minus_re;
  logic signed [21:0] odd_minus_im;

  assign odd_plus_re  = (22'(odd_p_re) <<< 8) + 22'(odd_q_re) + 22'sd128;
  assign odd_plus_im  = (22'(odd_p_im) <<< 8) + 22'(odd_q_im) + 22'sd128;
  assign odd_minus_re = (22'(odd_p_re) <<< 8) - 22'(odd_q_re) + 22'sd128;
  assign odd_minus_im = (22'(odd_p_im) <<< 8) - 22'(odd_q_im) + 22'sd128;

  assign bin_re[0] = 14'(even_p_re) + 14'(even_q_re);
  assign bin_im[0] = 14'(even_p_im) + 14'(even_q_im);
  assign bin_re[1] = odd_plus_re[21:8];
  assign bin_im[1] = odd_plus_im[21:8];
  assign bin_re[2] = 14'(even_p_re) - 14'(even_q_re);
  assign bin_im[2] = 14'(even_p_im) - 14'(even_q_im);
  assign bin_re[3] = odd_minus_re[21:8];
  assign bin_im[3] = odd_minus_im[21:8];

endmodule
