// ==============================================================================
// acq_rotator.sv  quadratic phase removal of one slow-time sample
// ==============================================================================

module acq_rotator (
  input  logic        clk,
  input  logic        load,
  input  logic [9:0]  in_re,
  input  logic [9:0]  in_im,
  input  logic [10:0] in_sum,
  input  logic [10:0] cos_value,
  input  logic [10:0] sin_minus_cos,
  input  logic [10:0] cos_plus_sin,
  output logic [10:0] out_re,
  output logic [10:0] out_im
);

  // ----------------------------------------------------------------------------
  // Products
  // ----------------------------------------------------------------------------

  // Three products give both parts: with k = cr (re + im),
  // re cr + im sr = k + im (sr - cr) and im cr - re sr = k - re (cr + sr).
  logic signed [20:0] shared;
  logic signed [20:0] im_part;
  logic signed [20:0] re_part;

  always_ff @(posedge clk) begin
    if (load) begin
      shared  <= signed'(in_sum) * signed'(cos_value);
      im_part <= signed'(in_im) * signed'(sin_minus_cos);
      re_part <= signed'(in_re) * signed'(cos_plus_sin);
    end
  end

  // ----------------------------------------------------------------------------
  // Sums and rounding
  // ----------------------------------------------------------------------------

  // Both sums stay within 724 * 512 in size, so bits 19:9 hold the result.
  logic signed [21:0] sum_re;
  logic signed [21:0] sum_im;

  assign sum_re = 22'(shared) + 22'(im_part) + 22'sd256;
  assign sum_im = 22'(shared) - 22'(re_part) + 22'sd256;

  assign out_re = sum_re[19:9];
  assign out_im = sum_im[19:9];

endmodule
