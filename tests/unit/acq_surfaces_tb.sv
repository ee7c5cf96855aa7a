// ==============================================================================
// acq_surfaces_tb.sv  surface write cycles of both rate lanes
// ==============================================================================

`timescale 1ns / 1ps

module acq_surfaces_tb;

  localparam real   CLK_HALF      = 6.109;
  localparam real   REG_CLK_HALF  = 10.0;
  localparam string FOLDER        = "tests/cases/workload_lanes2/";
  localparam int    PAIRS         = 4;
  localparam int    DWELLS        = 2;
  localparam int    SAMPLES       = PAIRS * 4096;
  localparam int    WRITES        = PAIRS * 256 * 2;
  localparam int    REGS          = 16;
  localparam int    ACK_LIMIT     = 40;
  localparam int    CYCLE_LIMIT   = 4 * SAMPLES + 40000;
  localparam int    REPORT_CYCLES = 20000;

  localparam logic [7:0] CTRL   = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(REG_CLK_HALF) reg_clk = ~reg_clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  logic        smp_valid = 1'b0;
  logic [3:0]  smp_i     = '0;
  logic [3:0]  smp_q     = '0;
  logic        rep_valid = 1'b0;
  logic [1:0]  rep_data  = '0;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;

  logic        res_valid;
  logic [31:0] res_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  sorsogon_acq #(
    .LANES (2)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .rep_valid (rep_valid),
    .rep_data  (rep_data),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (1'b1),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Errors
  // ----------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Surface writes
  // ----------------------------------------------------------------------------

  // Each write is logged at the rising edge of its macro's own clock, which
  // is the lane's gated clock, as its time in ps and its address. Slots:
  // lane 0 surface a, lane 0 surface b, lane 1 surface a, lane 1 surface b.
  longint      write_log  [4][$];
  logic [31:0] write_data [4][$];

  function automatic longint write_entry(input logic [8:0] address);
    return longint'($realtime * 1000.0) * 1024 + address;
  endfunction

  always @(posedge dut.g_lane[0].u_lane.u_surfa.clk) begin
    if (dut.g_lane[0].u_lane.u_surfa.p0_en && dut.g_lane[0].u_lane.u_surfa.p0_we) begin
      write_log[0].push_back(write_entry(dut.g_lane[0].u_lane.u_surfa.p0_addr));
      write_data[0].push_back(dut.g_lane[0].u_lane.u_surfa.p0_wdata);
    end
  end

  always @(posedge dut.g_lane[0].u_lane.u_surfb.clk) begin
    if (dut.g_lane[0].u_lane.u_surfb.p0_en && dut.g_lane[0].u_lane.u_surfb.p0_we) begin
      write_log[1].push_back(write_entry(dut.g_lane[0].u_lane.u_surfb.p0_addr));
      write_data[1].push_back(dut.g_lane[0].u_lane.u_surfb.p0_wdata);
    end
  end

  always @(posedge dut.g_lane[1].u_lane.u_surfa.clk) begin
    if (dut.g_lane[1].u_lane.u_surfa.p0_en && dut.g_lane[1].u_lane.u_surfa.p0_we) begin
      write_log[2].push_back(write_entry(dut.g_lane[1].u_lane.u_surfa.p0_addr));
      write_data[2].push_back(dut.g_lane[1].u_lane.u_surfa.p0_wdata);
    end
  end

  always @(posedge dut.g_lane[1].u_lane.u_surfb.clk) begin
    if (dut.g_lane[1].u_lane.u_surfb.p0_en && dut.g_lane[1].u_lane.u_surfb.p0_we) begin
      write_log[3].push_back(write_entry(dut.g_lane[1].u_lane.u_surfb.p0_addr));
      write_data[3].push_back(dut.g_lane[1].u_lane.u_surfb.p0_wdata);
    end
  end

  // Every surface must be written in the cycles and at the addresses of lane
  // 0's surface a, and the lanes' rates of 1 and 9 must give other data.
  task automatic check_writes();
    int differing;

    for (int slot = 0; slot < 4; slot++) begin
      if (write_log[slot].size() != WRITES) begin
        fail($sformatf("lane %0d surface %s written %0d times, not %0d",
                       slot / 2, slot % 2 ? "b" : "a", write_log[slot].size(), WRITES));
      end
    end

    for (int slot = 1; slot < 4; slot++) begin
      for (int index = 0; index < write_log[0].size() && index < write_log[slot].size(); index++) begin
        if (write_log[slot][index] != write_log[0][index]) begin
          fail($sformatf("write %0d of lane %0d surface %s at %0d ps, address %0d; lane 0 surface a at %0d ps, address %0d",
                         index, slot / 2, slot % 2 ? "b" : "a",
                         write_log[slot][index] / 1024, write_log[slot][index] % 1024,
                         write_log[0][index] / 1024, write_log[0][index] % 1024));
        end
      end
    end

    differing = 0;
    for (int index = 0; index < write_data[0].size() && index < write_data[2].size(); index++) begin
      if (write_data[0][index] != write_data[2][index]) begin
        differing++;
      end
    end
    if (differing == 0) begin
      fail("both lanes wrote the same data, so the probes may not reach two lanes");
    end
    $display("%0d writes a surface, %0d of lane 1 surface a with other data than lane 0's",
             write_log[0].size(), differing);
  endtask

  // ----------------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------------

  task automatic reg_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int cycles;

    @(negedge reg_clk);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;

    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < ACK_LIMIT) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %02h", address));
    end
    read_data = reg_rdata;

    reg_req = 1'b0;
    cycles  = 0;
    while (reg_ack !== 1'b0 && cycles < ACK_LIMIT) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("acknowledge of address %02h stays high", address));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_transfer(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_transfer(1'b0, address, 32'h0, data);
  endtask

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  logic [3:0]  replica [256];
  logic [7:0]  samples [SAMPLES];
  logic [63:0] writes  [REGS];

  task automatic load_replica();
    logic [31:0] status;
    int          polls;

    reg_write(CTRL, 32'h2);
    for (int index = 0; index < 256; index++) begin
      @(negedge clk);
      rep_valid = 1'b1;
      rep_data  = replica[index][1:0];
      @(negedge clk);
      rep_valid = 1'b0;
      repeat (2) @(negedge clk);
    end

    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while (status[3:0] != 4'd0 && polls < 200);
    if (status[3:0] != 4'd0 || !status[5]) begin
      fail($sformatf("status %08h after the replica load", status));
    end
  endtask

  task automatic send_samples();
    for (int index = 0; index < SAMPLES; index++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_i     = samples[index][7:4];
      smp_q     = samples[index][3:0];
      @(negedge clk);
      smp_valid = 1'b0;
      repeat (2) @(negedge clk);
    end
  endtask

  int records = 0;

  always @(posedge clk) begin
    if (rst_n && res_valid === 1'b1) begin
      records <= records + 1;
    end
  end

  // ----------------------------------------------------------------------------
  // Main sequence
  // ----------------------------------------------------------------------------

  initial begin
    fork
      begin
        repeat (CYCLE_LIMIT) @(posedge clk);
        fail("watchdog expired");
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
      end
    join_none

    $readmemh({FOLDER, "replica.hex"}, replica);
    $readmemh({FOLDER, "samples.hex"}, samples);
    $readmemh({FOLDER, "regs.hex"}, writes);

    repeat (8) @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // Configuration of the case before ENABLE
    load_replica();
    for (int entry = 0; entry < REGS; entry++) begin
      if (writes[entry][63:40] == 24'hFF_FFFF) begin
        reg_write(writes[entry][39:32], writes[entry][31:0]);
      end
    end
    reg_write(CTRL, 32'h1);

    send_samples();
    repeat (REPORT_CYCLES) @(negedge clk);
    if (records < 2 * DWELLS) begin
      fail($sformatf("%0d records, fewer than the peaks of %0d dwells", records, DWELLS));
    end

    check_writes();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
