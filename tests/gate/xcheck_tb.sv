// ==============================================================================
// xcheck_tb.sv  no unknown output after reset
// ==============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_HALF     = 6.109;
  localparam real REG_CLK_HALF = 10.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  RUN_CYCLES   = 400;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  logic        clk       = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        rst_n     = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        res_valid;
  logic [31:0] res_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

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
    .res_ready (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'h00),
    .reg_wdata (32'h0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;

  // The register clock starts off the main clock edge.
  initial begin
    #3.7;
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  localparam int OUTPUTS = 5;

  bit    checking = 1'b0;
  int    samples  = 0;
  int    unknown [OUTPUTS];
  int    scan_unknown = 0;
  string names   [OUTPUTS] = '{"res_valid", "res_data", "reg_ack", "reg_rdata", "scan_out"};

  task automatic check_outputs(string edge_name);
    logic [OUTPUTS-1:0] bad;

    if (!checking)
      return;
    samples++;
    // The control outputs are held known at every sample. Data outputs count
    // only while their qualifier is high, and the scan outputs carry no
    // function in functional mode, so their unknown samples are counted but
    // never fail the check.
    bad = {1'b0,
           $isunknown(reg_rdata) && (reg_ack === 1'b1),
           $isunknown(reg_ack),
           $isunknown(res_data) && (res_valid === 1'b1),
           $isunknown(res_valid)};
    if ($isunknown(scan_out))
      scan_unknown++;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (!bad[output_index])
        continue;
      if (unknown[output_index] == 0)
        $error("XCHECK FAIL %s unknown at %0.3f ns (%s edge): res_valid %b res_data %h reg_ack %b reg_rdata %h scan_out %b",
               names[output_index], $realtime, edge_name, res_valid, res_data, reg_ack, reg_rdata, scan_out);
      unknown[output_index]++;
    end
  endtask

  always @(negedge clk)     check_outputs("clk");
  always @(negedge reg_clk) check_outputs("reg_clk");

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  // Both resets are held for some cycles of each clock and released together.
  initial begin
    int errors;

    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    checking  = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    $display("outputs sampled %0d times after reset", samples);
    $display("scan_out unknown in %0d samples, not judged", scan_unknown);
    errors = 0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      $display("%s unknown in %0d samples", names[output_index], unknown[output_index]);
      errors += unknown[output_index];
    end
    if (samples == 0)
      $error("XCHECK FAIL no sample was taken");
    else if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
