// ==============================================================================
// lane_miter.sv  lane against its merged_c mutant under the premise
// ==============================================================================

module lane_miter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            first,
  input  logic            last,
  input  logic [5:0]      rate,
  input  logic [6:0]      power_shift,
  input  logic [5:0]      ref_exp,
  input  logic            dop_valid,
  input  logic            dop_half,
  input  logic [7:0]      dop_c,
  input  logic [3:0][9:0] hub_re,
  input  logic [3:0][9:0] hub_im,
  input  logic            rpt_rd_en,
  input  logic            rpt_rd_sel,
  input  logic [8:0]      rpt_rd_addr
);

  // ----------------------------------------------------------------------------
  // Reference and mutant
  // ----------------------------------------------------------------------------

  logic        reference_done;
  logic [15:0] reference_peak_value;
  logic [7:0]  reference_peak_c;
  logic [2:0]  reference_peak_b;
  logic        reference_rpt_rd_valid;
  logic [31:0] reference_rpt_rd_data;
  logic        mutant_done;
  logic [15:0] mutant_peak_value;
  logic [7:0]  mutant_peak_c;
  logic [2:0]  mutant_peak_b;
  logic        mutant_rpt_rd_valid;
  logic [31:0] mutant_rpt_rd_data;

  acq_lane u_reference (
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
    .done         (reference_done),
    .peak_value   (reference_peak_value),
    .peak_c       (reference_peak_c),
    .peak_b       (reference_peak_b),
    .rpt_rd_en    (rpt_rd_en),
    .rpt_rd_sel   (rpt_rd_sel),
    .rpt_rd_addr  (rpt_rd_addr),
    .rpt_rd_valid (reference_rpt_rd_valid),
    .rpt_rd_data  (reference_rpt_rd_data)
  );

  acq_lane_mutant u_mutant (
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
    .done         (mutant_done),
    .peak_value   (mutant_peak_value),
    .peak_c       (mutant_peak_c),
    .peak_b       (mutant_peak_b),
    .rpt_rd_en    (rpt_rd_en),
    .rpt_rd_sel   (rpt_rd_sel),
    .rpt_rd_addr  (rpt_rd_addr),
    .rpt_rd_valid (mutant_rpt_rd_valid),
    .rpt_rd_data  (mutant_rpt_rd_data)
  );

  // ----------------------------------------------------------------------------
  // Reset and premise
  // ----------------------------------------------------------------------------

  logic       started = 1'b0;
  logic [8:0] past_addr;

  always_ff @(posedge clk) begin
    started   <= 1'b1;
    past_addr <= u_reference.write_addr;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);

      // Same start for the registers that the merge leaves in two copies
      assume (u_mutant.merged_c == u_reference.merged_c);
      assume (u_mutant.peak_value == u_reference.peak_value);
      assume (u_mutant.peak_c == u_reference.peak_c);
      assume (u_mutant.peak_b == u_reference.peak_b);
      assume (u_mutant.report_pipe == u_reference.report_pipe);
      assume (u_mutant.report_sel == u_reference.report_sel);
    end
    premise : assume (!(u_reference.write_en && u_reference.write_addr[0]) ||
                      u_reference.write_addr[8:1] == past_addr[8:1]);
  end

  // ----------------------------------------------------------------------------
  // Surfaces
  // ----------------------------------------------------------------------------

  // The proof script cuts the surface macros out and gives each mutant surface
  // the read data of its reference surface. That holds while both surfaces
  // take the same accesses from the same contents, as asserted here.
  always_comb begin
    surface_write_en : assert (u_mutant.write_en == u_reference.write_en);
    surface_write_addr : assert (u_mutant.write_addr == u_reference.write_addr);
    surface_write_data_a : assert (u_mutant.write_data_a == u_reference.write_data_a);
    surface_write_data_b : assert (u_mutant.write_data_b == u_reference.write_data_b);
    surface_read_en_a : assert (u_mutant.read_en_a == u_reference.read_en_a);
    surface_read_en_b : assert (u_mutant.read_en_b == u_reference.read_en_b);
    surface_read_addr : assert (u_mutant.read_addr == u_reference.read_addr);
  end

  // ----------------------------------------------------------------------------
  // Held registers
  // ----------------------------------------------------------------------------

  // Registers that can hold a value for more cycles than the induction spans
  always_comb begin
    held_low_re : assert (u_mutant.low_re == u_reference.low_re);
    held_low_im : assert (u_mutant.low_im == u_reference.low_im);
    held_early_a_value : assert (u_mutant.early_a_value == u_reference.early_a_value);
    held_early_a_odd : assert (u_mutant.early_a_odd == u_reference.early_a_odd);
    held_early_b_value : assert (u_mutant.early_b_value == u_reference.early_b_value);
    held_early_b_odd : assert (u_mutant.early_b_odd == u_reference.early_b_odd);

    // The mutant loads merged_c in every cycle but an odd write, so it holds
    // the phase of the word before each odd write.
    mutant_merged_c : assert (!(u_mutant.write_en && u_mutant.write_addr[0]) ||
                              u_mutant.merged_c == u_mutant.write_addr[8:1]);
    merged_c_read : assert (!u_reference.merged_valid || u_mutant.merged_c == u_reference.merged_c);
  end

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------

  always_comb begin
    out_done : assert (mutant_done == reference_done);
    out_peak_value : assert (mutant_peak_value == reference_peak_value);
    out_peak_c : assert (mutant_peak_c == reference_peak_c);
    out_peak_b : assert (mutant_peak_b == reference_peak_b);
    out_rpt_rd_valid : assert (mutant_rpt_rd_valid == reference_rpt_rd_valid);
    out_rpt_rd_data : assert (mutant_rpt_rd_data == reference_rpt_rd_data);
  end

endmodule
