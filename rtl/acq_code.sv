// ==============================================================================
// acq_code.sv  code spectrum memory and code multiply
// ==============================================================================

module acq_code
  import acq_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic [1:0]         mode,
  input  logic               in_valid,
  input  logic [7:0]         in_index,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               wr_valid,
  output logic [2:0]         wr_row,
  output logic [7:0]         wr_k,
  output logic               wr_first,
  output logic               wr_last,
  output logic signed [31:0] wr_re,
  output logic signed [31:0] wr_im,
  output logic               code_done
);

  localparam logic [1:0] MODE_CAPTURE = 2'd0;
  localparam logic [1:0] MODE_INVERSE = 2'd1;
  localparam logic [1:0] MODE_REPLICA = 2'd2;

  // ----------------------------------------------------------------------------
  // Block count
  // ----------------------------------------------------------------------------

  // Rows 0 to 7 follow a clear, and a replica load writes one block. Later
  // words come from the flush block and are dropped, because the flush runs
  // on until the last row has been written.
  logic [3:0] block;
  logic       rows_open;
  logic       row_take;
  logic       read_take;
  logic       code_take;

  assign rows_open = !block[3];
  assign row_take  = in_valid && rows_open && ((mode == MODE_CAPTURE) || (mode == MODE_INVERSE));
  assign read_take = in_valid && rows_open && (mode == MODE_CAPTURE);
  assign code_take = in_valid && (block == 4'd0) && (mode == MODE_REPLICA);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= 4'd0;
    end else if (clear) begin
      block <= 4'd0;
    end else if ((row_take || code_take) && (in_index == 8'd255)) begin
      block <= block + 4'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Code memory port
  // ----------------------------------------------------------------------------

  // Output j holds bin k = rev8(j), which is the code memory address for the
  // write of the replica load and for the read of a capture.
  logic        code_enable;
  logic        code_write;
  logic        code_last;
  logic [7:0]  code_address;
  logic [31:0] code_wdata;
  logic [31:0] code_rdata;
  logic [31:0] unused_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_enable <= 1'b0;
      code_write  <= 1'b0;
      code_last   <= 1'b0;
      code_done   <= 1'b0;
    end else begin
      code_enable <= read_take || code_take;
      code_write  <= code_take;
      code_last   <= code_take && (in_index == 8'd255);
      code_done   <= code_write && code_last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take || code_take) begin
      code_address <= rev8(in_index);
    end
    if (code_take) begin
      code_wdata <= {in_re, -in_im};
    end
  end

  acq_sram_256x32 u_codespec (
    .clk      (clk),
    .p0_en    (code_enable),
    .p0_we    (code_write),
    .p0_addr  (code_address),
    .p0_wdata (code_wdata),
    .p0_rdata (code_rdata),
    .p1_en    (1'b0),
    .p1_addr  (8'd0),
    .p1_rdata (unused_rdata)
  );

  // ----------------------------------------------------------------------------
  // Word pipeline
  // ----------------------------------------------------------------------------

  // Words wait three cycles for their code word: one on the address pins,
  // one in the macro and one in the capture register.
  logic               word_valid   [3];
  logic               word_through [3];
  logic [2:0]         word_row     [3];
  logic [7:0]         word_index   [3];
  logic signed [15:0] word_re      [3];
  logic signed [15:0] word_im      [3];
  logic [31:0]        code_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid[0] <= 1'b0;
      word_valid[1] <= 1'b0;
      word_valid[2] <= 1'b0;
    end else begin
      word_valid[0] <= row_take;
      word_valid[1] <= word_valid[0];
      word_valid[2] <= word_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (row_take) begin
      word_through[0] <= (mode == MODE_INVERSE);
      word_row[0]     <= block[2:0];
      word_index[0]   <= in_index;
      word_re[0]      <= in_re;
      word_im[0]      <= in_im;
    end
    if (word_valid[0]) begin
      word_through[1] <= word_through[0];
      word_row[1]     <= word_row[0];
      word_index[1]   <= word_index[0];
      word_re[1]      <= word_re[0];
      word_im[1]      <= word_im[0];
    end
    if (word_valid[1]) begin
      word_through[2] <= word_through[1];
      word_row[2]     <= word_row[1];
      word_index[2]   <= word_index[1];
      word_re[2]      <= word_re[1];
      word_im[2]      <= word_im[1];
    end
  end

  // Read data is captured every cycle, with no logic before the register.
  always_ff @(posedge clk) begin
    code_capture <= code_rdata;
  end

  // ----------------------------------------------------------------------------
  // Code multiply
  // ----------------------------------------------------------------------------

  // Inverse words are multiplied by 1, which passes them unchanged and
  // sign-extended to the row writer with the latency of a product.
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;
  logic               product_valid;
  logic [2:0]         product_row;
  logic [7:0]         product_index;

  assign factor_re = word_through[2] ? 16'sd1 : code_capture[31:16];
  assign factor_im = word_through[2] ? 16'sd0 : code_capture[15:0];

  acq_cmul #(
    .SHIFT (0),
    .WIDTH (32)
  ) u_multiply (
    .clk           (clk),
    .load_products (word_valid[2]),
    .load_result   (product_valid),
    .a_re          (word_re[2]),
    .a_im          (word_im[2]),
    .b_re          (factor_re),
    .b_im          (factor_im),
    .p_re          (wr_re),
    .p_im          (wr_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      wr_valid      <= 1'b0;
    end else begin
      product_valid <= word_valid[2];
      wr_valid      <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid[2]) begin
      product_row   <= word_row[2];
      product_index <= word_index[2];
    end
    if (product_valid) begin
      wr_row   <= product_row;
      wr_k     <= rev8(product_index);
      wr_first <= (product_index == 8'd0);
      wr_last  <= (product_index == 8'd255);
    end
  end

endmodule
