// ==============================================================================
// acq_code_tb.sv  unit testbench of the code unit
// ==============================================================================

`timescale 1ns/1ps

module acq_code_tb;

  localparam int PHASES   = 5;
  localparam int WORDS    = 7936;
  localparam int EXPECTED = 6144;
  localparam int REPLICAS = 2;

  localparam logic [1:0] MODE_REPLICA = 2'd2;

  // The last code word is on the macro pins in the cycle after it arrives,
  // and code_done follows in the cycle after the macro has taken it.
  localparam int DONE_DELAY = 2;

  // ----------------------------------------------------------------------------
  // Clock, reset and vectors
  // ----------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.109 clk = ~clk;

  logic [11:0] control  [PHASES];
  logic [31:0] inputs   [WORDS];
  logic [74:0] expected [EXPECTED];

  initial begin
    $readmemh("tests/cases/unit_acq_code/control.hex", control);
    $readmemh("tests/cases/unit_acq_code/inputs.hex", inputs);
    $readmemh("tests/cases/unit_acq_code/expected.hex", expected);
  end

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  logic               clear = 1'b0;
  logic [1:0]         mode = 2'd0;
  logic               in_valid = 1'b0;
  logic [7:0]         in_index = 8'd0;
  logic signed [15:0] in_re = 16'sd0;
  logic signed [15:0] in_im = 16'sd0;
  logic               wr_valid;
  logic [2:0]         wr_row;
  logic [7:0]         wr_k;
  logic               wr_first;
  logic               wr_last;
  logic signed [31:0] wr_re;
  logic signed [31:0] wr_im;
  logic               code_done;

  acq_code dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .mode      (mode),
    .in_valid  (in_valid),
    .in_index  (in_index),
    .in_re     (in_re),
    .in_im     (in_im),
    .wr_valid  (wr_valid),
    .wr_row    (wr_row),
    .wr_k      (wr_k),
    .wr_first  (wr_first),
    .wr_last   (wr_last),
    .wr_re     (wr_re),
    .wr_im     (wr_im),
    .code_done (code_done)
  );

  // ----------------------------------------------------------------------------
  // Output check
  // ----------------------------------------------------------------------------

  int checked = 0;
  int errors = 0;
  int done_count = 0;
  int last_replica_word = -1;
  int cycle = 0;

  int replica_words = 0;

  always @(negedge clk) begin
    cycle++;
    if (clear) begin
      replica_words = 0;
    end else if (in_valid && mode == MODE_REPLICA) begin
      replica_words++;
      if (replica_words == 256) begin
        last_replica_word = cycle;
      end
    end
    if (rst_n && wr_valid) begin
      if (checked >= EXPECTED) begin
        errors++;
        $error("row write %0d beyond the expected ones", checked);
      end else if ({wr_row, wr_k, wr_re, wr_im} !== expected[checked] ||
                   wr_first !== (wr_k == 8'd0) || wr_last !== (wr_k == 8'd255)) begin
        errors++;
        if (errors <= 10) begin
          $error("row write %0d: row %0d k %0d first %0b last %0b value %0d %0d, expected row %0d k %0d value %0d %0d",
                 checked, wr_row, wr_k, wr_first, wr_last, wr_re, wr_im, expected[checked][74:72],
                 expected[checked][71:64], $signed(expected[checked][63:32]), $signed(expected[checked][31:0]));
        end
      end
      checked++;
    end
    if (rst_n && code_done) begin
      done_count++;
      if (last_replica_word < 0 || cycle - last_replica_word != DONE_DELAY) begin
        errors++;
        $error("code_done %0d cycles after the last replica word", cycle - last_replica_word);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  task automatic feed(input int pattern, input int first, input int count);
    for (int n = 0; n < count; n++) begin
      int gap;
      case (pattern)
        0:       gap = 0;
        1:       gap = 3;
        default: gap = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 6) : 0;
      endcase
      for (int g = 0; g < gap; g++) begin
        @(posedge clk) #1;
        in_valid <= 1'b0;
        in_index <= 8'($urandom);
        in_re    <= 16'($urandom);
        in_im    <= 16'($urandom);
      end
      @(posedge clk) #1;
      in_valid <= 1'b1;
      in_index <= 8'(n % 256);
      in_re    <= inputs[first + n][31:16];
      in_im    <= inputs[first + n][15:0];
    end
    @(posedge clk) #1;
    in_valid <= 1'b0;
  endtask

  int word_base;

  initial begin
    word_base = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int p = 0; p < PHASES; p++) begin
      int blocks;
      blocks = int'(control[p][7:4]);
      @(posedge clk) #1;
      clear <= 1'b1;
      mode  <= control[p][1:0];
      @(posedge clk) #1;
      clear <= 1'b0;
      feed(int'(control[p][11:8]), word_base, 256 * blocks);
      word_base += 256 * blocks;
      repeat (10) @(posedge clk);
    end
    repeat (10) @(posedge clk);

    if (checked != EXPECTED) begin
      errors++;
      $error("%0d of %0d row writes seen", checked, EXPECTED);
    end
    if (done_count != REPLICAS) begin
      errors++;
      $error("%0d code_done pulses for %0d replica loads", done_count, REPLICAS);
    end
    $display("checked %0d row writes and %0d code loads, %0d errors", checked, done_count, errors);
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
