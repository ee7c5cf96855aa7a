// ==============================================================================
// acq_result.sv  report sequencer and result bus
// ==============================================================================

module acq_result #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [15:0]          threshold,
  input  logic [LANES*8-1:0]   cap,
  input  logic [2:0]           dwell_number,
  input  logic [LANES*16-1:0]  peak_value,
  input  logic [LANES*8-1:0]   peak_c,
  input  logic [LANES*3-1:0]   peak_b,
  output logic [LANES-1:0]     rd_en,
  output logic                 rd_sel,
  output logic [8:0]           rd_addr,
  input  logic [LANES-1:0]     rd_valid,
  input  logic [LANES*32-1:0]  rd_data,
  output logic                 busy,
  output logic                 capped,
  output logic                 res_valid,
  output logic [31:0]          res_data,
  input  logic                 res_ready
);

  // ----------------------------------------------------------------------------
  // Lane inputs
  // ----------------------------------------------------------------------------

  // A scan index is {lane, c, surface, word}, which is the report order of
  // the reads. Lane 1 of a one-lane build reads as zero and is never reached.
  localparam logic [10:0] LAST_INDEX = 11'(LANES * 1024 - 1);

  logic [15:0] lane_peak_value [2];
  logic [7:0]  lane_peak_c     [2];
  logic [2:0]  lane_peak_b     [2];
  logic [7:0]  lane_cap        [2];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    if (l < LANES) begin : g_used
      assign lane_peak_value[l] = peak_value[l * 16 +: 16];
      assign lane_peak_c[l]     = peak_c[l * 8 +: 8];
      assign lane_peak_b[l]     = peak_b[l * 3 +: 3];
      assign lane_cap[l]        = cap[l * 8 +: 8];
    end else begin : g_unused
      assign lane_peak_value[l] = '0;
      assign lane_peak_c[l]     = '0;
      assign lane_peak_b[l]     = '0;
      assign lane_cap[l]        = '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Read requests
  // ----------------------------------------------------------------------------

  logic        request_valid;
  logic [10:0] request_index;
  logic        issue_more;
  logic [10:0] issue_index;
  logic        issue;
  logic        replay;
  logic [10:0] expected_index;
  logic [2:0]  queue_count;

  // Reads stop while fewer than two queue entries are free, so a full queue
  // stalls the scan instead of replaying reads that cannot be taken.
  assign issue = issue_more && !replay && queue_count <= 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_index <= '0;
      issue_more    <= 1'b0;
      issue_index   <= '0;
    end else begin
      request_valid <= issue;
      if (start) begin
        issue_more  <= 1'b1;
        issue_index <= '0;
      end else if (replay) begin
        issue_more  <= 1'b1;
        issue_index <= expected_index;
      end else if (issue) begin
        request_index <= issue_index;
        issue_more    <= issue_index != LAST_INDEX;
        issue_index   <= issue_index + 11'd1;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_read
    assign rd_en[l] = request_valid && request_index[10] == 1'(l);
  end

  assign rd_sel  = request_index[1];
  assign rd_addr = {request_index[9:2], request_index[0]};

  // ----------------------------------------------------------------------------
  // Returned words
  // ----------------------------------------------------------------------------

  // A replay drops every read still in flight. Reads return in order, so the
  // next live word always belongs to expected_index.
  logic [2:0]  flight;
  logic        return_valid;
  logic [31:0] return_data;
  logic [31:0] lane_data;

  always_comb begin
    lane_data = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_data = lane_data | (rd_data[l * 32 +: 32] & {32{rd_valid[l]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight       <= '0;
      return_valid <= 1'b0;
    end else if (start || replay) begin
      flight       <= '0;
      return_valid <= 1'b0;
    end else begin
      flight       <= {flight[1:0], request_valid};
      return_valid <= flight[2];
    end
  end

  always_ff @(posedge clk) begin
    if (flight[2]) begin
      return_data <= lane_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Cell selection
  // ----------------------------------------------------------------------------

  logic        scan_lane;
  logic [7:0]  scan_c;
  logic [2:0]  even_bin;
  logic [2:0]  odd_bin;
  logic [15:0] even_cell;
  logic [15:0] odd_cell;
  logic [7:0]  sent;
  logic        below_cap;
  logic        below_cap_after_one;
  logic        even_qualifies;
  logic        odd_qualifies;
  logic        send_even;
  logic        send_odd;
  logic        capped_even;
  logic        capped_odd;
  logic [1:0]  records;
  logic        accept;

  assign scan_lane = expected_index[10];
  assign scan_c    = expected_index[9:2];
  assign even_bin  = {expected_index[1:0], 1'b0};
  assign odd_bin   = {expected_index[1:0], 1'b1};
  assign even_cell = return_data[15:0];
  assign odd_cell  = return_data[31:16];

  // The peak cell was sent first and is skipped here
  assign even_qualifies = even_cell >= threshold
                          && !(scan_c == lane_peak_c[scan_lane] && even_bin == lane_peak_b[scan_lane]);
  assign odd_qualifies  = odd_cell >= threshold
                          && !(scan_c == lane_peak_c[scan_lane] && odd_bin == lane_peak_b[scan_lane]);

  assign below_cap           = sent < lane_cap[scan_lane];
  assign below_cap_after_one = 9'(sent) + 9'd1 < 9'(lane_cap[scan_lane]);

  assign send_even   = even_qualifies && below_cap;
  assign send_odd    = odd_qualifies && (send_even ? below_cap_after_one : below_cap);
  assign capped_even = even_qualifies && !send_even;
  assign capped_odd  = odd_qualifies && !send_odd;
  assign records     = {1'b0, send_even} + {1'b0, send_odd};

  // The room test leaves out this cycle's pop, which keeps res_ready off
  // the replay path.
  assign replay = return_valid && 3'(records) > 3'd4 - queue_count;
  assign accept = return_valid && !replay;

  logic        scan_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_index <= '0;
      sent           <= '0;
      scan_done      <= 1'b0;
    end else if (start) begin
      expected_index <= '0;
      sent           <= '0;
      scan_done      <= 1'b0;
    end else if (accept) begin
      expected_index <= expected_index + 11'd1;
      if (expected_index[9:0] == 10'h3FF) begin
        sent <= '0;
      end else begin
        sent <= sent + 8'(records);
      end
      if (expected_index == LAST_INDEX) begin
        scan_done <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Capped count
  // ----------------------------------------------------------------------------

  // At most two cells a cycle go over a cap and one pulse a cycle leaves, so
  // the backlog is counted. It cannot pass the 4,094 cells of one report.
  logic [11:0] capped_backlog;
  logic [11:0] capped_added;

  assign capped_added = capped_backlog + 12'(capped_even && accept) + 12'(capped_odd && accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capped_backlog <= '0;
      capped         <= 1'b0;
    end else begin
      capped <= capped_backlog != '0;
      if (capped_backlog != '0) begin
        capped_backlog <= capped_added - 12'd1;
      end else begin
        capped_backlog <= capped_added;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Record queue
  // ----------------------------------------------------------------------------

  function automatic logic [28:0] peak_record(input logic l);
    return {1'b1, 1'(l), lane_peak_b[l], lane_peak_c[l], lane_peak_value[l]};
  endfunction

  logic        push_first;
  logic        push_second;
  logic [28:0] first_record;
  logic [28:0] second_record;
  logic [28:0] even_record;
  logic [28:0] odd_record;
  logic [28:0] head;
  logic        pop;

  assign even_record = {1'b0, scan_lane, even_bin, scan_c, even_cell};
  assign odd_record  = {1'b0, scan_lane, odd_bin, scan_c, odd_cell};

  always_comb begin
    if (start) begin
      push_first    = 1'b1;
      push_second   = LANES > 1;
      first_record  = peak_record(1'b0);
      second_record = peak_record(1'b1);
    end else begin
      push_first    = accept && records != 2'd0;
      push_second   = accept && records == 2'd2;
      first_record  = send_even ? even_record : odd_record;
      second_record = odd_record;
    end
  end

  acq_record_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push_first  (push_first),
    .push_second (push_second),
    .first_data  (first_record),
    .second_data (second_record),
    .pop         (pop),
    .head        (head),
    .count       (queue_count)
  );

  // ----------------------------------------------------------------------------
  // Result bus
  // ----------------------------------------------------------------------------

  assign pop = queue_count != 3'd0 && (!res_valid || res_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (pop) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      res_data <= {head[28:16], dwell_number, head[15:0]};
    end
  end

  // ----------------------------------------------------------------------------
  // Busy
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (scan_done && queue_count == 3'd0 && (!res_valid || res_ready) && capped_backlog == '0) begin
      busy <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      start_when_idle : assert (!start || !busy) else $error("%m: report start while busy");
    end
  end

endmodule
