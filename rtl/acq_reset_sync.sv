// ==============================================================================
// acq_reset_sync.sv  reset synchronizer with scan bypass
// ==============================================================================

module acq_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // In scan mode the port drives the resets directly, so that they are
  // controllable from the tester.
  assign rst_out_n = scan_mode ? rst_in_n : reset_stage2;

endmodule
