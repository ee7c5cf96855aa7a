// ==============================================================================
// acq_row_writer.sv  block floating point row writer
// ==============================================================================

module acq_row_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        inverse_rows,
  input  logic [5:0]  ref_exp,
  input  logic        wr_valid,
  input  logic [2:0]  wr_row,
  input  logic [7:0]  wr_k,
  input  logic        wr_first,
  input  logic        wr_last,
  input  logic [31:0] wr_re,
  input  logic [31:0] wr_im,
  output logic        word_valid,
  output logic [2:0]  word_row,
  output logic [7:0]  word_k,
  output logic        word_last,
  output logic [5:0]  word_exp,
  output logic [9:0]  word_re,
  output logic [9:0]  word_im
);

  // ----------------------------------------------------------------------------
  // Headroom of the incoming word
  // ----------------------------------------------------------------------------

  // The two parts are folded to their magnitude bits and ORed, because the
  // wider of the two sets the shift. A set bit at position 9 + i needs a
  // shift of i + 1 to fit the 10-bit mantissa.
  logic [21:0] magnitude;
  logic [4:0]  need;
  logic [4:0]  shift_next;

  always_comb begin
    magnitude = (wr_re[30:9] ^ {22{wr_re[31]}}) | (wr_im[30:9] ^ {22{wr_im[31]}});
    need = 5'd0;
    for (int i = 0; i < 22; i++) begin
      if (magnitude[i]) begin
        need = 5'(i + 1);
      end
    end
  end

  // Running exponent offset
  logic [4:0] shift;

  assign shift_next = (wr_first || need > shift) ? need : shift;

  // ----------------------------------------------------------------------------
  // Word register
  // ----------------------------------------------------------------------------

  logic signed [31:0] value_re;
  logic signed [31:0] value_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      shift     <= shift_next;
      value_re  <= wr_re;
      value_im  <= wr_im;
      word_row  <= wr_row;
      word_k    <= wr_k;
      word_last <= wr_last;
    end
  end

  // ----------------------------------------------------------------------------
  // Mantissa and exponent
  // ----------------------------------------------------------------------------

  logic [5:0] base_exp;

  assign word_re = 10'(value_re >>> shift);
  assign word_im = 10'(value_im >>> shift);

  assign base_exp = inverse_rows ? ref_exp + 6'd4 : 6'd0;
  assign word_exp = base_exp + 6'(shift);

endmodule
