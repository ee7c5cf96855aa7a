// ==============================================================================
// acq_power_scale.sv  bin power scaled to the surface scale
// ==============================================================================

module acq_power_scale (
  input  logic        clk,
  input  logic        load_power,
  input  logic        load_value,
  input  logic [13:0] bin_re,
  input  logic [13:0] bin_im,
  input  logic [5:0]  shift,
  input  logic [25:0] saturate_mask,
  output logic [15:0] value
);

  // ----------------------------------------------------------------------------
  // Power
  // ----------------------------------------------------------------------------

  // A bin stays below 5,808 in magnitude, so the power fits 26 bits and the
  // squares can be taken modulo 2^26.
  logic [25:0] wide_re;
  logic [25:0] wide_im;
  logic [25:0] power;

  assign wide_re = 26'(signed'(bin_re));
  assign wide_im = 26'(signed'(bin_im));

  always_ff @(posedge clk) begin
    if (load_power) begin
      power <= wide_re * wide_re + wide_im * wide_im;
    end
  end

  // ----------------------------------------------------------------------------
  // Scaling
  // ----------------------------------------------------------------------------

  // The shift is 16 - h: the power moves up by 16 bits and then down by the
  // shift, which covers both signs of h with one right shift.
  logic [15:0] shifted;
  logic        saturate;

  assign shifted  = 16'({power, 16'd0} >> shift);
  assign saturate = |(power & saturate_mask);

  always_ff @(posedge clk) begin
    if (load_value) begin
      value <= saturate ? 16'hFFFF : shifted;
    end
  end

endmodule
