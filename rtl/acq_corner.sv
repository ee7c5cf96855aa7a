// ==============================================================================
// acq_corner.sv  corner-turn banks, row writes and read hub
// ==============================================================================

module acq_corner (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            inverse_rows,
  input  logic            ks_start,
  input  logic            inv_start,
  input  logic            dop_start,
  input  logic            wr_valid,
  input  logic [2:0]      wr_row,
  input  logic [7:0]      wr_k,
  input  logic            wr_first,
  input  logic            wr_last,
  input  logic [31:0]     wr_re,
  input  logic [31:0]     wr_im,
  output logic            row_done,
  input  logic [3:0]      ks_rd_en,
  input  logic [3:0][8:0] ks_rd_addr,
  input  logic            ks_wr_en,
  input  logic [2:0]      ks_wr_row,
  input  logic [7:0]      ks_wr_k,
  input  logic [9:0]      ks_wr_re,
  input  logic [9:0]      ks_wr_im,
  output logic [3:0]      hub_valid,
  output logic [3:0][9:0] hub_re,
  output logic [3:0][9:0] hub_im,
  output logic [5:0]      ref_exp,
  output logic            inv_valid,
  output logic [9:0]      inv_re,
  output logic [9:0]      inv_im,
  output logic            inv_done,
  output logic            dop_valid,
  output logic            dop_half,
  output logic [7:0]      dop_c
);

  // ----------------------------------------------------------------------------
  // Row writer
  // ----------------------------------------------------------------------------

  logic       word_valid;
  logic [2:0] word_row;
  logic [7:0] word_k;
  logic       word_last;
  logic [5:0] word_exp;
  logic [9:0] word_re;
  logic [9:0] word_im;

  acq_row_writer u_row_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .inverse_rows (inverse_rows),
    .ref_exp      (ref_exp),
    .wr_valid     (wr_valid),
    .wr_row       (wr_row),
    .wr_k         (wr_k),
    .wr_first     (wr_first),
    .wr_last      (wr_last),
    .wr_re        (wr_re),
    .wr_im        (wr_im),
    .word_valid   (word_valid),
    .word_row     (word_row),
    .word_k       (word_k),
    .word_last    (word_last),
    .word_exp     (word_exp),
    .word_re      (word_re),
    .word_im      (word_im)
  );

  // ----------------------------------------------------------------------------
  // Final exponents and reference
  // ----------------------------------------------------------------------------

  logic [7:0][5:0] row_exp;
  logic [3:0][5:0] pair_max;
  logic [1:0][5:0] quad_max;
  logic [1:0][5:0] quad_max_q;
  logic [5:0]      exp_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_exp  <= '0;
      ref_exp  <= '0;
      row_done <= 1'b0;
    end else begin
      if (word_valid && word_last) begin
        row_exp[word_row] <= word_exp;
      end
      if (ks_wr_en) begin
        row_exp[ks_wr_row] <= ref_exp;
      end
      if (ks_start || inv_start || dop_start) begin
        ref_exp <= exp_max;
      end
      row_done <= word_valid && word_last;
    end
  end

  // Maximum tree, registered halfway. A start pulse comes at the earliest one
  // cycle after the row_done of the last row, when the register has caught up.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair_max[i] = (row_exp[2 * i] > row_exp[2 * i + 1]) ? row_exp[2 * i] : row_exp[2 * i + 1];
    end
    for (int i = 0; i < 2; i++) begin
      quad_max[i] = (pair_max[2 * i] > pair_max[2 * i + 1]) ? pair_max[2 * i] : pair_max[2 * i + 1];
    end
    exp_max = (quad_max_q[0] > quad_max_q[1]) ? quad_max_q[0] : quad_max_q[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_max_q <= '0;
    end else begin
      quad_max_q <= quad_max;
    end
  end

  // ----------------------------------------------------------------------------
  // Port 0 write registers
  // ----------------------------------------------------------------------------

  // Keystone write-back and row writes never overlap, because they belong to
  // different phases.
  logic        store_valid;
  logic [1:0]  store_bank;
  logic [8:0]  store_addr;
  logic [25:0] store_data;

  logic [3:0]       bank_write_en;
  logic [3:0][8:0]  bank_write_addr;
  logic [3:0][25:0] bank_write_data;

  assign store_valid = ks_wr_en || word_valid;
  assign store_bank  = ks_wr_en ? ks_wr_row[1:0] : word_row[1:0];
  assign store_addr  = ks_wr_en ? {ks_wr_row[2], ks_wr_k} : {word_row[2], word_k};
  assign store_data  = ks_wr_en ? {ref_exp, ks_wr_re, ks_wr_im} : {word_exp, word_re, word_im};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_en <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_write_en[b] <= store_valid && store_bank == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (store_valid && store_bank == 2'(b)) begin
        bank_write_addr[b] <= store_addr;
        bank_write_data[b] <= store_data;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Inverse and Doppler readers
  // ----------------------------------------------------------------------------

  // One counter serves both readers. The inverse reader walks rows 0 to 7 at
  // k = 0 to 255, and the Doppler reader walks c = 0 to 255 with half 0 and 1.
  logic        reader_inverse;
  logic        reader_doppler;
  logic [10:0] reader_index;
  logic        reader_last;
  logic [3:0]  reader_en;
  logic [8:0]  reader_addr;

  assign reader_last = reader_inverse ? reader_index == 11'd2047 : reader_index[8:0] == 9'd511;
  assign reader_addr = reader_doppler ? {reader_index[0], reader_index[8:1]} : {reader_index[10], reader_index[7:0]};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      reader_en[b] = reader_doppler || (reader_inverse && reader_index[9:8] == 2'(b));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_inverse <= 1'b0;
      reader_doppler <= 1'b0;
      reader_index   <= '0;
    end else begin
      if (inv_start || dop_start) begin
        reader_inverse <= inv_start;
        reader_doppler <= dop_start;
        reader_index   <= '0;
      end else if (reader_inverse || reader_doppler) begin
        reader_index <= reader_index + 11'd1;
        if (reader_last) begin
          reader_inverse <= 1'b0;
          reader_doppler <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Port 1 read registers
  // ----------------------------------------------------------------------------

  logic [3:0]      bank_read_en;
  logic [3:0][8:0] bank_read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_en <= '0;
    end else begin
      bank_read_en <= ks_rd_en | reader_en;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (ks_rd_en[b]) begin
        bank_read_addr[b] <= ks_rd_addr[b];
      end else if (reader_en[b]) begin
        bank_read_addr[b] <= reader_addr;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------------

  logic [3:0][25:0] bank_rdata;
  logic [3:0][5:0]  spare_rdata_unused;
  logic [3:0][31:0] write_port_rdata_unused;

  acq_sram_512x32 u_bank0 (
    .clk      (clk),
    .p0_en    (bank_write_en[0]),
    .p0_we    (bank_write_en[0]),
    .p0_addr  (bank_write_addr[0]),
    .p0_wdata ({6'd0, bank_write_data[0]}),
    .p0_rdata (write_port_rdata_unused[0]),
    .p1_en    (bank_read_en[0]),
    .p1_addr  (bank_read_addr[0]),
    .p1_rdata ({spare_rdata_unused[0], bank_rdata[0]})
  );

  acq_sram_512x32 u_bank1 (
    .clk      (clk),
    .p0_en    (bank_write_en[1]),
    .p0_we    (bank_write_en[1]),
    .p0_addr  (bank_write_addr[1]),
    .p0_wdata ({6'd0, bank_write_data[1]}),
    .p0_rdata (write_port_rdata_unused[1]),
    .p1_en    (bank_read_en[1]),
    .p1_addr  (bank_read_addr[1]),
    .p1_rdata ({spare_rdata_unused[1], bank_rdata[1]})
  );

  acq_sram_512x32 u_bank2 (
    .clk      (clk),
    .p0_en    (bank_write_en[2]),
    .p0_we    (bank_write_en[2]),
    .p0_addr  (bank_write_addr[2]),
    .p0_wdata ({6'd0, bank_write_data[2]}),
    .p0_rdata (write_port_rdata_unused[2]),
    .p1_en    (bank_read_en[2]),
    .p1_addr  (bank_read_addr[2]),
    .p1_rdata ({spare_rdata_unused[2], bank_rdata[2]})
  );

  acq_sram_512x32 u_bank3 (
    .clk      (clk),
    .p0_en    (bank_write_en[3]),
    .p0_we    (bank_write_en[3]),
    .p0_addr  (bank_write_addr[3]),
    .p0_wdata ({6'd0, bank_write_data[3]}),
    .p0_rdata (write_port_rdata_unused[3]),
    .p1_en    (bank_read_en[3]),
    .p1_addr  (bank_read_addr[3]),
    .p1_rdata ({spare_rdata_unused[3], bank_rdata[3]})
  );

  // ----------------------------------------------------------------------------
  // Read hub
  // ----------------------------------------------------------------------------

  // Read data leaves the macro after the falling edge, so every dout1 bit goes
  // straight into its own capture flip-flop, with no enable in front of it.
  logic [3:0][25:0] captured;
  logic [3:0]       sampled_valid;
  logic [3:0]       captured_valid;

  always_ff @(posedge clk) begin
    captured <= bank_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_valid  <= '0;
      captured_valid <= '0;
      hub_valid      <= '0;
    end else begin
      sampled_valid  <= bank_read_en;
      captured_valid <= sampled_valid;
      hub_valid      <= captured_valid;
    end
  end

  acq_align u_align0 (
    .clk        (clk),
    .load       (captured_valid[0]),
    .ref_exp    (ref_exp),
    .word       (captured[0]),
    .aligned_re (hub_re[0]),
    .aligned_im (hub_im[0])
  );

  acq_align u_align1 (
    .clk        (clk),
    .load       (captured_valid[1]),
    .ref_exp    (ref_exp),
    .word       (captured[1]),
    .aligned_re (hub_re[1]),
    .aligned_im (hub_im[1])
  );

  acq_align u_align2 (
    .clk        (clk),
    .load       (captured_valid[2]),
    .ref_exp    (ref_exp),
    .word       (captured[2]),
    .aligned_re (hub_re[2]),
    .aligned_im (hub_im[2])
  );

  acq_align u_align3 (
    .clk        (clk),
    .load       (captured_valid[3]),
    .ref_exp    (ref_exp),
    .word       (captured[3]),
    .aligned_re (hub_re[3]),
    .aligned_im (hub_im[3])
  );

  // ----------------------------------------------------------------------------
  // Reader outputs
  // ----------------------------------------------------------------------------

  // Request flags follow each read through the hub. Stage 2 lines up with the
  // aligned register load and stage 3 with the hub outputs.
  logic [3:0] inverse_pipe;
  logic [3:0] last_pipe;
  logic [2:0] doppler_pipe;
  logic       inv_last;
  logic [9:0] selected_re;
  logic [9:0] selected_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_pipe <= '0;
      last_pipe    <= '0;
      doppler_pipe <= '0;
    end else begin
      inverse_pipe <= {inverse_pipe[2:0], reader_inverse};
      last_pipe    <= {last_pipe[2:0], reader_inverse && reader_last};
      doppler_pipe <= {doppler_pipe[1:0], reader_doppler};
    end
  end

  // Only one bank is read at a time in the inverse phase
  always_comb begin
    selected_re = '0;
    selected_im = '0;
    for (int b = 0; b < 4; b++) begin
      if (hub_valid[b]) begin
        selected_re = selected_re | hub_re[b];
        selected_im = selected_im | hub_im[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_valid <= 1'b0;
      inv_last  <= 1'b0;
      inv_done  <= 1'b0;
    end else begin
      inv_valid <= inverse_pipe[3];
      inv_last  <= last_pipe[3];
      inv_done  <= inv_last;
    end
  end

  always_ff @(posedge clk) begin
    if (inverse_pipe[3]) begin
      inv_re <= selected_re;
      inv_im <= selected_im;
    end
  end

  // The Doppler index starts at all ones, so the first word shows c = 0, half 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dop_valid <= 1'b0;
      dop_c     <= '0;
      dop_half  <= 1'b0;
    end else begin
      dop_valid <= doppler_pipe[2];
      if (dop_start) begin
        {dop_c, dop_half} <= '1;
      end else if (doppler_pipe[2]) begin
        {dop_c, dop_half} <= {dop_c, dop_half} + 9'd1;
      end
    end
  end

endmodule
