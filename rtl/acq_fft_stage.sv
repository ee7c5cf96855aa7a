// ==============================================================================
// acq_fft_stage.sv  radix-2^2 stage with its twiddle multiplier
// ==============================================================================

module acq_fft_stage
  import acq_tables_pkg::*;
#(
  parameter int         STAGE = 1,
  parameter logic [7:0] START = 8'd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               advance,
  input  logic               in_inverse,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_inverse,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int SPAN    = 256 >> (2 * (STAGE - 1));
  localparam int QUARTER = SPAN / 4;
  localparam int BITS    = $clog2(SPAN);

  // Lag in advances behind the input word of the word that each mode select
  // serves: the second butterfly and the twiddle register.
  localparam int ROUND_LAG   = 1 + SPAN / 2;
  localparam int TWIDDLE_LAG = 1 + 3 * QUARTER;

  localparam logic [BITS-1:0] SECOND_START = BITS'(int'(START) - 1 - SPAN / 2);

  // ----------------------------------------------------------------------------
  // Positions
  // ----------------------------------------------------------------------------

  // position: block position of the input word
  // second_position: group position of the word entering the second butterfly
  logic [7:0]      position;
  logic [BITS-1:0] second_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position        <= START;
      second_position <= SECOND_START;
    end else if (clear) begin
      position        <= START;
      second_position <= SECOND_START;
    end else if (advance) begin
      position        <= position + 8'd1;
      second_position <= second_position + 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Block mode
  // ----------------------------------------------------------------------------

  // Each block keeps the mode of its first word. Words of the previous block
  // are still in the stage for the first lag advances of a block, so the
  // previous mode is kept as well. The next stage takes the mode when the
  // first word of the block reaches it, long after mode_current has changed.
  logic mode_current;
  logic mode_previous;
  logic round_inverse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_current  <= 1'b0;
      mode_previous <= 1'b0;
    end else if (advance && (position == 8'd0)) begin
      mode_current  <= in_inverse;
      mode_previous <= mode_current;
    end
  end

  assign round_inverse = ((position == 8'd0) || (position >= 8'(ROUND_LAG))) ? mode_current : mode_previous;
  assign out_inverse   = mode_current;

  // ----------------------------------------------------------------------------
  // First butterfly
  // ----------------------------------------------------------------------------

  // The fourth quarter is stored already turned by -j (forward) or +j
  // (inverse), by the choice of the subtraction operands.
  logic                      first_combine;
  logic                      first_turn;
  logic signed [15:0]        first_line_re;
  logic signed [15:0]        first_line_im;
  logic signed [15:0]        minuend_re;
  logic signed [15:0]        minuend_im;
  logic signed [15:0]        subtrahend_re;
  logic signed [15:0]        subtrahend_im;
  logic signed [15:0]        first_store_re;
  logic signed [15:0]        first_store_im;
  logic signed [15:0]        first_re;
  logic signed [15:0]        first_im;

  assign first_combine = position[BITS-1];
  assign first_turn = position[BITS-1] && position[BITS-2];

  always_comb begin
    minuend_re    = first_line_re;
    subtrahend_re = in_re;
    minuend_im    = first_line_im;
    subtrahend_im = in_im;
    if (first_turn && !mode_current) begin
      minuend_re    = first_line_im;
      subtrahend_re = in_im;
      minuend_im    = in_re;
      subtrahend_im = first_line_re;
    end else if (first_turn) begin
      minuend_re    = in_im;
      subtrahend_re = first_line_im;
      minuend_im    = first_line_re;
      subtrahend_im = in_re;
    end
  end

  assign first_store_re = first_combine ? minuend_re - subtrahend_re : in_re;
  assign first_store_im = first_combine ? minuend_im - subtrahend_im : in_im;

  always_ff @(posedge clk) begin
    if (advance) begin
      first_re <= first_combine ? first_line_re + in_re : first_line_re;
      first_im <= first_combine ? first_line_im + in_im : first_line_im;
    end
  end

  // ----------------------------------------------------------------------------
  // Second butterfly
  // ----------------------------------------------------------------------------

  // Inverse blocks take rnd(y, 1) on the 17-bit sum and difference. The
  // difference is stored already rounded and leaves the line unchanged.
  logic               second_combine;
  logic signed [15:0] second_line_re;
  logic signed [15:0] second_line_im;
  logic        [16:0] sum_re;
  logic        [16:0] sum_im;
  logic        [16:0] difference_re;
  logic        [16:0] difference_im;
  logic signed [15:0] sum_scaled_re;
  logic signed [15:0] sum_scaled_im;
  logic signed [15:0] difference_scaled_re;
  logic signed [15:0] difference_scaled_im;
  logic signed [15:0] second_store_re;
  logic signed [15:0] second_store_im;
  logic signed [15:0] second_re;
  logic signed [15:0] second_im;

  assign second_combine = second_position[BITS-2];

  assign sum_re        = {second_line_re[15], second_line_re} + {first_re[15], first_re} + 17'(round_inverse);
  assign sum_im        = {second_line_im[15], second_line_im} + {first_im[15], first_im} + 17'(round_inverse);
  assign difference_re = {second_line_re[15], second_line_re} - {first_re[15], first_re} + 17'(round_inverse);
  assign difference_im = {second_line_im[15], second_line_im} - {first_im[15], first_im} + 17'(round_inverse);

  assign sum_scaled_re        = round_inverse ? sum_re[16:1]        : sum_re[15:0];
  assign sum_scaled_im        = round_inverse ? sum_im[16:1]        : sum_im[15:0];
  assign difference_scaled_re = round_inverse ? difference_re[16:1] : difference_re[15:0];
  assign difference_scaled_im = round_inverse ? difference_im[16:1] : difference_im[15:0];

  assign second_store_re = second_combine ? difference_scaled_re : first_re;
  assign second_store_im = second_combine ? difference_scaled_im : first_im;

  always_ff @(posedge clk) begin
    if (advance) begin
      second_re <= second_combine ? sum_scaled_re : second_line_re;
      second_im <= second_combine ? sum_scaled_im : second_line_im;
    end
  end

  // ----------------------------------------------------------------------------
  // Delay lines
  // ----------------------------------------------------------------------------

  generate
    if (STAGE == 1) begin : g_first_memory
      acq_delay_memory u_first_line (
        .clk        (clk),
        .rst_n      (rst_n),
        .advance    (advance),
        .write_data ({first_store_re, first_store_im}),
        .read_data  ({first_line_re, first_line_im})
      );
    end else if (SPAN / 2 > 2) begin : g_first_ring
      acq_delay_line #(
        .DEPTH (SPAN / 2)
      ) u_first_line (
        .clk        (clk),
        .rst_n      (rst_n),
        .advance    (advance),
        .write_data ({first_store_re, first_store_im}),
        .read_data  ({first_line_re, first_line_im})
      );
    end else begin : g_first_pair
      logic signed [15:0] staged_re;
      logic signed [15:0] staged_im;

      always_ff @(posedge clk) begin
        if (advance) begin
          staged_re     <= first_store_re;
          staged_im     <= first_store_im;
          first_line_re <= staged_re;
          first_line_im <= staged_im;
        end
      end
    end

    if (QUARTER > 2) begin : g_second_ring
      acq_delay_line #(
        .DEPTH (QUARTER)
      ) u_second_line (
        .clk        (clk),
        .rst_n      (rst_n),
        .advance    (advance),
        .write_data ({second_store_re, second_store_im}),
        .read_data  ({second_line_re, second_line_im})
      );
    end else begin : g_second_single
      always_ff @(posedge clk) begin
        if (advance) begin
          second_line_re <= second_store_re;
          second_line_im <= second_store_im;
        end
      end
    end
  endgenerate

  // ----------------------------------------------------------------------------
  // Twiddle and output
  // ----------------------------------------------------------------------------

  generate
    if (STAGE < 4) begin : g_twiddle
      // Group position of the word whose twiddle is looked up
      localparam logic [BITS-1:0] TWIDDLE_START = BITS'(int'(START) - 3 * QUARTER);

      logic [BITS-1:0] twiddle_position;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          twiddle_position <= TWIDDLE_START;
        end else if (clear) begin
          twiddle_position <= TWIDDLE_START;
        end else if (advance) begin
          twiddle_position <= twiddle_position + 1'b1;
        end
      end

      // Exponent 0, 2i, i and 3i by quarter, taken every 4^(STAGE-1) entries
      localparam int STEP_BITS = BITS - 2;

      logic                 twiddle_inverse;
      logic [1:0]           quarter;
      logic [STEP_BITS-1:0] step;
      logic [7:0]           exponent;
      logic [7:0]           table_index;
      logic [7:0]           twiddle_index;
      logic signed [15:0]   twiddle_sin_value;
      logic signed [15:0]   twiddle_re;
      logic signed [15:0]   twiddle_im;

      assign twiddle_inverse = ((position == 8'd0) || (position >= 8'(TWIDDLE_LAG))) ? mode_current : mode_previous;

      assign quarter = twiddle_position[BITS-1:BITS-2];
      assign step    = twiddle_position[STEP_BITS-1:0];

      always_comb begin
        case (quarter)
          2'd0:    exponent = 8'd0;
          2'd1:    exponent = 8'(step) << 1;
          2'd2:    exponent = 8'(step);
          default: exponent = 8'(step) + (8'(step) << 1);
        endcase
      end

      assign table_index = exponent << (2 * (STAGE - 1));

      assign twiddle_sin_value = twiddle_sin(twiddle_index);

      always_ff @(posedge clk) begin
        if (advance) begin
          twiddle_index <= table_index;
          twiddle_re    <= twiddle_cos(twiddle_index);
          twiddle_im    <= twiddle_inverse ? twiddle_sin_value : -twiddle_sin_value;
        end
      end

      acq_cmul #(
        .SHIFT (14),
        .WIDTH (16)
      ) u_twiddle (
        .clk           (clk),
        .load_products (advance),
        .load_result   (advance),
        .a_re          (second_re),
        .a_im          (second_im),
        .b_re          (twiddle_re),
        .b_im          (twiddle_im),
        .p_re          (out_re),
        .p_im          (out_im)
      );
    end else begin : g_last
      assign out_re = second_re;
      assign out_im = second_im;
    end
  endgenerate

endmodule
