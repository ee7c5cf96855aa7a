// ==============================================================================
// acq_position.sv  keystone position accumulator for one bank
// ==============================================================================

module acq_position #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        start,
  input  logic        running,
  input  logic        reading,
  input  logic        bin_last,
  input  logic [12:0] scale,
  input  logic [7:0]  bin,
  output logic        rd_en,
  output logic [8:0]  rd_addr
);

  import acq_tables_pkg::keystone_coef;

  // ----------------------------------------------------------------------------
  // Position
  // ----------------------------------------------------------------------------

  logic [15:0] position;

  always_ff @(posedge clk) begin
    if (start || (running && bin_last)) begin
      position <= '0;
    end else if (running) begin
      position <= position + 16'(scale);
    end
  end

  // ----------------------------------------------------------------------------
  // Row of this bank
  // ----------------------------------------------------------------------------

  // The four taps are rows n0 - 1 to n0 + 2, one in each bank. This bank holds
  // tap (BANK + 1 - n0) mod 4, and its row lies in -1 to 10.
  logic [3:0] whole;
  logic [5:0] fraction;
  logic [1:0] tap;
  logic [4:0] row;
  logic [2:0] quad;
  logic       needed;

  assign whole    = position[15:12];
  assign fraction = position[11:6];
  assign tap      = BANK + 2'd1 - whole[1:0];
  assign row      = 5'(whole) + 5'(tap) - 5'd1;
  assign quad     = 3'(row >> 2);

  // A tap with a zero coefficient adds nothing, so its bank is not read
  assign needed  = keystone_coef(fraction, tap) != 10'sd0;
  assign rd_en   = reading && quad[2:1] == 2'b00 && needed;
  assign rd_addr = {quad[0], bin};

endmodule
