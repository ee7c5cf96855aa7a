// ==============================================================================
// acq_result_tb.sv  unit testbench of the report sequencer
// ==============================================================================

`timescale 1ns / 1ps

module acq_result_tb #(
  parameter int LANES = 2
);

  localparam real   CLK_HALF     = 6.109;
  localparam string FOLDER       = "tests/cases/unit_acq_result/";
  localparam string PREFIX       = LANES == 1 ? "lanes1_" : "lanes2_";
  localparam int    CASES        = 10;
  localparam int    WORDS        = 1024;
  localparam int    RECORD_LIMIT = 8192;
  localparam int    STALL_CYCLES = 2000;
  localparam int    RESET_AFTER  = 40;
  localparam int    REPORT_LIMIT = 12000;
  localparam int    REPORT_SLACK = 40;

  localparam logic [2:0] READY_ALWAYS = 3'd0;
  localparam logic [2:0] READY_RANDOM = 3'd1;
  localparam logic [2:0] READY_STALL  = 3'd2;
  localparam logic [2:0] READY_RESET  = 3'd3;

  // ----------------------------------------------------------------------------
  // Clock and reset
  // ----------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ----------------------------------------------------------------------------
  // Unit under test
  // ----------------------------------------------------------------------------

  logic                 start        = 1'b0;
  logic [15:0]          threshold    = '0;
  logic [LANES*8-1:0]   cap          = '0;
  logic [2:0]           dwell_number = '0;
  logic [LANES*16-1:0]  peak_value   = '0;
  logic [LANES*8-1:0]   peak_c       = '0;
  logic [LANES*3-1:0]   peak_b       = '0;
  logic [LANES-1:0]     rd_valid     = '0;
  logic [LANES*32-1:0]  rd_data      = '0;
  logic                 ready_plan   = 1'b0;
  logic                 ready_glitch = 1'b0;
  logic                 res_ready;

  logic [LANES-1:0]     rd_en;
  logic                 rd_sel;
  logic [8:0]           rd_addr;
  logic                 busy;
  logic                 capped;
  logic                 res_valid;
  logic [31:0]          res_data;

  assign res_ready = ready_plan ^ ready_glitch;

  acq_result #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .threshold    (threshold),
    .cap          (cap),
    .dwell_number (dwell_number),
    .peak_value   (peak_value),
    .peak_c       (peak_c),
    .peak_b       (peak_b),
    .rd_en        (rd_en),
    .rd_sel       (rd_sel),
    .rd_addr      (rd_addr),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .busy         (busy),
    .capped       (capped),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready)
  );

  // ----------------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------------

  logic [39:0] params   [CASES];
  logic [26:0] peaks    [CASES * LANES];
  logic [31:0] surfaces [CASES * LANES * WORDS];
  logic [31:0] counts   [CASES];
  logic [31:0] records  [RECORD_LIMIT];

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Lane read ports
  // ----------------------------------------------------------------------------

  // Each lane answers a read three cycles after the request, as the lane's
  // report port does. Data outside a valid cycle is random, so that a word
  // taken at the wrong time shows.
  int               current    = 0;
  int               read_count = 0;
  logic [LANES-1:0] request_en   [2];
  logic             request_sel  [2];
  logic [8:0]       request_addr [2];

  always @(posedge clk) begin
    request_en[0]   <= rd_en;
    request_sel[0]  <= rd_sel;
    request_addr[0] <= rd_addr;
    request_en[1]   <= request_en[0];
    request_sel[1]  <= request_sel[0];
    request_addr[1] <= request_addr[0];
    rd_valid        <= request_en[1];
    for (int l = 0; l < LANES; l++) begin
      if (request_en[1][l]) begin
        rd_data[l * 32 +: 32] <= surfaces[(current * LANES + l) * WORDS + 512 * int'(request_sel[1])
                                          + int'(request_addr[1])];
      end else begin
        rd_data[l * 32 +: 32] <= $urandom;
      end
    end
    if (rst_n && $countones(rd_en) > 1) begin
      fail("reads of two lanes in one cycle");
    end
    if (rst_n && rd_en != '0 && !busy) begin
      fail("surface read while the report is not busy");
    end
    if (rd_en != '0) begin
      read_count <= read_count + 1;
    end
  end

  // ----------------------------------------------------------------------------
  // Result bus monitor
  // ----------------------------------------------------------------------------

  int          record_base  = 0;
  int          received     = 0;
  int          capped_count = 0;
  logic        waiting      = 1'b0;
  logic [31:0] waiting_data = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (waiting && (res_valid !== 1'b1 || res_data !== waiting_data)) begin
        fail("record changed or withdrawn while waiting for res_ready");
      end
      if (res_valid === 1'b1 && res_ready) begin
        if (!busy) begin
          fail("record transferred while not busy");
        end
        if (res_data !== records[record_base + received]) begin
          fail($sformatf("case %0d record %0d is %08x, expected %08x", current, received,
                         res_data, records[record_base + received]));
        end
        received <= received + 1;
      end else if (res_valid !== 1'b0 && res_valid !== 1'b1) begin
        fail("res_valid is unknown");
      end
      if (capped === 1'b1) begin
        capped_count <= capped_count + 1;
      end
      waiting      <= res_valid === 1'b1 && !res_ready;
      waiting_data <= res_data;
    end else begin
      waiting <= 1'b0;
    end
  end

  // Flipping res_ready in the middle of a cycle must not reach the outputs
  logic        valid_before;
  logic [31:0] data_before;

  always @(negedge clk) begin
    valid_before = res_valid;
    data_before  = res_data;
    ready_glitch = 1'b1;
    #1;
    if (res_valid !== valid_before || res_data !== data_before) begin
      fail("res_ready reaches res_valid or res_data within a cycle");
    end
    ready_glitch = 1'b0;
  end

  // ----------------------------------------------------------------------------
  // Reports
  // ----------------------------------------------------------------------------

  task automatic load_case(input int index);
    logic [39:0] word;
    word         = params[index];
    threshold    <= word[15:0];
    dwell_number <= word[34:32];
    for (int l = 0; l < LANES; l++) begin
      cap[l * 8 +: 8]         <= word[16 + 8 * l +: 8];
      peak_value[l * 16 +: 16] <= peaks[index * LANES + l][26:11];
      peak_c[l * 8 +: 8]       <= peaks[index * LANES + l][10:3];
      peak_b[l * 3 +: 3]       <= peaks[index * LANES + l][2:0];
    end
  endtask

  task automatic set_ready(input logic [2:0] mode, input int since_start);
    case (mode)
      READY_ALWAYS: ready_plan <= 1'b1;
      READY_STALL:  ready_plan <= since_start < 50 || since_start >= 50 + STALL_CYCLES;
      default:      ready_plan <= $urandom_range(0, 9) < 6;
    endcase
  endtask

  // Runs one report. A reset case is cut off by a main reset after some
  // records, and the next report then starts in the first cycle after it.
  task automatic run_report(input int index, input bit at_once);
    logic [2:0] mode;
    int         expected_records;
    int         expected_capped;
    int         start_cycle;
    int         stall_reads;
    mode             = params[index][38:36];
    expected_records = int'(counts[index][31:16]);
    expected_capped  = int'(counts[index][15:0]);
    current          = index;
    received         = 0;
    capped_count     = 0;
    load_case(index);
    if (!at_once) begin
      @(posedge clk);
    end
    start       <= 1'b1;
    start_cycle = cycle;
    @(posedge clk);
    start <= 1'b0;
    for (int since = 0; ; since++) begin
      set_ready(mode, since);
      @(posedge clk);
      if (since > 0 && busy !== 1'b1) begin
        break;
      end
      if (mode == READY_STALL && since == STALL_CYCLES / 2) begin
        stall_reads = read_count;
      end
      if (mode == READY_STALL && since == STALL_CYCLES && read_count != stall_reads) begin
        fail($sformatf("case %0d: %0d surface reads while the full queue waits", index,
                       read_count - stall_reads));
      end
      if (since > REPORT_LIMIT) begin
        fail($sformatf("case %0d: report still busy after %0d cycles", index, REPORT_LIMIT));
        break;
      end
      if (mode == READY_RESET && received == RESET_AFTER) begin
        rst_n <= 1'b0;
        #1;
        if (res_valid !== 1'b0 || busy !== 1'b0 || capped !== 1'b0) begin
          fail("outputs not cleared at once by the main reset");
        end
        @(posedge clk);
        @(posedge clk);
        rst_n <= 1'b1;
        record_base += expected_records;
        $display("case %0d: reset after %0d of %0d records", index, received, expected_records);
        return;
      end
    end
    ready_plan <= 1'b1;
    repeat (8) @(posedge clk);
    if (received != expected_records) begin
      fail($sformatf("case %0d: %0d records, expected %0d", index, received, expected_records));
    end
    if (capped_count != expected_capped) begin
      fail($sformatf("case %0d: %0d capped pulses, expected %0d", index, capped_count, expected_capped));
    end
    $display("case %0d: %0d records, %0d capped, busy for %0d cycles", index, received, capped_count,
             cycle - start_cycle - 8);
    // One read a cycle while few cells qualify, and no slower than a record
    // or a capped pulse a cycle otherwise
    if (mode == READY_ALWAYS
        && cycle - start_cycle - 8 > LANES * 1024 + 2 * expected_records + expected_capped + REPORT_SLACK) begin
      fail($sformatf("case %0d: the report took %0d cycles", index, cycle - start_cycle - 8));
    end
    record_base += expected_records;
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    $readmemh({FOLDER, PREFIX, "params.hex"}, params);
    $readmemh({FOLDER, PREFIX, "peaks.hex"}, peaks);
    $readmemh({FOLDER, PREFIX, "surfaces.hex"}, surfaces);
    $readmemh({FOLDER, PREFIX, "counts.hex"}, counts);
    $readmemh({FOLDER, PREFIX, "records.hex"}, records);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int index = 0; index < CASES; index++) begin
      run_report(index, index > 0 && params[index - 1][38:36] == READY_RESET);
      if (params[index][38:36] != READY_RESET) begin
        repeat (3) @(posedge clk);
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0 * CLK_HALF * 200000);
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
