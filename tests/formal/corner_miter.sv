// ==============================================================================
// corner_miter.sv  corner group against its lost-reset mutants
// ==============================================================================

`define TOP       sorsogon_acq
`define CORNER    sorsogon_acq.u_corner
`define KEYSTONE  sorsogon_acq.u_keystone
`define WRITER    sorsogon_acq.u_corner.u_row_writer
`define COPY      u_corner_copy
`define COPY_KS   u_keystone_copy
`define COPY_WR   u_corner_copy.u_row_writer

module corner_miter (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic scan_mode
);

  localparam logic [3:0] IDLE = 4'd0;

  // ----------------------------------------------------------------------------
  // Reset at the start and functional mode
  // ----------------------------------------------------------------------------

  // Only the first step holds rst_n low. Later resets of any length are free
  // inputs, and scan mode, which bypasses the synchronizers, is excluded.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    functional_mode : assume (!scan_mode);
  end

  // ----------------------------------------------------------------------------
  // Mutant corner group
  // ----------------------------------------------------------------------------

  // The copy of the corner group takes the inputs of the group in the design.
  // With SAMPLED_VALID_MUTANT it holds the corner unit whose sampled_valid is
  // never reset, and with EN_CORNER_MUTANT its clock gate takes the
  // sequencer's en_corner that is never reset.
  logic            copy_enable;
  logic            copy_clk;
  logic            copy_row_done;
  logic [3:0]      copy_ks_rd_en;
  logic [3:0][8:0] copy_ks_rd_addr;
  logic            copy_ks_wr_en;
  logic [2:0]      copy_ks_wr_row;
  logic [7:0]      copy_ks_wr_k;
  logic [9:0]      copy_ks_wr_re;
  logic [9:0]      copy_ks_wr_im;
  logic [3:0]      copy_hub_valid;
  logic [3:0][9:0] copy_hub_re;
  logic [3:0][9:0] copy_hub_im;
  logic [5:0]      copy_ref_exp;
  logic            copy_inv_valid;
  logic [9:0]      copy_inv_re;
  logic [9:0]      copy_inv_im;
  logic            copy_inv_done;
  logic            copy_dop_valid;
  logic            copy_dop_half;
  logic [7:0]      copy_dop_c;
  logic            copy_ks_done;

`ifdef EN_CORNER_MUTANT
  assign copy_enable = `TOP.u_ctrl.en_corner_mutant;
`else
  assign copy_enable = `TOP.en_corner;
`endif

  acq_clock_gate u_gate_copy (
    .clk     (clk),
    .enable  (copy_enable),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

`ifdef SAMPLED_VALID_MUTANT
  acq_corner_mutant u_corner_copy (
`else
  acq_corner u_corner_copy (
`endif
    .clk          (copy_clk),
    .rst_n        (`TOP.rst_corner_n),
    .inverse_rows (`TOP.inverse_rows),
    .ks_start     (`TOP.ks_start),
    .inv_start    (`TOP.inv_start),
    .dop_start    (`TOP.dop_start),
    .wr_valid     (`TOP.wr_valid),
    .wr_row       (`TOP.wr_row),
    .wr_k         (`TOP.wr_k),
    .wr_first     (`TOP.wr_first),
    .wr_last      (`TOP.wr_last),
    .wr_re        (`TOP.wr_re),
    .wr_im        (`TOP.wr_im),
    .row_done     (copy_row_done),
    .ks_rd_en     (copy_ks_rd_en),
    .ks_rd_addr   (copy_ks_rd_addr),
    .ks_wr_en     (copy_ks_wr_en),
    .ks_wr_row    (copy_ks_wr_row),
    .ks_wr_k      (copy_ks_wr_k),
    .ks_wr_re     (copy_ks_wr_re),
    .ks_wr_im     (copy_ks_wr_im),
    .hub_valid    (copy_hub_valid),
    .hub_re       (copy_hub_re),
    .hub_im       (copy_hub_im),
    .ref_exp      (copy_ref_exp),
    .inv_valid    (copy_inv_valid),
    .inv_re       (copy_inv_re),
    .inv_im       (copy_inv_im),
    .inv_done     (copy_inv_done),
    .dop_valid    (copy_dop_valid),
    .dop_half     (copy_dop_half),
    .dop_c        (copy_dop_c)
  );

`ifdef EN_CORNER_MUTANT
  acq_keystone u_keystone_copy (
    .clk       (copy_clk),
    .rst_n     (`TOP.rst_corner_n),
    .start     (`TOP.ks_start),
    .slope     (`TOP.slope),
    .rd_en     (copy_ks_rd_en),
    .rd_addr   (copy_ks_rd_addr),
    .hub_valid (copy_hub_valid),
    .hub_re    (copy_hub_re),
    .hub_im    (copy_hub_im),
    .wr_en     (copy_ks_wr_en),
    .wr_row    (copy_ks_wr_row),
    .wr_k      (copy_ks_wr_k),
    .wr_re     (copy_ks_wr_re),
    .wr_im     (copy_ks_wr_im),
    .done      (copy_ks_done)
  );
`else
  assign copy_ks_rd_en   = `TOP.ks_rd_en;
  assign copy_ks_rd_addr = `TOP.ks_rd_addr;
  assign copy_ks_wr_en   = `TOP.ks_wr_en;
  assign copy_ks_wr_row  = `TOP.ks_wr_row;
  assign copy_ks_wr_k    = `TOP.ks_wr_k;
  assign copy_ks_wr_re   = `TOP.ks_wr_re;
  assign copy_ks_wr_im   = `TOP.ks_wr_im;
  assign copy_ks_done    = `TOP.ks_done;
`endif

  // ----------------------------------------------------------------------------
  // Same start
  // ----------------------------------------------------------------------------

  // Registers without a reset start from the design's values. Those that load
  // at every edge start free.
  always_comb begin
    if (!started) begin
      assume (`COPY.bank_write_addr == `CORNER.bank_write_addr);
      assume (`COPY.bank_write_data == `CORNER.bank_write_data);
      assume (`COPY.bank_read_addr == `CORNER.bank_read_addr);
      assume (`COPY.inv_re == `CORNER.inv_re);
      assume (`COPY.inv_im == `CORNER.inv_im);
      assume (`COPY.u_align0.aligned_re == `CORNER.u_align0.aligned_re);
      assume (`COPY.u_align0.aligned_im == `CORNER.u_align0.aligned_im);
      assume (`COPY.u_align1.aligned_re == `CORNER.u_align1.aligned_re);
      assume (`COPY.u_align1.aligned_im == `CORNER.u_align1.aligned_im);
      assume (`COPY.u_align2.aligned_re == `CORNER.u_align2.aligned_re);
      assume (`COPY.u_align2.aligned_im == `CORNER.u_align2.aligned_im);
      assume (`COPY.u_align3.aligned_re == `CORNER.u_align3.aligned_re);
      assume (`COPY.u_align3.aligned_im == `CORNER.u_align3.aligned_im);
      assume (`COPY_WR.shift == `WRITER.shift);
      assume (`COPY_WR.value_re == `WRITER.value_re);
      assume (`COPY_WR.value_im == `WRITER.value_im);
      assume (`COPY_WR.word_row == `WRITER.word_row);
      assume (`COPY_WR.word_k == `WRITER.word_k);
      assume (`COPY_WR.word_last == `WRITER.word_last);
    end
  end

`ifdef EN_CORNER_MUTANT
  always_comb begin
    if (!started) begin
      assume (`COPY_KS.slope_product == `KEYSTONE.slope_product);
      assume (`COPY_KS.scale == `KEYSTONE.scale);
      assume (`COPY_KS.position == `KEYSTONE.position);
      assume (`COPY_KS.u_position0.position == `KEYSTONE.u_position0.position);
      assume (`COPY_KS.u_position1.position == `KEYSTONE.u_position1.position);
      assume (`COPY_KS.u_position2.position == `KEYSTONE.u_position2.position);
      assume (`COPY_KS.u_position3.position == `KEYSTONE.u_position3.position);
      assume (`COPY_KS.buffer_re == `KEYSTONE.buffer_re);
      assume (`COPY_KS.buffer_im == `KEYSTONE.buffer_im);
      assume (`COPY_KS.wr_row == `KEYSTONE.wr_row);
      assume (`COPY_KS.wr_k == `KEYSTONE.wr_k);
      assume (`COPY_KS.wr_re == `KEYSTONE.wr_re);
      assume (`COPY_KS.wr_im == `KEYSTONE.wr_im);
    end
  end
`endif

  // ----------------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------------

  // The bank macros are cut, so their read data is free. A copy's read data
  // equals the design's in the cycle after a read, because both banks take
  // the same accesses, as asserted below.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_comb begin
      if (`CORNER.sampled_valid[b]) begin
        assume (`COPY.bank_rdata[b] == `CORNER.bank_rdata[b]);
      end
    end
  end

  always_comb begin
    bank_write_en : assert (`COPY.bank_write_en == `CORNER.bank_write_en);
    bank_write_addr : assert (`COPY.bank_write_addr == `CORNER.bank_write_addr);
    bank_write_data : assert (`COPY.bank_write_data == `CORNER.bank_write_data);
    bank_read_en : assert (`COPY.bank_read_en == `CORNER.bank_read_en);
    bank_read_addr : assert (`COPY.bank_read_addr == `CORNER.bank_read_addr);

    // An edge that only one group takes finds every bank port deselected
    bank_edges : assert (u_gate_copy.u_cell.enable_latched == `TOP.u_gate_corner.u_cell.enable_latched ||
                         (`CORNER.bank_write_en == '0 && `CORNER.bank_read_en == '0));
  end

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  always_comb begin
    reset_groups_stage1 : assert (`TOP.u_rst_fft.reset_stage1 == `TOP.u_rst_corner.reset_stage1);
    reset_groups_stage2 : assert (`TOP.u_rst_fft.reset_stage2 == `TOP.u_rst_corner.reset_stage2);
    reset_corner_stages : assert (!`TOP.u_rst_corner.reset_stage2 || `TOP.u_rst_corner.reset_stage1);
    reset_corner_after_main : assert (!`TOP.u_rst_corner.reset_stage1 || `TOP.rst_sync_n);
    reset_first_cycle : assert (!`TOP.rst_sync_n || `TOP.u_rst_corner.reset_stage1 ||
                                (`TOP.state == IDLE && !`TOP.ks_start && !`TOP.inv_start && !`TOP.dop_start));
    clock_enable : assert (!`TOP.u_rst_corner.reset_stage1 || copy_enable == `TOP.en_corner);
    clock_latch : assert (!`TOP.rst_corner_n ||
                          u_gate_copy.u_cell.enable_latched == `TOP.u_gate_corner.u_cell.enable_latched);
  end

  // ----------------------------------------------------------------------------
  // Registers of the corner unit
  // ----------------------------------------------------------------------------

  always_comb begin
    corner_row_exp : assert (`COPY.row_exp == `CORNER.row_exp);
    corner_quad_max_q : assert (`COPY.quad_max_q == `CORNER.quad_max_q);
    corner_reader_inverse : assert (`COPY.reader_inverse == `CORNER.reader_inverse);
    corner_reader_doppler : assert (`COPY.reader_doppler == `CORNER.reader_doppler);
    corner_reader_index : assert (`COPY.reader_index == `CORNER.reader_index);
    corner_captured_valid : assert (`COPY.captured_valid == `CORNER.captured_valid);
    corner_inverse_pipe : assert (`COPY.inverse_pipe == `CORNER.inverse_pipe);
    corner_last_pipe : assert (`COPY.last_pipe == `CORNER.last_pipe);
    corner_doppler_pipe : assert (`COPY.doppler_pipe == `CORNER.doppler_pipe);
    corner_inv_last : assert (`COPY.inv_last == `CORNER.inv_last);
    corner_word_valid : assert (`COPY_WR.word_valid == `WRITER.word_valid);
    corner_shift : assert (`COPY_WR.shift == `WRITER.shift);
    corner_value_re : assert (`COPY_WR.value_re == `WRITER.value_re);
    corner_value_im : assert (`COPY_WR.value_im == `WRITER.value_im);
    corner_word_row : assert (`COPY_WR.word_row == `WRITER.word_row);
    corner_word_k : assert (`COPY_WR.word_k == `WRITER.word_k);
    corner_word_last : assert (`COPY_WR.word_last == `WRITER.word_last);

    // The mutated register agrees once the group has left reset
    corner_sampled_valid : assert (!`TOP.rst_corner_n || `COPY.sampled_valid == `CORNER.sampled_valid);
  end

  // Capture registers load at every edge and hold read data only after a read
  for (genvar b = 0; b < 4; b++) begin : g_capture
    always_comb begin
      corner_captured : assert (!`CORNER.captured_valid[b] || `COPY.captured[b] == `CORNER.captured[b]);
    end
  end

  // ----------------------------------------------------------------------------
  // Registers of the keystone unit
  // ----------------------------------------------------------------------------

`ifdef EN_CORNER_MUTANT
  // Slot registers load at every edge and hold data only behind their flags
  for (genvar s = 0; s < 4; s++) begin : g_slot
    always_comb begin
      keystone_slot : assert (!`KEYSTONE.slot_valid[s] ||
                              (`COPY_KS.slot_base[s] == `KEYSTONE.slot_base[s] &&
                               `COPY_KS.slot_fraction[s] == `KEYSTONE.slot_fraction[s]));
    end
  end

  always_comb begin
    keystone_running : assert (`COPY_KS.running == `KEYSTONE.running);
    keystone_bin : assert (`COPY_KS.bin == `KEYSTONE.bin);
    keystone_step : assert (`COPY_KS.step == `KEYSTONE.step);
    keystone_slope_product : assert (`COPY_KS.slope_product == `KEYSTONE.slope_product);
    keystone_scale : assert (`COPY_KS.scale == `KEYSTONE.scale);
    keystone_position : assert (`COPY_KS.position == `KEYSTONE.position);
    keystone_position0 : assert (`COPY_KS.u_position0.position == `KEYSTONE.u_position0.position);
    keystone_position1 : assert (`COPY_KS.u_position1.position == `KEYSTONE.u_position1.position);
    keystone_position2 : assert (`COPY_KS.u_position2.position == `KEYSTONE.u_position2.position);
    keystone_position3 : assert (`COPY_KS.u_position3.position == `KEYSTONE.u_position3.position);
    keystone_slot_valid : assert (`COPY_KS.slot_valid == `KEYSTONE.slot_valid);
    keystone_out_bin : assert (`COPY_KS.out_bin == `KEYSTONE.out_bin);
    keystone_out_step : assert (`COPY_KS.out_step == `KEYSTONE.out_step);
    keystone_wr_en : assert (`COPY_KS.wr_en == `KEYSTONE.wr_en);
    keystone_done : assert (`COPY_KS.done == `KEYSTONE.done);
    keystone_wr_row : assert (`COPY_KS.wr_row == `KEYSTONE.wr_row);
    keystone_wr_k : assert (`COPY_KS.wr_k == `KEYSTONE.wr_k);
    keystone_wr_re : assert (`COPY_KS.wr_re == `KEYSTONE.wr_re);
    keystone_wr_im : assert (`COPY_KS.wr_im == `KEYSTONE.wr_im);
    keystone_buffer_re : assert (`COPY_KS.buffer_re == `KEYSTONE.buffer_re);
    keystone_buffer_im : assert (`COPY_KS.buffer_im == `KEYSTONE.buffer_im);
  end

  // ----------------------------------------------------------------------------
  // Interpolators
  // ----------------------------------------------------------------------------

  // Both interpolators are cut, because their multipliers in two copies make
  // the induction slow. The interpolator_reset job proves that two
  // interpolators give the same results when their clocks differ only in
  // reset, they start from the same state and they take the same loads. Its
  // premises are asserted here, its clock premise by clock_latch, and its
  // result is assumed.
  always_comb begin
    interpolator_load : assert (`COPY_KS.slot_valid[3] == `KEYSTONE.slot_valid[3]);
    interpolator_load_in_reset : assert (`TOP.rst_corner_n || !`KEYSTONE.slot_valid[3]);
    interpolator_inputs : assert (!`KEYSTONE.slot_valid[3] ||
                                  (`COPY_KS.slot_fraction[3] == `KEYSTONE.slot_fraction[3] &&
                                   `COPY_KS.tap_re == `KEYSTONE.tap_re &&
                                   `COPY_KS.tap_im == `KEYSTONE.tap_im));

    assume (`TOP.rst_corner_n || !`KEYSTONE.result_valid);
    assume (`COPY_KS.result_valid == `KEYSTONE.result_valid);
    if (`KEYSTONE.result_valid) begin
      assume (`COPY_KS.result_re == `KEYSTONE.result_re);
      assume (`COPY_KS.result_im == `KEYSTONE.result_im);
    end
  end
`endif

  // ----------------------------------------------------------------------------
  // Outputs of the group
  // ----------------------------------------------------------------------------

  always_comb begin
    out_row_done : assert (copy_row_done == `TOP.row_done);
    out_ref_exp : assert (copy_ref_exp == `TOP.ref_exp);
    out_hub_valid : assert (copy_hub_valid == `TOP.hub_valid);
    out_hub_re : assert (copy_hub_re == `TOP.hub_re);
    out_hub_im : assert (copy_hub_im == `TOP.hub_im);
    out_inv_valid : assert (copy_inv_valid == `TOP.inv_valid);
    out_inv_re : assert (copy_inv_re == `TOP.inv_re);
    out_inv_im : assert (copy_inv_im == `TOP.inv_im);
    out_inv_done : assert (copy_inv_done == `TOP.inv_done);
    out_dop_valid : assert (copy_dop_valid == `TOP.dop_valid);
    out_dop_half : assert (copy_dop_half == `TOP.dop_half);
    out_dop_c : assert (copy_dop_c == `TOP.dop_c);
    out_ks_done : assert (copy_ks_done == `TOP.ks_done);
  end

  // Nets between the corner and keystone units
  always_comb begin
    out_ks_rd_en : assert (copy_ks_rd_en == `TOP.ks_rd_en);
    out_ks_rd_addr : assert (copy_ks_rd_addr == `TOP.ks_rd_addr);
    out_ks_wr_en : assert (copy_ks_wr_en == `TOP.ks_wr_en);
    out_ks_wr_row : assert (copy_ks_wr_row == `TOP.ks_wr_row);
    out_ks_wr_k : assert (copy_ks_wr_k == `TOP.ks_wr_k);
    out_ks_wr_re : assert (copy_ks_wr_re == `TOP.ks_wr_re);
    out_ks_wr_im : assert (copy_ks_wr_im == `TOP.ks_wr_im);
  end

endmodule

`undef TOP
`undef CORNER
`undef KEYSTONE
`undef WRITER
`undef COPY
`undef COPY_KS
`undef COPY_WR

bind sorsogon_acq corner_miter u_corner_miter (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .scan_mode (scan_mode)
);
