// ==============================================================================
// acq_lane_tb.sv  unit testbench of the Doppler lane
// ==============================================================================

`timescale 1ns / 1ps

module acq_lane_tb;

  localparam real   CLK_HALF   = 6.109;
  localparam string FOLDER     = "tests/cases/unit_acq_lane/";
  localparam int    CASES      = 11;
  localparam int    CELLS      = 2048;
  localparam int    HUB_DELAY  = 4;
  localparam int    DONE_LIMIT = 40;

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

  logic            start       = 1'b0;
  logic            first       = 1'b0;
  logic            last        = 1'b0;
  logic [5:0]      rate        = '0;
  logic [6:0]      power_shift = '0;
  logic [5:0]      ref_exp     = '0;
  logic            dop_valid   = 1'b0;
  logic            dop_half    = 1'b0;
  logic [7:0]      dop_c       = '0;
  logic [3:0][9:0] hub_re      = '0;
  logic [3:0][9:0] hub_im      = '0;
  logic            rpt_rd_en   = 1'b0;
  logic            rpt_rd_sel  = 1'b0;
  logic [8:0]      rpt_rd_addr = '0;

  logic            done;
  logic [15:0]     peak_value;
  logic [7:0]      peak_c;
  logic [2:0]      peak_b;
  logic            rpt_rd_valid;
  logic [31:0]     rpt_rd_data;

  acq_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .first        (first),
    .last         (last),
    .rate         (rate),
    .power_shift  (power_shift),
    .ref_exp      (ref_exp),
    .dop_valid    (dop_valid),
    .dop_half     (dop_half),
    .dop_c        (dop_c),
    .hub_re       (hub_re),
    .hub_im       (hub_im),
    .done         (done),
    .peak_value   (peak_value),
    .peak_c       (peak_c),
    .peak_b       (peak_b),
    .rpt_rd_en    (rpt_rd_en),
    .rpt_rd_sel   (rpt_rd_sel),
    .rpt_rd_addr  (rpt_rd_addr),
    .rpt_rd_valid (rpt_rd_valid),
    .rpt_rd_data  (rpt_rd_data)
  );

  // ----------------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------------

  logic [31:0] params  [CASES];
  logic [19:0] samples [CASES * CELLS];
  logic [15:0] surface [CASES * CELLS];
  logic [26:0] peaks   [CASES];

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------------------

  // Report reads return exactly three cycles after the request
  logic [2:0]      read_pipe = '0;
  logic [2:0]      sel_pipe  = '0;
  logic [2:0][8:0] addr_pipe = '0;
  int              current   = 0;
  int              returned  = 0;

  always @(posedge clk) begin
    read_pipe <= {read_pipe[1:0], rpt_rd_en};
    sel_pipe  <= {sel_pipe[1:0], rpt_rd_sel};
    addr_pipe <= {addr_pipe[1:0], rpt_rd_addr};
    if (rst_n) begin
      if (rpt_rd_valid !== read_pipe[2]) begin
        fail($sformatf("rpt_rd_valid %b where a read was %0sissued three cycles before",
                       rpt_rd_valid, read_pipe[2] ? "" : "not "));
      end
      if (read_pipe[2]) begin
        check_word(sel_pipe[2], addr_pipe[2], rpt_rd_data);
        returned++;
      end
    end
  end

  function automatic logic [31:0] expected_word(input logic sel, input logic [8:0] addr);
    int base;
    base = current * CELLS + 8 * int'(addr[8:1]) + 4 * int'(sel) + 2 * int'(addr[0]);
    return {surface[base + 1], surface[base]};
  endfunction

  task automatic check_word(input logic sel, input logic [8:0] addr, input logic [31:0] data);
    if (data !== expected_word(sel, addr)) begin
      fail($sformatf("case %0d surface %s word %0d is %08x, expected %08x",
                     current, sel ? "b" : "a", addr, data, expected_word(sel, addr)));
    end
  endtask

  // done is one cycle long, every surface write comes before it, and the
  // peak is final when it rises
  int          done_count = 0;
  int          last_write = 0;
  logic [26:0] done_peak  = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (done === 1'b1) begin
        done_count <= done_count + 1;
        done_peak  <= {peak_value, peak_c, peak_b};
        if (last_write >= cycle) begin
          fail("a surface write was issued with or after done");
        end
      end else if (done !== 1'b0) begin
        fail("done is unknown");
      end
      if (dut.write_en === 1'b1) begin
        last_write <= cycle;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Phases
  // ----------------------------------------------------------------------------

  task automatic drive_word(input int index, input int c, input bit half);
    int base;
    base = index * CELLS + 8 * c + 4 * int'(half);
    dop_valid <= 1'b1;
    dop_half  <= half;
    dop_c     <= 8'(c);
    for (int k = 0; k < 4; k++) begin
      hub_re[k] <= samples[base + k][19:10];
      hub_im[k] <= samples[base + k][9:0];
    end
    @(posedge clk);
    dop_valid <= 1'b0;
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Runs one Doppler phase. With stop_at above 0 the phase is cut off by a
  // main reset once that many code phases have been sent. The start that
  // follows a reset comes in the first cycle after it.
  task automatic run_phase(input int index, input int stop_at, input bit at_once);
    logic [31:0] word;
    int          start_cycle;
    int          done_before;
    word        = params[index];
    rate        <= word[5:0];
    power_shift <= word[12:6];
    ref_exp     <= word[18:13];
    first       <= word[19];
    last        <= word[20];
    if (!at_once) begin
      @(posedge clk);
    end
    start       <= 1'b1;
    start_cycle = cycle;
    done_before = done_count;
    @(posedge clk);
    start <= 1'b0;
    idle_cycles(HUB_DELAY - 1);
    for (int c = 0; c < 256; c++) begin
      if (stop_at > 0 && c == stop_at) begin
        rst_n <= 1'b0;
        idle_cycles(3);
        if (done !== 1'b0 || rpt_rd_valid !== 1'b0) begin
          fail("lane outputs not cleared by the reset");
        end
        rst_n <= 1'b1;
        return;
      end
      for (int half = 0; half < 2; half++) begin
        drive_word(index, c, half[0]);
        if (word[21]) begin
          idle_cycles($urandom_range(0, 2));
        end
      end
    end
    for (int wait_cycles = 0; done_count == done_before; wait_cycles++) begin
      if (wait_cycles > DONE_LIMIT) begin
        fail($sformatf("case %0d: no done within %0d cycles of the last word", index, DONE_LIMIT));
        return;
      end
      @(posedge clk);
    end
    if (done_count != done_before + 1) begin
      fail($sformatf("case %0d: %0d done pulses", index, done_count - done_before));
    end
    $display("case %0d: done %0d cycles after start", index, cycle - start_cycle);
  endtask

  task automatic check_peak(input int index);
    logic [26:0] expected;
    expected = peaks[index];
    if ({peak_value, peak_c, peak_b} !== expected) begin
      fail($sformatf("case %0d peak (%0d, %0d, %0d), expected (%0d, %0d, %0d)", index,
                     peak_value, peak_c, peak_b, expected[26:11], expected[10:3], expected[2:0]));
    end
    if (done_peak !== expected) begin
      fail($sformatf("case %0d peak not final when done rose", index));
    end
  endtask

  // Reads both surfaces through the report port, a word a cycle, with a gap
  // now and then to vary the read pattern
  task automatic read_surfaces(input int index);
    int reads_before;
    current = index;
    reads_before = returned;
    for (int sel = 0; sel < 2; sel++) begin
      for (int addr = 0; addr < 512; addr++) begin
        rpt_rd_en   <= 1'b1;
        rpt_rd_sel  <= sel[0];
        rpt_rd_addr <= 9'(addr);
        @(posedge clk);
        if (addr % 97 == 5) begin
          rpt_rd_en <= 1'b0;
          @(posedge clk);
        end
      end
    end
    rpt_rd_en <= 1'b0;
    idle_cycles(4);
    if (returned - reads_before != 1024) begin
      fail($sformatf("case %0d: %0d report words returned", index, returned - reads_before));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    $readmemh({FOLDER, "params.hex"}, params);
    $readmemh({FOLDER, "samples.hex"}, samples);
    $readmemh({FOLDER, "surface.hex"}, surface);
    $readmemh({FOLDER, "peak.hex"}, peaks);

    idle_cycles(3);
    rst_n <= 1'b1;
    idle_cycles(2);

    for (int index = 0; index < CASES; index++) begin
      if (params[index][22]) begin
        run_phase(index, 100, 1'b0);
        run_phase(index, 0, 1'b1);
      end else begin
        run_phase(index, 0, 1'b0);
      end
      if (params[index][20]) begin
        check_peak(index);
      end
      idle_cycles(2);
      read_surfaces(index);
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
    #(2.0 * CLK_HALF * 100000);
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
