// ==============================================================================
// interpolator_miter.sv  two interpolators clocked apart in reset
// ==============================================================================

module interpolator_miter (
  input logic            clk,
  input logic            rst_n,
  input logic            enable_a,
  input logic            enable_b,
  input logic            scan_en,
  input logic            load_a,
  input logic            load_b,
  input logic [5:0]      fraction_a,
  input logic [5:0]      fraction_b,
  input logic [3:0][9:0] tap_re_a,
  input logic [3:0][9:0] tap_re_b,
  input logic [3:0][9:0] tap_im_a,
  input logic [3:0][9:0] tap_im_b
);

  logic       clk_a;
  logic       clk_b;
  logic       valid_a;
  logic [9:0] result_re_a;
  logic [9:0] result_im_a;
  logic       valid_b;
  logic [9:0] result_re_b;
  logic [9:0] result_im_b;

  acq_clock_gate u_gate_a (
    .clk     (clk),
    .enable  (enable_a),
    .scan_en (scan_en),
    .gclk    (clk_a)
  );

  acq_clock_gate u_gate_b (
    .clk     (clk),
    .enable  (enable_b),
    .scan_en (scan_en),
    .gclk    (clk_b)
  );

  acq_interpolator u_a (
    .clk          (clk_a),
    .rst_n        (rst_n),
    .load         (load_a),
    .fraction     (fraction_a),
    .tap_re       (tap_re_a),
    .tap_im       (tap_im_a),
    .result_valid (valid_a),
    .result_re    (result_re_a),
    .result_im    (result_im_a)
  );

  acq_interpolator u_b (
    .clk          (clk_b),
    .rst_n        (rst_n),
    .load         (load_b),
    .fraction     (fraction_b),
    .tap_re       (tap_re_b),
    .tap_im       (tap_im_b),
    .result_valid (valid_b),
    .result_re    (result_re_b),
    .result_im    (result_im_b)
  );

  // ----------------------------------------------------------------------------
  // Premises
  // ----------------------------------------------------------------------------

  // The clock is free. The reset is low until its first edge, and while the
  // reset is high both gates hold the same enable, so both interpolators take
  // the same edges. The loads take the same inputs.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);

      // Registers that load only with load start from the same values
      assume (u_a.coef_outer == u_b.coef_outer);
      assume (u_a.coef_inner == u_b.coef_inner);
      assume (u_a.sample_re == u_b.sample_re);
      assume (u_a.sample_im == u_b.sample_im);
    end
    assume (!rst_n || u_gate_a.u_cell.enable_latched == u_gate_b.u_cell.enable_latched);
    assume (load_a == load_b);
    assume (rst_n || !load_a);
    assume (!load_a || (fraction_a == fraction_b && tap_re_a == tap_re_b && tap_im_a == tap_im_b));
  end

  // ----------------------------------------------------------------------------
  // Pipeline
  // ----------------------------------------------------------------------------

  always_comb begin
    coefficients : assert (u_a.coef_outer == u_b.coef_outer && u_a.coef_inner == u_b.coef_inner);
    samples : assert (u_a.sample_re == u_b.sample_re && u_a.sample_im == u_b.sample_im);
    stage_valid : assert (u_a.stage_valid == u_b.stage_valid);

    // Product and sum registers load at every edge, so they agree only behind
    // their valid flags.
    products : assert (!u_a.stage_valid[1] ||
                       (u_a.outer_re == u_b.outer_re && u_a.outer_im == u_b.outer_im &&
                        u_a.high_re == u_b.high_re && u_a.high_im == u_b.high_im &&
                        u_a.low_re == u_b.low_re && u_a.low_im == u_b.low_im));
    pairs : assert (!u_a.stage_valid[2] || (u_a.pair_re == u_b.pair_re && u_a.pair_im == u_b.pair_im));
  end

  // ----------------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------------

  always_comb begin
    result_valid : assert (valid_a == valid_b);
    result_valid_in_reset : assert (rst_n || !valid_a);
    result_data : assert (!valid_a || (result_re_a == result_re_b && result_im_a == result_im_b));
  end

endmodule
