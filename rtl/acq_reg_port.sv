// ==============================================================================
// acq_reg_port.sv  register port front end in reg_clk
// ==============================================================================

module acq_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_q,
  output logic        we_q,
  output logic [7:0]  addr_q,
  output logic [31:0] wdata_q,
  input  logic        ack_main,
  input  logic [31:0] rdata_main
);

  // ----------------------------------------------------------------------------
  // Acknowledge synchronizer
  // ----------------------------------------------------------------------------

  // The synchronizer resets to 1, so that after a reset of this domain no
  // request is accepted until the main domain has dropped its acknowledge.
  logic ack_sync;
  logic accept;
  logic answer;

  acq_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_main),
    .q     (ack_sync)
  );

  assign accept = reg_req && !req_q && !ack_sync;
  assign answer = reg_req && req_q && ack_sync && !reg_ack;

  // ----------------------------------------------------------------------------
  // Request
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else if (!reg_req) begin
      req_q <= 1'b0;
    end else if (accept) begin
      req_q <= 1'b1;
    end
  end

  // These registers have no reset, so that a request that the main domain has
  // already sampled completes with its own address and data.
  always_ff @(posedge clk) begin
    if (accept) begin
      we_q    <= reg_we;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // ----------------------------------------------------------------------------
  // Acknowledge and read data
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (!reg_req || !ack_sync) begin
        reg_ack <= 1'b0;
      end else if (answer) begin
        reg_ack <= 1'b1;
      end

      if (answer) begin
        reg_rdata <= rdata_main;
      end
    end
  end

endmodule
