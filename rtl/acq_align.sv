// ==============================================================================
// acq_align.sv  alignment of a corner-turn word to the reference
// ==============================================================================

module acq_align (
  input  logic        clk,
  input  logic        load,
  input  logic [5:0]  ref_exp,
  input  logic [25:0] word,
  output logic [9:0]  aligned_re,
  output logic [9:0]  aligned_im
);

  logic [5:0]        distance;
  logic              beyond;
  logic signed [9:0] mantissa_re;
  logic signed [9:0] mantissa_im;
  logic signed [9:0] shifted_re;
  logic signed [9:0] shifted_im;

  // A word is never above the reference, because the reference is the largest
  // final exponent and no word exceeds its row's final exponent. A shift of
  // 10 or more leaves only the sign, so the limit of 15 is taken beside the
  // shifter, not in front of it.
  assign distance    = ref_exp - word[25:20];
  assign beyond      = distance[5:4] != 2'b00;
  assign mantissa_re = word[19:10];
  assign mantissa_im = word[9:0];
  assign shifted_re  = mantissa_re >>> distance[3:0];
  assign shifted_im  = mantissa_im >>> distance[3:0];

  always_ff @(posedge clk) begin
    if (load) begin
      aligned_re <= beyond ? {10{mantissa_re[9]}} : shifted_re;
      aligned_im <= beyond ? {10{mantissa_im[9]}} : shifted_im;
    end
  end

endmodule
