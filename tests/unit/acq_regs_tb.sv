// ==============================================================================
// acq_regs_tb.sv  unit testbench of the register port and bank
// ==============================================================================

`timescale 1ns / 1ps

module acq_regs_tb #(
  parameter int LANES = 2
);

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  // The register clock is a little off 20 ns, so that its phase against the
  // main clock sweeps through every value during the run.
  localparam real CLK_HALF     = 6.109;
  localparam real REG_CLK_HALF = 10.0037;

  real  clk_half  = CLK_HALF;
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(clk_half) clk = ~clk;
  always #(REG_CLK_HALF) reg_clk = ~reg_clk;

  logic rst_sync_n;
  logic reg_rst_sync_n;

  acq_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_sync_n)
  );

  acq_reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (reg_rst_sync_n)
  );

  // ----------------------------------------------------------------------------
  // Units under test
  // ----------------------------------------------------------------------------

  logic               reg_req   = 1'b0;
  logic               reg_we    = 1'b0;
  logic [7:0]         reg_addr  = '0;
  logic [31:0]        reg_wdata = '0;
  logic               reg_ack;
  logic [31:0]        reg_rdata;

  logic               req_q;
  logic               we_q;
  logic [7:0]         addr_q;
  logic [31:0]        wdata_q;
  logic               ack_main;
  logic [31:0]        rdata_main;

  logic               enable;
  logic               replica_cmd;
  logic [3:0]         dwell_len;
  logic [11:0]        slope;
  logic [LANES*6-1:0] rate;
  logic [6:0]         power_shift;
  logic [15:0]        rpt_threshold;
  logic [LANES*8-1:0] rpt_cap;

  logic               dwell_pulse   = 1'b0;
  logic               latch_pulse   = 1'b0;
  logic               refused_pulse = 1'b0;
  logic               dwell_on_access;
  logic               refused_on_access;
  logic               dwell_start;
  logic               refused;
  logic [3:0]         state         = '0;
  logic               report_busy   = 1'b0;
  logic               code_loaded   = 1'b0;
  logic [3:0]         dwell_index   = '0;
  logic               lost          = 1'b0;
  logic               capped        = 1'b0;
  logic               rep_dropped   = 1'b0;
  logic               dwell_done    = 1'b0;
  logic [15:0]        search_cycles = '0;
  logic               search_valid  = 1'b0;

  acq_reg_port u_port (
    .clk        (reg_clk),
    .rst_n      (reg_rst_sync_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_q      (req_q),
    .we_q       (we_q),
    .addr_q     (addr_q),
    .wdata_q    (wdata_q),
    .ack_main   (ack_main),
    .rdata_main (rdata_main)
  );

  acq_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .req_async     (req_q),
    .we            (we_q),
    .addr          (addr_q),
    .wdata         (wdata_q),
    .ack           (ack_main),
    .rdata         (rdata_main),
    .enable        (enable),
    .replica_cmd   (replica_cmd),
    .dwell_len     (dwell_len),
    .slope         (slope),
    .rate          (rate),
    .power_shift   (power_shift),
    .rpt_threshold (rpt_threshold),
    .rpt_cap       (rpt_cap),
    .dwell_start   (dwell_start),
    .rpt_latch     (latch_pulse),
    .state         (state),
    .report_busy   (report_busy),
    .code_loaded   (code_loaded),
    .dwell_index   (dwell_index),
    .refused       (refused),
    .lost          (lost),
    .capped        (capped),
    .rep_dropped   (rep_dropped),
    .dwell_done    (dwell_done),
    .search_cycles (search_cycles),
    .search_valid  (search_valid)
  );

  // Two cases need a pulse in the very cycle of a register access, so those
  // pulses follow the access strobe of the bank.
  logic dwell_align   = 1'b0;
  logic refused_align = 1'b0;

  assign dwell_on_access   = dwell_align && u_regs.access;
  assign refused_on_access = refused_align && u_regs.access;
  assign dwell_start       = dwell_pulse || dwell_on_access;
  assign refused           = refused_pulse || refused_on_access;

  // ----------------------------------------------------------------------------
  // Checks and counts
  // ----------------------------------------------------------------------------

  int errors;
  int accesses;
  int replica_pulses;
  int aligned_dwell_starts;
  int aligned_refusals;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $realtime, message);
  endtask

  task automatic expect_equal(input string name, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s: %h, expected %h", name, seen, wanted));
    end
  endtask

  always @(posedge clk) begin
    if (u_regs.access === 1'b1) begin
      accesses++;
    end
    if (replica_cmd === 1'b1) begin
      replica_pulses++;
    end
    if (dwell_on_access === 1'b1) begin
      aligned_dwell_starts++;
    end
    if (refused_on_access === 1'b1) begin
      aligned_refusals++;
    end
  end

  logic ack_at_port_release;

  always @(posedge reg_rst_sync_n) begin
    ack_at_port_release = ack_main;
  end

  // reg_rdata holds while the acknowledge is high
  logic [31:0] held_rdata;
  logic        held_ack = 1'b0;

  always @(posedge reg_clk) begin
    if (held_ack && reg_ack && (reg_rdata !== held_rdata)) begin
      fail("reg_rdata changed while reg_ack was high");
    end
    held_ack   <= reg_ack;
    held_rdata <= reg_rdata;
  end

  // ----------------------------------------------------------------------------
  // Requester
  // ----------------------------------------------------------------------------

  localparam logic [7:0] CTRL          = 8'h00;
  localparam logic [7:0] STATUS        = 8'h01;
  localparam logic [7:0] FLAGS         = 8'h02;
  localparam logic [7:0] DWELL_LEN     = 8'h03;
  localparam logic [7:0] THRESHOLD     = 8'h04;
  localparam logic [7:0] CAP           = 8'h05;
  localparam logic [7:0] KS_SLOPE      = 8'h06;
  localparam logic [7:0] RATE          = 8'h07;
  localparam logic [7:0] POWER_SHIFT   = 8'h08;
  localparam logic [7:0] LOST          = 8'h09;
  localparam logic [7:0] CAPPED        = 8'h0A;
  localparam logic [7:0] REP_DROPPED   = 8'h0B;
  localparam logic [7:0] DWELLS        = 8'h0C;
  localparam logic [7:0] SEARCH_CYCLES = 8'h0D;

  localparam int ACK_LIMIT = 12;

  // Inputs change just after a rising edge of reg_clk, outputs are read there.
  task automatic reg_edge();
    @(posedge reg_clk);
    #0.1;
  endtask

  task automatic clk_edge();
    @(posedge clk);
    #0.1;
  endtask

  task automatic raise(input logic write, input logic [7:0] address, input logic [31:0] data);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
  endtask

  task automatic finish_transfer();
    int cycles;
    reg_req = 1'b0;
    cycles  = 0;
    while (reg_ack && (cycles < 40)) begin
      reg_edge();
      cycles++;
    end
    if (reg_ack) begin
      fail("reg_ack stays high after the request fell");
    end
    while (ack_main) begin
      reg_edge();
    end
  endtask

  task automatic wait_ack(input int limit, output int cycles);
    cycles = 0;
    while (!reg_ack && (cycles < 200)) begin
      reg_edge();
      cycles++;
    end
    if (!reg_ack) begin
      fail("no acknowledge");
    end else if (cycles > limit) begin
      fail($sformatf("acknowledge after %0d reg_clk cycles", cycles));
    end
  endtask

  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] result);
    int cycles;
    int previous;
    previous = accesses;
    reg_edge();
    raise(write, address, data);
    wait_ack(ACK_LIMIT, cycles);
    result = reg_rdata;
    if (accesses != previous + 1) begin
      fail($sformatf("%0d accesses for one transfer", accesses - previous));
    end
    reg_edge();
    finish_transfer();
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b1, address, data, ignored);
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] data);
    transfer(1'b0, address, 32'd0, data);
  endtask

  task automatic check_reg(input string name, input logic [7:0] address, input logic [31:0] wanted);
    logic [31:0] value;
    read_reg(address, value);
    expect_equal(name, value, wanted);
  endtask

  task automatic pulse(ref logic signal, input int cycles);
    clk_edge();
    signal = 1'b1;
    repeat (cycles) clk_edge();
    signal = 1'b0;
    clk_edge();
  endtask

  // Time from the next reg_clk edge, where a request raised now is accepted,
  // to the first rising edge of clk after it.
  function automatic real gap_after_accept();
    real accept_time;
    real next_clk;
    accept_time = $realtime - 0.1 + 2.0 * REG_CLK_HALF;
    next_clk    = CLK_HALF + 2.0 * CLK_HALF * $ceil((accept_time - CLK_HALF) / (2.0 * CLK_HALF));
    return next_clk - accept_time;
  endfunction

  // ----------------------------------------------------------------------------
  // Expected values
  // ----------------------------------------------------------------------------

  localparam logic [LANES*8-1:0] RESET_CAP   = {LANES{8'h10}};
  localparam logic [31:0]        CAP_WRITTEN = 32'h0000_0A0B;
  localparam logic [31:0]        RATE_WRITTEN = 32'h0000_2A15;
  localparam logic [31:0]        CAP_MASK    = (LANES == 2) ? 32'h0000_FFFF : 32'h0000_00FF;
  localparam logic [31:0]        RATE_MASK   = (LANES == 2) ? 32'h0000_3F3F : 32'h0000_003F;

  function automatic logic [LANES*6-1:0] rate_field(input logic [31:0] value);
    logic [LANES*6-1:0] field;
    for (int lane = 0; lane < LANES; lane++) begin
      field[lane*6 +: 6] = value[lane*8 +: 6];
    end
    return field;
  endfunction

  // ----------------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------------

  logic [75:0] vector_memory [0:1023];
  string       vector_file;

  task automatic test_vectors();
    logic [31:0] value;
    int          count;
    vector_file = (LANES == 2) ? "tests/cases/unit_acq_regs/access_lanes2.hex"
                               : "tests/cases/unit_acq_regs/access_lanes1.hex";
    // Entries past the end of the file keep a write flag of F
    for (int index = 0; index < 1024; index++) begin
      vector_memory[index] = '1;
    end
    $readmemh(vector_file, vector_memory);
    count = 0;
    while ((count < 1024) && (vector_memory[count][75:72] != 4'hF)) begin
      transfer(vector_memory[count][72], vector_memory[count][71:64], vector_memory[count][63:32], value);
      expect_equal($sformatf("vector %0d address %h", count, vector_memory[count][71:64]),
                   value, vector_memory[count][31:0]);
      count++;
    end
    if (count < 100) begin
      fail($sformatf("only %0d vectors read from %s", count, vector_file));
    end
    $display("vectors: %0d transfers", count);
  endtask

  task automatic test_copies();
    logic [31:0] value;

    // Active and report copies keep their reset values until their pulses
    expect_equal("dwell_len before copy", 32'(dwell_len), 32'd1);
    expect_equal("power_shift before copy", 32'(power_shift), 32'h20);
    expect_equal("rpt_threshold before copy", 32'(rpt_threshold), 32'hFFFF);
    expect_equal("rpt_cap before copy", 32'(rpt_cap), 32'(RESET_CAP));

    write_reg(DWELL_LEN, 32'h5);
    write_reg(THRESHOLD, 32'h1234);
    write_reg(CAP, CAP_WRITTEN);
    write_reg(KS_SLOPE, 32'hABC);
    write_reg(RATE, RATE_WRITTEN);
    write_reg(POWER_SHIFT, 32'h11);
    expect_equal("slope before dwell start", 32'(slope), 32'h0);
    expect_equal("rate before dwell start", 32'(rate), 32'h0);

    pulse(dwell_pulse, 1);
    expect_equal("dwell_len active", 32'(dwell_len), 32'h5);
    expect_equal("slope active", 32'(slope), 32'hABC);
    expect_equal("rate active", 32'(rate), 32'(rate_field(RATE_WRITTEN)));
    expect_equal("power_shift active", 32'(power_shift), 32'h11);
    expect_equal("rpt_threshold before latch", 32'(rpt_threshold), 32'hFFFF);

    pulse(latch_pulse, 1);
    expect_equal("rpt_threshold latched", 32'(rpt_threshold), 32'h1234);
    expect_equal("rpt_cap latched", 32'(rpt_cap), CAP_WRITTEN & CAP_MASK);

    // A write during a dwell reaches only the shadow
    write_reg(THRESHOLD, 32'h5555);
    pulse(latch_pulse, 1);
    expect_equal("rpt_threshold keeps its dwell", 32'(rpt_threshold), 32'h1234);
    pulse(dwell_pulse, 1);
    pulse(latch_pulse, 1);
    expect_equal("rpt_threshold next dwell", 32'(rpt_threshold), 32'h5555);

    // A write in the cycle that a dwell starts misses that copy
    dwell_align = 1'b1;
    write_reg(THRESHOLD, 32'h7777);
    dwell_align = 1'b0;
    expect_equal("aligned dwell starts", aligned_dwell_starts, 1);
    pulse(latch_pulse, 1);
    expect_equal("copy in the write cycle", 32'(rpt_threshold), 32'h5555);
    check_reg("THRESHOLD after aligned write", THRESHOLD, 32'h7777);
    pulse(dwell_pulse, 1);
    pulse(latch_pulse, 1);
    expect_equal("copy after the write cycle", 32'(rpt_threshold), 32'h7777);

    // DWELL_LEN of 0 is passed on as written
    write_reg(DWELL_LEN, 32'h0);
    pulse(dwell_pulse, 1);
    expect_equal("dwell_len zero", 32'(dwell_len), 32'h0);
    read_reg(RATE, value);
    expect_equal("RATE readback", value, RATE_WRITTEN & RATE_MASK);
  endtask

  task automatic test_control();
    int previous;
    previous = replica_pulses;
    write_reg(CTRL, 32'h3);
    expect_equal("replica command pulses", replica_pulses - previous, 1);
    expect_equal("enable set", 32'(enable), 32'h1);
    check_reg("CTRL reads REPLICA_LOAD as 0", CTRL, 32'h1);
    write_reg(CTRL, 32'h0);
    expect_equal("replica command pulses after clear", replica_pulses - previous, 1);
    expect_equal("enable clear", 32'(enable), 32'h0);

    check_reg("FLAGS clear", FLAGS, 32'h0);
    pulse(refused_pulse, 1);
    check_reg("FLAGS after refusal", FLAGS, 32'h1);
    write_reg(FLAGS, 32'h0);
    check_reg("FLAGS after writing 0", FLAGS, 32'h1);
    write_reg(FLAGS, 32'h1);
    check_reg("FLAGS after writing 1", FLAGS, 32'h0);

    // A refusal in the cycle of the clearing write wins
    pulse(refused_pulse, 1);
    refused_align = 1'b1;
    write_reg(FLAGS, 32'h1);
    refused_align = 1'b0;
    expect_equal("aligned refusals", aligned_refusals, 1);
    check_reg("FLAGS after refusal in the clearing cycle", FLAGS, 32'h1);
    write_reg(FLAGS, 32'h1);
    check_reg("FLAGS cleared again", FLAGS, 32'h0);

    state       = 4'd8;
    report_busy = 1'b1;
    code_loaded = 1'b1;
    dwell_index = 4'hB;
    check_reg("STATUS fields", STATUS, 32'h0000_0B38);
    state       = 4'd0;
    report_busy = 1'b0;
    code_loaded = 1'b0;
    dwell_index = 4'h0;
  endtask

  logic [71:0] counter_memory [0:3];

  task automatic test_counters();
    logic [7:0]  address;
    logic [31:0] pulses;

    // Event pulses and expected values from the model
    for (int index = 0; index < 4; index++) begin
      counter_memory[index] = 'x;
    end
    $readmemh("tests/cases/unit_acq_regs/counters.hex", counter_memory);
    for (int index = 0; index < 4; index++) begin
      {address, pulses} = counter_memory[index][71:32];
      case (address)
        LOST:        pulse(lost, pulses);
        CAPPED:      pulse(capped, pulses);
        REP_DROPPED: pulse(rep_dropped, pulses);
        DWELLS:      pulse(dwell_done, pulses);
        default:     fail($sformatf("counters.hex line %0d names address %h", index, address));
      endcase
      check_reg($sformatf("counter %h after %0d events", address, pulses), address,
                counter_memory[index][31:0]);
    end

    search_cycles = 16'h1234;
    pulse(search_valid, 1);
    search_cycles = 16'h4321;
    check_reg("SEARCH_CYCLES", SEARCH_CYCLES, 32'h1234);
    write_reg(LOST, 32'h0);
    write_reg(SEARCH_CYCLES, 32'h0);
    check_reg("LOST ignores writes", LOST, 32'hFFFF);
    check_reg("SEARCH_CYCLES ignores writes", SEARCH_CYCLES, 32'h1234);
  endtask

  // Main reset alone
  task automatic test_main_reset();
    int          cycles;
    int          previous;
    logic [31:0] value;

    // A request raised while the main domain is in reset is performed after it
    write_reg(DWELL_LEN, 32'h7);
    clk_edge();
    rst_n = 1'b0;
    reg_edge();
    raise(1'b1, THRESHOLD, 32'h4242);
    repeat (20) begin
      reg_edge();
      if (reg_ack) begin
        fail("reg_ack high while the main domain is in reset");
      end
    end
    rst_n = 1'b1;
    wait_ack(ACK_LIMIT, cycles);
    expect_equal("rdata of the held write is the reset value", reg_rdata, 32'hFFFF);
    reg_edge();
    finish_transfer();
    check_reg("held write performed after reset", THRESHOLD, 32'h4242);
    check_reg("DWELL_LEN cleared by reset", DWELL_LEN, 32'h1);

    // A main reset while the acknowledge is high
    reg_edge();
    raise(1'b1, POWER_SHIFT, 32'h33);
    wait_ack(ACK_LIMIT, cycles);
    #3.7;
    rst_n = 1'b0;
    cycles = 0;
    while (reg_ack && (cycles < 10)) begin
      reg_edge();
      cycles++;
    end
    if (cycles > 3) begin
      fail($sformatf("reg_ack fell %0d reg_clk cycles after rst_n", cycles));
    end
    repeat (10) begin
      reg_edge();
      if (reg_ack) begin
        fail("reg_ack rose while the main domain is in reset");
      end
    end
    previous = accesses;
    rst_n = 1'b1;
    wait_ack(ACK_LIMIT, cycles);
    expect_equal("accesses after reset with the request held", accesses - previous, 1);
    reg_edge();
    finish_transfer();
    check_reg("held write repeated after reset", POWER_SHIFT, 32'h33);

    // A request in the first reg_clk cycle after the main reset ends
    write_reg(KS_SLOPE, 32'h123);
    clk_edge();
    rst_n = 1'b0;
    repeat (5) clk_edge();
    rst_n = 1'b1;
    reg_edge();
    previous = accesses;
    raise(1'b0, KS_SLOPE, 32'h0);
    wait_ack(ACK_LIMIT, cycles);
    expect_equal("read in the first cycle after main reset", reg_rdata, 32'h0);
    expect_equal("accesses of the first request", accesses - previous, 1);
    reg_edge();
    finish_transfer();
  endtask

  // Register port reset alone
  task automatic release_reg_reset(output int accept_cycles);
    // Raise a read of DWELL_LEN in the first reg_clk cycle after the reset
    // ends and count the cycles until it is accepted.
    reg_rst_n = 1'b1;
    reg_edge();
    raise(1'b0, DWELL_LEN, 32'h0);
    accept_cycles = 1;
    while (!req_q && (accept_cycles < 30)) begin
      reg_edge();
      accept_cycles++;
    end
  endtask

  task automatic test_port_reset();
    int          cycles;
    int          previous;
    logic [31:0] value;

    write_reg(DWELL_LEN, 32'h2);

    // Reset before the main domain samples the request: nothing happens
    reg_edge();
    while (gap_after_accept() < 2.0) begin
      reg_edge();
    end
    previous = accesses;
    raise(1'b1, DWELL_LEN, 32'h9);
    reg_edge();
    if (!req_q) begin
      fail("request not accepted");
    end
    reg_rst_n = 1'b0;
    repeat (4) reg_edge();
    if (u_regs.u_req_sync.sync_stage1 !== 1'b0) begin
      fail("request reached the synchronizer");
    end
    reg_req = 1'b0;
    release_reg_reset(cycles);
    if (cycles > 6) begin
      fail($sformatf("first request accepted %0d cycles after the reset", cycles));
    end
    wait_ack(ACK_LIMIT, cycles);
    expect_equal("request lost before sampling", reg_rdata, 32'h2);
    expect_equal("accesses of the lost request and the next", accesses - previous, 1);
    reg_edge();
    finish_transfer();

    // Reset between the two synchronizer stages: the write completes once
    previous = accesses;
    reg_edge();
    raise(1'b1, DWELL_LEN, 32'hC);
    while (u_regs.u_req_sync.sync_stage1 !== 1'b1) begin
      @(posedge clk);
      #0.1;
    end
    if (u_regs.u_req_sync.sync_stage2 !== 1'b0) begin
      fail("second stage already set");
    end
    #0.5;
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (4) reg_edge();
    release_reg_reset(cycles);
    if (cycles > 6) begin
      fail($sformatf("request after a mid-crossing reset accepted after %0d cycles", cycles));
    end
    wait_ack(ACK_LIMIT, cycles);
    expect_equal("write between stages performed", reg_rdata, 32'hC);
    expect_equal("accesses of the interrupted write and the next", accesses - previous, 2);
    reg_edge();
    finish_transfer();

    // Reset with the main acknowledge high: the first request after it gets
    // its own acknowledge, not the old one
    write_reg(THRESHOLD, 32'hAAAA);
    previous = accesses;
    reg_edge();
    raise(1'b0, THRESHOLD, 32'h0);
    while (!ack_main) begin
      clk_edge();
    end
    #1.3;
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    reg_edge();
    release_reg_reset(cycles);
    if (cycles > 6) begin
      fail($sformatf("request after a reset with acknowledge high accepted after %0d cycles", cycles));
    end
    wait_ack(ACK_LIMIT, cycles);
    expect_equal("accesses for the read and the first request", accesses - previous, 2);
    expect_equal("first request gets its own data", reg_rdata, 32'hC);
    reg_edge();
    finish_transfer();

    // The same with a main clock slower than the reset synchronizer, so that
    // the old acknowledge is still high when the front end leaves reset
    clk_half = 40.0;
    repeat (2) clk_edge();
    previous = accesses;
    reg_edge();
    raise(1'b0, THRESHOLD, 32'h0);
    while (!ack_main) begin
      clk_edge();
    end
    #1.3;
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    reg_edge();
    release_reg_reset(cycles);
    if (ack_at_port_release !== 1'b1) begin
      fail("slow main clock: acknowledge fell before the front end left reset");
    end
    wait_ack(100, cycles);
    expect_equal("slow main clock: accesses", accesses - previous, 2);
    expect_equal("slow main clock: first request gets its own data", reg_rdata, 32'hC);
    reg_edge();
    finish_transfer();
    clk_half = CLK_HALF;
    repeat (2) clk_edge();
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    errors = 0;
    repeat (3) @(posedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);

    test_vectors();
    test_copies();
    test_control();
    test_counters();
    test_main_reset();
    test_port_reset();

    if (errors == 0) begin
      $display("acq_regs_tb LANES=%0d: PASS at %0t, %0d accesses", LANES, $realtime, accesses);
    end else begin
      $error("acq_regs_tb LANES=%0d: %0d errors", LANES, errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("acq_regs_tb: watchdog");
    $finish;
  end

endmodule
