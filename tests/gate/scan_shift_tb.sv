// ==============================================================================
// scan_shift_tb.sv  shift test of every scan chain
// ==============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam int  MAX_LENGTH  = 4096;
  localparam real SHIFT_HALF  = 25.0;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  logic        clk       = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        rst_n     = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        scan_en   = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;
  logic        res_valid;
  logic [31:0] res_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  sorsogon_acq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .smp_valid (1'b0),
    .smp_i     (4'h0),
    .smp_q     (4'h0),
    .rep_valid (1'b0),
    .rep_data  (2'b00),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (1'b0),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'h00),
    .reg_wdata (32'h0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both clock ports carry the 20 MHz shift clock, in phase.
  always #(SHIFT_HALF) clk = ~clk;
  always @(clk) reg_clk = clk;

  // ----------------------------------------------------------------------------
  // Chain lengths
  // ----------------------------------------------------------------------------

  int length [CHAINS];
  int longest;
  int errors;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "SCAN FAIL no length for chain %0d", chain);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "SCAN FAIL chain %0d length %0d out of range", chain, length[chain]);
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // Each chain gets its own pseudo-random sequence. After its length in
  // cycles, scan_out must repeat scan_in, and the run lasts until every flop
  // of the longest chain has been replaced once.
  bit [31:0] lfsr [CHAINS];
  bit        sent [CHAINS][2 * MAX_LENGTH + 16];

  initial begin
    int cycles;
    int compared [CHAINS];

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]     = 32'h1F2E_3D4C ^ (32'h9E37_79B9 * (chain + 1));
      compared[chain] = 0;
    end
    #1;
    cycles = 2 * longest + 16;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            errors++;
            if (errors <= 20)
              $error("SCAN FAIL chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], sent[chain][cycle - length[chain]]);
          end
          compared[chain]++;
        end
        lfsr[chain]       = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain]    = lfsr[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d  length %5d  bits compared %5d", chain, length[chain], compared[chain]);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
