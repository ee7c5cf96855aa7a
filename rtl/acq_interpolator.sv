// ==============================================================================
// acq_interpolator.sv  four-tap Lagrange interpolator
// ==============================================================================

module acq_interpolator (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            load,
  input  logic [5:0]      fraction,
  input  logic [3:0][9:0] tap_re,
  input  logic [3:0][9:0] tap_im,
  output logic            result_valid,
  output logic [9:0]      result_re,
  output logic [9:0]      result_im
);

  import acq_tables_pkg::keystone_coef;

  // ----------------------------------------------------------------------------
  // Taps and coefficients
  // ----------------------------------------------------------------------------

  // The coefficient table is registered here, a cycle ahead of the multipliers.
  // The outer taps take coefficients of -16 to 0 and the inner taps 0 to 256,
  // so they are held in 5 and 9 bits.
  logic signed [4:0] coef_outer [2];
  logic [8:0]        coef_inner [2];
  logic signed [9:0] sample_re  [4];
  logic signed [9:0] sample_im  [4];

  always_ff @(posedge clk) begin
    if (load) begin
      coef_outer[0] <= 5'(keystone_coef(fraction, 2'd0));
      coef_inner[0] <= 9'(keystone_coef(fraction, 2'd1));
      coef_inner[1] <= 9'(keystone_coef(fraction, 2'd2));
      coef_outer[1] <= 5'(keystone_coef(fraction, 2'd3));
      for (int t = 0; t < 4; t++) begin
        sample_re[t] <= tap_re[t];
        sample_im[t] <= tap_im[t];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Partial products
  // ----------------------------------------------------------------------------

  // An inner coefficient is split as 16 high + low, so that no product in this
  // stage takes more than five rows. Index 0 is the tap pair 0 and 1, index 1
  // the pair 2 and 3.
  logic signed [5:0]  inner_high [2];
  logic signed [4:0]  inner_low  [2];
  logic signed [14:0] outer_re   [2];
  logic signed [14:0] outer_im   [2];
  logic signed [14:0] high_re    [2];
  logic signed [14:0] high_im    [2];
  logic signed [13:0] low_re     [2];
  logic signed [13:0] low_im     [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      inner_high[i] = {1'b0, coef_inner[i][8:4]};
      inner_low[i]  = {1'b0, coef_inner[i][3:0]};
    end
  end

  always_ff @(posedge clk) begin
    outer_re[0] <= 15'(coef_outer[0] * sample_re[0]);
    outer_im[0] <= 15'(coef_outer[0] * sample_im[0]);
    outer_re[1] <= 15'(coef_outer[1] * sample_re[3]);
    outer_im[1] <= 15'(coef_outer[1] * sample_im[3]);
    for (int i = 0; i < 2; i++) begin
      high_re[i] <= 15'(inner_high[i] * sample_re[i + 1]);
      high_im[i] <= 15'(inner_high[i] * sample_im[i + 1]);
      low_re[i]  <= 14'(inner_low[i] * sample_re[i + 1]);
      low_im[i]  <= 14'(inner_low[i] * sample_im[i + 1]);
    end
  end

  // ----------------------------------------------------------------------------
  // Pair sums
  // ----------------------------------------------------------------------------

  // Each pair is at most 16 x 512 + 256 x 512 in size, so it fits 19 bits
  logic signed [18:0] pair_re [2];
  logic signed [18:0] pair_im [2];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      pair_re[i] <= 19'(outer_re[i]) + (19'(high_re[i]) <<< 4) + 19'(low_re[i]);
      pair_im[i] <= 19'(outer_im[i]) + (19'(high_im[i]) <<< 4) + 19'(low_im[i]);
    end
  end

  // ----------------------------------------------------------------------------
  // Sum, rounding and saturation
  // ----------------------------------------------------------------------------

  // The sum of all four taps is below 320 x 512 in size, so it fits 19 bits
  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;
  logic signed [10:0] rounded_re;
  logic signed [10:0] rounded_im;

  assign sum_re     = pair_re[0] + pair_re[1] + 19'sd128;
  assign sum_im     = pair_im[0] + pair_im[1] + 19'sd128;
  assign rounded_re = 11'(sum_re >>> 8);
  assign rounded_im = 11'(sum_im >>> 8);

  always_ff @(posedge clk) begin
    result_re <= saturate(rounded_re);
    result_im <= saturate(rounded_im);
  end

  function automatic logic [9:0] saturate(input logic signed [10:0] value);
    if (value > 11'sd511) begin
      saturate = 10'h1FF;
    end else if (value < -11'sd512) begin
      saturate = 10'h200;
    end else begin
      saturate = value[9:0];
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Valid
  // ----------------------------------------------------------------------------

  logic [2:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      result_valid <= 1'b0;
    end else begin
      stage_valid  <= {stage_valid[1:0], load};
      result_valid <= stage_valid[2];
    end
  end

endmodule
