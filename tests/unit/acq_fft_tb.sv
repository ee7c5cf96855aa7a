// ==============================================================================
// acq_fft_tb.sv  unit testbench of the transform pipeline
// ==============================================================================

`timescale 1ns/1ps

module acq_fft_tb;

  localparam int BLOCKS   = 16;
  localparam int EXPECTED = 3584;
  localparam int PARTIAL  = 100;
  localparam int OVERRUN  = 9;

  localparam logic [2:0] SOURCE_NONE  = 3'd0;
  localparam logic [2:0] SOURCE_FLUSH = 3'd4;

  // ----------------------------------------------------------------------------
  // Clock, reset and vectors
  // ----------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.109 clk = ~clk;

  logic [15:0] control  [BLOCKS];
  logic [19:0] inputs   [BLOCKS * 256];
  logic [31:0] expected [EXPECTED];

  initial begin
    $readmemh("tests/cases/unit_acq_fft/control.hex", control);
    $readmemh("tests/cases/unit_acq_fft/inputs.hex", inputs);
    $readmemh("tests/cases/unit_acq_fft/expected.hex", expected);
  end

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  logic               clear = 1'b0;
  logic               inverse = 1'b0;
  logic [2:0]         src = SOURCE_NONE;
  logic               smp_valid = 1'b0;
  logic [3:0]         smp_i = 4'd0;
  logic [3:0]         smp_q = 4'd0;
  logic               rep_valid = 1'b0;
  logic [1:0]         rep_data = 2'd0;
  logic               row_valid = 1'b0;
  logic [9:0]         row_re = 10'd0;
  logic [9:0]         row_im = 10'd0;
  logic               out_valid;
  logic [7:0]         out_index;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;

  acq_fft dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .inverse   (inverse),
    .src       (src),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .rep_valid (rep_valid),
    .rep_data  (rep_data),
    .row_valid (row_valid),
    .row_re    (row_re),
    .row_im    (row_im),
    .out_valid (out_valid),
    .out_index (out_index),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  // ----------------------------------------------------------------------------
  // Output check
  // ----------------------------------------------------------------------------

  // Words after the last expected one of a phase are allowed only while the
  // flush runs over, because they belong to the flush block. Outputs are
  // checked on the falling edge, clear of the stimulus updates.
  int checked = 0;
  int target = 0;
  int errors = 0;
  int extra = 0;
  bit overrun_allowed = 1'b0;

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (checked < target) begin
        if ({out_re, out_im} !== expected[checked] || out_index !== 8'(checked % 256)) begin
          errors++;
          if (errors <= 10) begin
            $error("word %0d: index %0d value %0d %0d, expected index %0d value %0d %0d", checked,
                   out_index, out_re, out_im, checked % 256,
                   $signed(expected[checked][31:16]), $signed(expected[checked][15:0]));
          end
        end
        checked++;
      end else if (overrun_allowed) begin
        extra++;
      end else begin
        errors++;
        $error("unexpected valid word after %0d words", checked);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  // The unselected sources carry random traffic, which must never advance.
  task automatic idle_cycle(input logic [2:0] source);
    @(posedge clk) #1;
    smp_valid <= (source != 3'd1) && ($urandom_range(0, 3) == 0);
    rep_valid <= (source != 3'd2) && ($urandom_range(0, 3) == 0);
    row_valid <= (source != 3'd3) && ($urandom_range(0, 3) == 0);
    smp_i     <= 4'($urandom);
    smp_q     <= 4'($urandom);
    rep_data  <= 2'($urandom);
    row_re    <= 10'($urandom);
    row_im    <= 10'($urandom);
  endtask

  task automatic offer(input logic [2:0] source, input logic [19:0] value);
    idle_cycle(source);
    case (source)
      3'd1: begin
        smp_valid <= 1'b1;
        smp_i     <= value[13:10];
        smp_q     <= value[3:0];
      end
      3'd2: begin
        rep_valid <= 1'b1;
        rep_data  <= value[11:10];
      end
      default: begin
        row_valid <= 1'b1;
        row_re    <= value[19:10];
        row_im    <= value[9:0];
      end
    endcase
  endtask

  task automatic feed(input logic [2:0] source, input int pattern, input int first, input int count);
    for (int n = 0; n < count; n++) begin
      int gap;
      case (pattern)
        0:       gap = 0;
        1:       gap = 3;
        default: gap = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 6) : 0;
      endcase
      for (int g = 0; g < gap; g++) begin
        idle_cycle(source);
      end
      offer(source, inputs[first + n]);
    end
    idle_cycle(source);
  endtask

  // The block mode is changed as the flush starts, which the pipeline must
  // ignore for the blocks already inside.
  task automatic flush();
    int cycles;
    cycles = 0;
    src     <= SOURCE_FLUSH;
    inverse <= !inverse;
    while (checked < target && cycles < 2000) begin
      idle_cycle(SOURCE_FLUSH);
      cycles++;
    end
    overrun_allowed = 1'b1;
    repeat (OVERRUN) idle_cycle(SOURCE_FLUSH);
  endtask

  int word_base;
  int phase;

  initial begin
    word_base = 0;
    phase = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int b = 0; b < BLOCKS; b++) begin
      logic [3:0] flags;
      logic [2:0] source;
      int         pattern;
      flags   = control[b][3:0];
      source  = control[b][10:8];
      pattern = int'(control[b][15:12]);

      if (flags[0]) begin
        if (b > 0 && !control[b - 1][1]) begin
          flush();
        end

        // Every other clear meets the advance of a flush word offered in the
        // cycle before. A word offered with the clear belongs to the new phase.
        if (phase % 2 == 0) begin
          src <= SOURCE_NONE;
          idle_cycle(SOURCE_NONE);
        end
        @(posedge clk) #1;
        clear     <= 1'b1;
        inverse   <= control[b][4];
        src       <= SOURCE_NONE;
        smp_valid <= 1'b0;
        rep_valid <= 1'b0;
        row_valid <= 1'b0;
        @(posedge clk) #1;
        clear <= 1'b0;
        src   <= source;
        overrun_allowed = 1'b0;
        phase++;
      end

      if (flags[1]) begin
        feed(source, pattern, word_base, PARTIAL);
      end else begin
        target += 256;
        feed(source, pattern, word_base, 256);
      end
      word_base += 256;
    end
    flush();
    src <= SOURCE_NONE;
    repeat (20) @(posedge clk);

    if (checked != EXPECTED) begin
      errors++;
      $error("%0d of %0d words checked", checked, EXPECTED);
    end
    $display("checked %0d words in %0d phases, %0d flush words after the last, %0d errors",
             checked, phase, extra, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
