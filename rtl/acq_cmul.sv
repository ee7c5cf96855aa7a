// ==============================================================================
// acq_cmul.sv  two-stage complex multiplier
// ==============================================================================

module acq_cmul #(
  parameter int SHIFT = 14,
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    load_products,
  input  logic                    load_result,
  input  logic signed [15:0]      a_re,
  input  logic signed [15:0]      a_im,
  input  logic signed [15:0]      b_re,
  input  logic signed [15:0]      b_im,
  output logic signed [WIDTH-1:0] p_re,
  output logic signed [WIDTH-1:0] p_im
);

  // ----------------------------------------------------------------------------
  // Partial products
  // ----------------------------------------------------------------------------

  logic signed [31:0] product_re_re;
  logic signed [31:0] product_im_im;
  logic signed [31:0] product_re_im;
  logic signed [31:0] product_im_re;

  always_ff @(posedge clk) begin
    if (load_products) begin
      product_re_re <= a_re * b_re;
      product_im_im <= a_im * b_im;
      product_re_im <= a_re * b_im;
      product_im_re <= a_im * b_re;
    end
  end

  // ----------------------------------------------------------------------------
  // Sums and rounding
  // ----------------------------------------------------------------------------

  localparam logic signed [32:0] HALF = (SHIFT > 0) ? 33'sd1 <<< (SHIFT - 1) : 33'sd0;

  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  assign sum_re = 33'(product_re_re) - 33'(product_im_im) + HALF;
  assign sum_im = 33'(product_re_im) + 33'(product_im_re) + HALF;

  always_ff @(posedge clk) begin
    if (load_result) begin
      p_re <= WIDTH'(sum_re >>> SHIFT);
      p_im <= WIDTH'(sum_im >>> SHIFT);
    end
  end

endmodule
