// ==============================================================================
// acq_corner_tb.sv  unit testbench of the corner-turn and keystone units
// ==============================================================================

`timescale 1ns / 1ps

module acq_corner_tb;

  import acq_tables_pkg::rev8;

  localparam real   CLK_HALF       = 6.109;
  localparam string FOLDER         = "tests/cases/unit_acq_corner/";
  localparam int    WORDS          = 2048;
  localparam int    CASES          = 5;
  localparam int    KEYSTONE_LIMIT = 2048 + 40;
  localparam int    REPORT_LIMIT   = 8;

  // ----------------------------------------------------------------------------
  // Clock and reset
  // ----------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  // ----------------------------------------------------------------------------
  // Units under test
  // ----------------------------------------------------------------------------

  logic            inverse_rows   = 1'b0;
  logic            ks_start       = 1'b0;
  logic            inv_start      = 1'b0;
  logic            dop_start      = 1'b0;
  logic            keystone_start = 1'b0;
  logic [11:0]     slope          = '0;
  logic            wr_valid       = 1'b0;
  logic [2:0]      wr_row         = '0;
  logic [7:0]      wr_k           = '0;
  logic            wr_first       = 1'b0;
  logic            wr_last        = 1'b0;
  logic [31:0]     wr_re          = '0;
  logic [31:0]     wr_im          = '0;

  logic            row_done;
  logic [3:0]      ks_rd_en;
  logic [3:0][8:0] ks_rd_addr;
  logic            ks_wr_en;
  logic [2:0]      ks_wr_row;
  logic [7:0]      ks_wr_k;
  logic [9:0]      ks_wr_re;
  logic [9:0]      ks_wr_im;
  logic            ks_done;
  logic [3:0]      hub_valid;
  logic [3:0][9:0] hub_re;
  logic [3:0][9:0] hub_im;
  logic [5:0]      ref_exp;
  logic            inv_valid;
  logic [9:0]      inv_re;
  logic [9:0]      inv_im;
  logic            inv_done;
  logic            dop_valid;
  logic            dop_half;
  logic [7:0]      dop_c;

  acq_corner u_corner (
    .clk          (clk),
    .rst_n        (rst_n),
    .inverse_rows (inverse_rows),
    .ks_start     (ks_start),
    .inv_start    (inv_start),
    .dop_start    (dop_start),
    .wr_valid     (wr_valid),
    .wr_row       (wr_row),
    .wr_k         (wr_k),
    .wr_first     (wr_first),
    .wr_last      (wr_last),
    .wr_re        (wr_re),
    .wr_im        (wr_im),
    .row_done     (row_done),
    .ks_rd_en     (ks_rd_en),
    .ks_rd_addr   (ks_rd_addr),
    .ks_wr_en     (ks_wr_en),
    .ks_wr_row    (ks_wr_row),
    .ks_wr_k      (ks_wr_k),
    .ks_wr_re     (ks_wr_re),
    .ks_wr_im     (ks_wr_im),
    .hub_valid    (hub_valid),
    .hub_re       (hub_re),
    .hub_im       (hub_im),
    .ref_exp      (ref_exp),
    .inv_valid    (inv_valid),
    .inv_re       (inv_re),
    .inv_im       (inv_im),
    .inv_done     (inv_done),
    .dop_valid    (dop_valid),
    .dop_half     (dop_half),
    .dop_c        (dop_c)
  );

  acq_keystone u_keystone (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (keystone_start),
    .slope     (slope),
    .rd_en     (ks_rd_en),
    .rd_addr   (ks_rd_addr),
    .hub_valid (hub_valid),
    .hub_re    (hub_re),
    .hub_im    (hub_im),
    .wr_en     (ks_wr_en),
    .wr_row    (ks_wr_row),
    .wr_k      (ks_wr_k),
    .wr_re     (ks_wr_re),
    .wr_im     (ks_wr_im),
    .done      (ks_done)
  );

  // ----------------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------------

  logic [63:0] capture_values  [WORDS];
  logic [25:0] capture_words   [WORDS];
  logic [19:0] capture_aligned [WORDS];
  logic [31:0] inverse_values  [WORDS];
  logic [25:0] inverse_words   [WORDS];
  logic [19:0] inverse_aligned [WORDS];
  logic [7:0]  exponents       [18];
  logic [31:0] cases           [CASES];
  logic [25:0] keystone_words  [CASES * WORDS];

  string dataset_names [2] = '{"spread", "full"};

  task automatic load_dataset(input string name);
    $readmemh({FOLDER, name, "_capture_values.hex"}, capture_values);
    $readmemh({FOLDER, name, "_capture_words.hex"}, capture_words);
    $readmemh({FOLDER, name, "_capture_aligned.hex"}, capture_aligned);
    $readmemh({FOLDER, name, "_inverse_words.hex"}, inverse_words);
    $readmemh({FOLDER, name, "_inverse_aligned.hex"}, inverse_aligned);
    $readmemh({FOLDER, name, "_exponents.hex"}, exponents);
  endtask

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  int errors = 0;

  task automatic expect_equal(input string label, input int index, input logic [31:0] seen,
                              input logic [31:0] wanted, inout int misses);
    if (seen !== wanted) begin
      misses++;
      errors++;
      if (misses <= REPORT_LIMIT) begin
        $display("ERROR %s [%0d]: got %h, expected %h", label, index, seen, wanted);
      end
    end
  endtask

  function automatic logic [31:0] bank_word(input int bank, input int address);
    case (bank)
      0:       return u_corner.u_bank0.u_macro.mem[address];
      1:       return u_corner.u_bank1.u_macro.mem[address];
      2:       return u_corner.u_bank2.u_macro.mem[address];
      default: return u_corner.u_bank3.u_macro.mem[address];
    endcase
  endfunction

  // Source 0 is the capture words, 1 the inverse words, 2 the keystone words
  // of the case.
  task automatic check_banks(input int source, input int case_index, input string label);
    int misses = 0;
    logic [25:0] wanted;
    for (int r = 0; r < 8; r++) begin
      for (int k = 0; k < 256; k++) begin
        case (source)
          0:       wanted = capture_words[256 * r + k];
          1:       wanted = inverse_words[256 * r + k];
          default: wanted = keystone_words[case_index * WORDS + 256 * r + k];
        endcase
        expect_equal(label, 256 * r + k, bank_word(r % 4, 256 * (r / 4) + k), {6'd0, wanted}, misses);
      end
    end
  endtask

  task automatic check_exponents(input int first, input string label);
    int misses = 0;
    for (int r = 0; r < 8; r++) begin
      expect_equal(label, r, 32'(u_corner.row_exp[r]), 32'(exponents[first + r]), misses);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------------------

  // Cycles in which a bank is written and read at once. The wrapper asserts
  // that the two addresses differ.
  int row_done_count = 0;
  int overlap_count  = 0;
  int read_count     = 0;

  always @(posedge clk) begin
    if (row_done) begin
      row_done_count++;
    end
    for (int b = 0; b < 4; b++) begin
      if (u_corner.bank_write_en[b] && u_corner.bank_read_en[b]) begin
        overlap_count++;
      end
      if (u_corner.bank_read_en[b]) begin
        read_count++;
      end
    end
  end

  // Keystone write-back and row writes belong to different phases
  always @(posedge clk) begin
    if (rst_n && ks_wr_en && u_corner.word_valid) begin
      errors++;
      $display("ERROR keystone write-back and row write in one cycle");
    end
  end

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  task automatic pulse_reader(input bit doppler);
    @(posedge clk);
    inv_start <= !doppler;
    dop_start <= doppler;
    @(posedge clk);
    inv_start <= 1'b0;
    dop_start <= 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Rows in output order, with random gaps between words
  task automatic write_rows(input bit inverse);
    int start_count;
    logic [63:0] value;
    start_count = row_done_count;
    for (int r = 0; r < 8; r++) begin
      for (int j = 0; j < 256; j++) begin
        while ($urandom_range(3) == 0) begin
          @(posedge clk);
          wr_valid <= 1'b0;
        end
        if (inverse) begin
          value = {{16{inverse_values[256 * r + j][31]}}, inverse_values[256 * r + j][31:16],
                   {16{inverse_values[256 * r + j][15]}}, inverse_values[256 * r + j][15:0]};
        end else begin
          value = capture_values[256 * r + j];
        end
        @(posedge clk);
        wr_valid <= 1'b1;
        wr_row   <= 3'(r);
        wr_k     <= rev8(8'(j));
        wr_first <= j == 0;
        wr_last  <= j == 255;
        wr_re    <= value[63:32];
        wr_im    <= value[31:0];
      end
    end
    @(posedge clk);
    wr_valid <= 1'b0;
    idle(8);
    if (row_done_count - start_count != 8) begin
      errors++;
      $display("ERROR %0d row_done pulses for 8 rows", row_done_count - start_count);
    end
  endtask

  // Doppler reader: 512 words in consecutive cycles, c major, half minor
  task automatic doppler_read(input bit inverse, input logic [5:0] reference, input string label);
    int misses = 0;
    int count  = 0;
    int first  = -1;
    int last   = -1;
    int cycle  = 0;
    logic [19:0] wanted;
    pulse_reader(1'b1);
    while (count < 512 && cycle < 600) begin
      @(posedge clk);
      cycle++;
      if (dop_valid) begin
        if (first < 0) begin
          first = cycle;
        end
        last = cycle;
        expect_equal({label, " dop_c"}, count, 32'(dop_c), 32'(count / 2), misses);
        expect_equal({label, " dop_half"}, count, 32'(dop_half), 32'(count % 2), misses);
        for (int b = 0; b < 4; b++) begin
          int row;
          row = 4 * (count % 2) + b;
          wanted = inverse ? inverse_aligned[256 * row + count / 2] : capture_aligned[256 * row + count / 2];
          expect_equal({label, " hub_valid"}, 4 * count + b, 32'(hub_valid[b]), 32'd1, misses);
          expect_equal({label, " hub"}, 4 * count + b, 32'({hub_re[b], hub_im[b]}), 32'(wanted), misses);
        end
        count++;
      end
    end
    expect_equal({label, " words"}, 0, 32'(count), 32'd512, misses);
    expect_equal({label, " span"}, 0, 32'(last - first), 32'd511, misses);
    expect_equal({label, " reference"}, 0, 32'(ref_exp), 32'(reference), misses);
    idle(4);
  endtask

  // Keystone of one case, started as the sequencer does
  // Banks whose tap lies outside rows 0 to 7 or has a zero coefficient are
  // not read, so the read count is exact.
  task automatic keystone_run(input int case_index, input logic [5:0] reference, output int cycles);
    int misses = 0;
    int reads;
    @(posedge clk);
    reads = read_count;
    slope          <= cases[case_index][27:16];
    ks_start       <= 1'b1;
    keystone_start <= 1'b1;
    @(posedge clk);
    ks_start       <= 1'b0;
    keystone_start <= 1'b0;
    cycles = 1;
    while (!ks_done && cycles < 3 * KEYSTONE_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    idle(4);
    expect_equal("keystone reference", case_index, 32'(ref_exp), 32'(reference), misses);
    expect_equal("keystone reads", case_index, 32'(read_count - reads), 32'(cases[case_index][15:0]), misses);
    if (cycles > KEYSTONE_LIMIT) begin
      errors++;
      $display("ERROR keystone case %0d took %0d cycles, limit %0d", case_index, cycles, KEYSTONE_LIMIT);
    end
  endtask

  // Inverse reader: 2048 words in consecutive cycles, then inv_done. After a
  // keystone every word is at the reference, so the mantissas come out as
  // they are. Without one, the capture rows come out aligned.
  task automatic inverse_read(input bit after_keystone, input int case_index, input string label);
    int misses = 0;
    int count  = 0;
    int first  = -1;
    int last   = -1;
    int done_at = -1;
    int cycle  = 0;
    pulse_reader(1'b0);
    while (done_at < 0 && cycle < WORDS + 100) begin
      @(posedge clk);
      cycle++;
      if (inv_valid) begin
        if (first < 0) begin
          first = cycle;
        end
        last = cycle;
        if (count < WORDS) begin
          expect_equal(label, count, 32'({inv_re, inv_im}),
                       after_keystone ? 32'(keystone_words[case_index * WORDS + count][19:0])
                                      : 32'(capture_aligned[count]), misses);
        end
        count++;
      end
      if (inv_done) begin
        done_at = cycle;
      end
    end
    expect_equal({label, " words"}, 0, 32'(count), 32'(WORDS), misses);
    expect_equal({label, " span"}, 0, 32'(last - first), 32'(WORDS - 1), misses);
    expect_equal({label, " done"}, 0, 32'(done_at - last), 32'd1, misses);
    idle(4);
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  int keystone_cycles [CASES];

  initial begin
    $readmemh({FOLDER, "inverse_values.hex"}, inverse_values);
    $readmemh({FOLDER, "cases.hex"}, cases);
    $readmemh({FOLDER, "keystone_words.hex"}, keystone_words);

    idle(3);
    rst_n <= 1'b1;
    idle(3);

    for (int c = 0; c < CASES; c++) begin
      string name;
      name = dataset_names[cases[c][31:28]];
      load_dataset(name);
      $display("case %0d: data %s, slope %0d", c, name, $signed(cases[c][27:16]));

      // Capture rows
      inverse_rows <= 1'b0;
      write_rows(1'b0);
      check_banks(0, c, "capture words");
      check_exponents(0, "capture exponents");
      doppler_read(1'b0, 6'(exponents[8]), "capture Doppler");

      // Keystone
      keystone_run(c, 6'(exponents[8]), keystone_cycles[c]);
      check_banks(2, c, "keystone words");
      for (int r = 0; r < 8; r++) begin
        if (u_corner.row_exp[r] !== 6'(exponents[8])) begin
          errors++;
          $display("ERROR row %0d exponent %0d after the keystone, expected %0d", r, u_corner.row_exp[r], exponents[8]);
        end
      end

      // Inverse reader, then inverse rows and their Doppler read
      inverse_read(1'b1, c, "inverse read");
      inverse_rows <= 1'b1;
      write_rows(1'b1);
      inverse_rows <= 1'b0;
      check_banks(1, c, "inverse words");
      check_exponents(9, "inverse exponents");
      doppler_read(1'b1, 6'(exponents[17]), "inverse Doppler");
    end

    // Reset in the middle of a keystone, then a full run from fresh rows
    inverse_rows <= 1'b0;
    write_rows(1'b0);
    fork
      begin
        int cycles;
        keystone_run(CASES - 1, 6'(exponents[8]), cycles);
      end
      begin
        idle(700 + $urandom_range(300));
        rst_n <= 1'b0;
      end
    join_any
    disable fork;
    idle(2);
    if (ks_wr_en || ks_done || hub_valid != 4'd0 || inv_valid || dop_valid || row_done || ref_exp != 6'd0
        || u_corner.bank_write_en != 4'd0 || u_corner.bank_read_en != 4'd0) begin
      errors++;
      $display("ERROR outputs active during reset");
    end
    ks_start       <= 1'b0;
    keystone_start <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    write_rows(1'b0);
    check_exponents(0, "exponents after reset");
    begin
      int cycles;
      keystone_run(CASES - 1, 6'(exponents[8]), cycles);
    end
    check_banks(2, CASES - 1, "keystone words after reset");

    // Inverse read straight after capture rows, when the reference held from
    // the last Doppler read is stale and must be taken again
    inverse_rows <= 1'b1;
    write_rows(1'b1);
    inverse_rows <= 1'b0;
    doppler_read(1'b1, 6'(exponents[17]), "inverse Doppler after reset");
    write_rows(1'b0);
    inverse_read(1'b0, 0, "inverse read of capture rows");
    if (ref_exp !== 6'(exponents[8])) begin
      errors++;
      $display("ERROR inverse reference %0d, expected %0d", ref_exp, exponents[8]);
    end

    // Summary
    for (int c = 0; c < CASES; c++) begin
      $display("FIGURE keystone_cycles_case%0d %0d", c, keystone_cycles[c]);
    end
    $display("FIGURE bank_overlap_cycles %0d", overlap_count);
    if (overlap_count == 0) begin
      errors++;
      $display("ERROR no cycle wrote and read one bank, so the address check was not exercised");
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
    #(2.0 * CLK_HALF * 400000);
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
