// ==============================================================================
// acq_delay_line.sv  flip-flop delay line with a ring pointer
// ==============================================================================

module acq_delay_line #(
  parameter int DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // The line holds DEPTH words: a staging register, a ring of DEPTH - 2 words
  // and the output register. Only three words change on an advance, which
  // keeps the switching of the long lines low.
  localparam int WORDS        = DEPTH - 2;
  localparam int POINTER_BITS = (WORDS > 1) ? $clog2(WORDS) : 1;
  localparam int LAST         = WORDS - 1;

  logic [31:0]             staged;
  logic [31:0]             ring [WORDS];
  logic [POINTER_BITS-1:0] pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (advance) begin
      if (pointer == POINTER_BITS'(LAST)) begin
        pointer <= '0;
      end else begin
        pointer <= pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      staged        <= write_data;
      ring[pointer] <= staged;
      read_data     <= ring[pointer];
    end
  end

endmodule
