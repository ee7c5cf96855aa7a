// ==============================================================================
// clock.v  formal top with the main clock toggling every step
// ==============================================================================

module formal_top (
  input         rst_n,
  input         reg_clk,
  input         reg_rst_n,
  input         smp_valid,
  input  [3:0]  smp_i,
  input  [3:0]  smp_q,
  input         rep_valid,
  input  [1:0]  rep_data,
  input         res_ready,
  input         reg_req,
  input         reg_we,
  input  [7:0]  reg_addr,
  input  [31:0] reg_wdata,
  input         scan_en,
  input         scan_mode,
  input  [7:0]  scan_in
);

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  sorsogon_acq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .rep_valid (rep_valid),
    .rep_data  (rep_data),
    .res_valid (),
    .res_data  (),
    .res_ready (res_ready),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  ()
  );

endmodule
