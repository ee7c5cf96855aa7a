// ==============================================================================
// acq_regs.sv  register bank in the main clock domain
// ==============================================================================

module acq_regs #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               req_async,
  input  logic               we,
  input  logic [7:0]         addr,
  input  logic [31:0]        wdata,
  output logic               ack,
  output logic [31:0]        rdata,

  output logic               enable,
  output logic               replica_cmd,
  output logic [3:0]         dwell_len,
  output logic [11:0]        slope,
  output logic [LANES*6-1:0] rate,
  output logic [6:0]         power_shift,
  output logic [15:0]        rpt_threshold,
  output logic [LANES*8-1:0] rpt_cap,

  input  logic               dwell_start,
  input  logic               rpt_latch,

  input  logic [3:0]         state,
  input  logic               report_busy,
  input  logic               code_loaded,
  input  logic [3:0]         dwell_index,
  input  logic               refused,
  input  logic               lost,
  input  logic               capped,
  input  logic               rep_dropped,
  input  logic               dwell_done,
  input  logic [15:0]        search_cycles,
  input  logic               search_valid
);

  // ----------------------------------------------------------------------------
  // Addresses and reset values
  // ----------------------------------------------------------------------------

  localparam logic [7:0] ADDR_CTRL          = 8'h00;
  localparam logic [7:0] ADDR_STATUS        = 8'h01;
  localparam logic [7:0] ADDR_FLAGS         = 8'h02;
  localparam logic [7:0] ADDR_DWELL_LEN     = 8'h03;
  localparam logic [7:0] ADDR_THRESHOLD     = 8'h04;
  localparam logic [7:0] ADDR_CAP           = 8'h05;
  localparam logic [7:0] ADDR_KS_SLOPE      = 8'h06;
  localparam logic [7:0] ADDR_RATE          = 8'h07;
  localparam logic [7:0] ADDR_POWER_SHIFT   = 8'h08;
  localparam logic [7:0] ADDR_LOST          = 8'h09;
  localparam logic [7:0] ADDR_CAPPED        = 8'h0A;
  localparam logic [7:0] ADDR_REP_DROPPED   = 8'h0B;
  localparam logic [7:0] ADDR_DWELLS        = 8'h0C;
  localparam logic [7:0] ADDR_SEARCH_CYCLES = 8'h0D;
  localparam logic [7:0] ADDR_ID            = 8'h0E;

  localparam logic [3:0]         RESET_DWELL_LEN   = 4'd1;
  localparam logic [15:0]        RESET_THRESHOLD   = 16'hFFFF;
  localparam logic [LANES*8-1:0] RESET_CAP         = {LANES{8'h10}};
  localparam logic [6:0]         RESET_POWER_SHIFT = 7'h20;
  localparam logic [15:0]        ID_CODE           = 16'h534F;

  // ----------------------------------------------------------------------------
  // Request handshake
  // ----------------------------------------------------------------------------

  // The acknowledge is the synchronized request one cycle late, so an access
  // is the one cycle in which the two differ.
  logic req_sync;
  logic access;
  logic write;

  acq_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_async),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  assign access = req_sync && !ack;
  assign write  = access && we;

  // ----------------------------------------------------------------------------
  // Control and flags
  // ----------------------------------------------------------------------------

  logic replica_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable          <= 1'b0;
      replica_cmd     <= 1'b0;
      replica_refused <= 1'b0;
    end else begin
      if (write && (addr == ADDR_CTRL)) begin
        enable <= wdata[0];
      end
      replica_cmd <= write && (addr == ADDR_CTRL) && wdata[1];

      if (refused) begin
        replica_refused <= 1'b1;
      end else if (write && (addr == ADDR_FLAGS) && wdata[0]) begin
        replica_refused <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Configuration: shadow, active and report copies
  // ----------------------------------------------------------------------------

  logic [3:0]         dwell_len_shadow;
  logic [15:0]        threshold_shadow;
  logic [LANES*8-1:0] cap_shadow;
  logic [11:0]        slope_shadow;
  logic [LANES*6-1:0] rate_shadow;
  logic [6:0]         power_shift_shadow;
  logic [15:0]        threshold_active;
  logic [LANES*8-1:0] cap_active;
  logic [LANES*8-1:0] cap_written;
  logic [LANES*6-1:0] rate_written;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      cap_written[lane*8 +: 8]  = wdata[lane*8 +: 8];
      rate_written[lane*6 +: 6] = wdata[lane*8 +: 6];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_len_shadow   <= RESET_DWELL_LEN;
      threshold_shadow   <= RESET_THRESHOLD;
      cap_shadow         <= RESET_CAP;
      slope_shadow       <= '0;
      rate_shadow        <= '0;
      power_shift_shadow <= RESET_POWER_SHIFT;
    end else if (write) begin
      case (addr)
        ADDR_DWELL_LEN:   dwell_len_shadow   <= wdata[3:0];
        ADDR_THRESHOLD:   threshold_shadow   <= wdata[15:0];
        ADDR_CAP:         cap_shadow         <= cap_written;
        ADDR_KS_SLOPE:    slope_shadow       <= wdata[11:0];
        ADDR_RATE:        rate_shadow        <= rate_written;
        ADDR_POWER_SHIFT: power_shift_shadow <= wdata[6:0];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_len        <= RESET_DWELL_LEN;
      threshold_active <= RESET_THRESHOLD;
      cap_active       <= RESET_CAP;
      slope            <= '0;
      rate             <= '0;
      power_shift      <= RESET_POWER_SHIFT;
    end else if (dwell_start) begin
      dwell_len        <= dwell_len_shadow;
      threshold_active <= threshold_shadow;
      cap_active       <= cap_shadow;
      slope            <= slope_shadow;
      rate             <= rate_shadow;
      power_shift      <= power_shift_shadow;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_threshold <= RESET_THRESHOLD;
      rpt_cap       <= RESET_CAP;
    end else if (rpt_latch) begin
      rpt_threshold <= threshold_active;
      rpt_cap       <= cap_active;
    end
  end

  // ----------------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------------

  logic [15:0] lost_count;
  logic [15:0] capped_count;
  logic [15:0] dropped_count;
  logic [15:0] dwell_count;
  logic [15:0] search_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count    <= '0;
      capped_count  <= '0;
      dropped_count <= '0;
      dwell_count   <= '0;
      search_count  <= '0;
    end else begin
      if (lost && (lost_count != 16'hFFFF)) begin
        lost_count <= lost_count + 16'd1;
      end
      if (capped && (capped_count != 16'hFFFF)) begin
        capped_count <= capped_count + 16'd1;
      end
      if (rep_dropped && (dropped_count != 16'hFFFF)) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (dwell_done) begin
        dwell_count <= dwell_count + 16'd1;
      end
      if (search_valid) begin
        search_count <= search_cycles;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [31:0] cap_read;
  logic [31:0] rate_read;

  always_comb begin
    cap_read  = '0;
    rate_read = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      cap_read[lane*8 +: 8]  = cap_shadow[lane*8 +: 8];
      rate_read[lane*8 +: 6] = rate_shadow[lane*6 +: 6];
    end
  end

  always_comb begin
    case (addr)
      ADDR_CTRL:          read_value = {31'd0, enable};
      ADDR_STATUS:        read_value = {20'd0, dwell_index, 2'd0, code_loaded, report_busy, state};
      ADDR_FLAGS:         read_value = {31'd0, replica_refused};
      ADDR_DWELL_LEN:     read_value = {28'd0, dwell_len_shadow};
      ADDR_THRESHOLD:     read_value = {16'd0, threshold_shadow};
      ADDR_CAP:           read_value = cap_read;
      ADDR_KS_SLOPE:      read_value = {20'd0, slope_shadow};
      ADDR_RATE:          read_value = rate_read;
      ADDR_POWER_SHIFT:   read_value = {25'd0, power_shift_shadow};
      ADDR_LOST:          read_value = {16'd0, lost_count};
      ADDR_CAPPED:        read_value = {16'd0, capped_count};
      ADDR_REP_DROPPED:   read_value = {16'd0, dropped_count};
      ADDR_DWELLS:        read_value = {16'd0, dwell_count};
      ADDR_SEARCH_CYCLES: read_value = {16'd0, search_count};
      ADDR_ID:            read_value = {ID_CODE, 12'd0, 4'(LANES)};
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (access) begin
      rdata <= read_value;
    end
  end

endmodule
