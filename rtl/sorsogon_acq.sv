// ==============================================================================
// sorsogon_acq.sv  acquisition engine top level
// ==============================================================================

// Lane count of the build, set by its design file
`ifndef ACQ_LANES
`define ACQ_LANES 1
`endif

module sorsogon_acq #(
  parameter int LANES = `ACQ_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        smp_valid,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,
  input  logic        rep_valid,
  input  logic [1:0]  rep_data,

  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        res_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  logic rst_sync_n;
  logic reg_rst_sync_n;

  acq_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_sync_n)
  );

  // Each clock group takes its reset from a synchronizer of its own, fed by
  // the main one, so that every group's reset net stays inside the group
  // and all groups leave reset in the same cycle.
  logic rst_fft_n;
  logic rst_corner_n;

  acq_reset_sync u_rst_fft (
    .clk       (clk),
    .rst_in_n  (rst_sync_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_fft_n)
  );

  acq_reset_sync u_rst_corner (
    .clk       (clk),
    .rst_in_n  (rst_sync_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_corner_n)
  );

  acq_reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  // ----------------------------------------------------------------------------
  // Root clock gates
  // ----------------------------------------------------------------------------

  logic             en_fft;
  logic             en_corner;
  logic [LANES-1:0] en_lane;
  logic             clk_fft;
  logic             clk_corner;

  acq_clock_gate u_gate_fft (
    .clk     (clk),
    .enable  (en_fft),
    .scan_en (scan_en),
    .gclk    (clk_fft)
  );

  acq_clock_gate u_gate_corner (
    .clk     (clk),
    .enable  (en_corner),
    .scan_en (scan_en),
    .gclk    (clk_corner)
  );

  // ----------------------------------------------------------------------------
  // Nets between units
  // ----------------------------------------------------------------------------

  logic               smp_valid_q;
  logic [3:0]         smp_i_q;
  logic [3:0]         smp_q_q;
  logic               rep_valid_q;
  logic [1:0]         rep_data_q;

  logic               fft_clear;
  logic               fft_inverse;
  logic [2:0]         fft_src;
  logic [1:0]         code_mode;
  logic               inverse_rows;
  logic               ks_start;
  logic               inv_start;
  logic               dop_start;
  logic               dop_first;
  logic               dop_last;
  logic               rpt_start;
  logic               dwell_start;
  logic               rpt_latch;

  logic               row_done;
  logic               code_done;
  logic               ks_done;
  logic               inv_done;
  logic [LANES-1:0]   dop_done;
  logic               rpt_busy;
  logic               capped;

  logic               fft_valid;
  logic [7:0]         fft_index;
  logic [15:0]        fft_re;
  logic [15:0]        fft_im;

  logic               wr_valid;
  logic [2:0]         wr_row;
  logic [7:0]         wr_k;
  logic               wr_first;
  logic               wr_last;
  logic [31:0]        wr_re;
  logic [31:0]        wr_im;

  logic [3:0]         ks_rd_en;
  logic [3:0][8:0]    ks_rd_addr;
  logic               ks_wr_en;
  logic [2:0]         ks_wr_row;
  logic [7:0]         ks_wr_k;
  logic [9:0]         ks_wr_re;
  logic [9:0]         ks_wr_im;

  logic [3:0]         hub_valid;
  logic [3:0][9:0]    hub_re;
  logic [3:0][9:0]    hub_im;
  logic [5:0]         ref_exp;

  logic               inv_valid;
  logic [9:0]         inv_re;
  logic [9:0]         inv_im;

  logic               dop_valid;
  logic               dop_half;
  logic [7:0]         dop_c;

  logic [LANES*16-1:0] peak_value;
  logic [LANES*8-1:0]  peak_c;
  logic [LANES*3-1:0]  peak_b;
  logic [LANES-1:0]    rpt_rd_en;
  logic                rpt_rd_sel;
  logic [8:0]          rpt_rd_addr;
  logic [LANES-1:0]    rpt_rd_valid;
  logic [LANES*32-1:0] rpt_rd_data;

  logic               enable;
  logic               replica_cmd;
  logic [3:0]         dwell_len;
  logic [11:0]        slope;
  logic [LANES*6-1:0] rate;
  logic [6:0]         power_shift;
  logic [15:0]        rpt_threshold;
  logic [LANES*8-1:0] rpt_cap;

  logic [3:0]         state;
  logic               code_loaded;
  logic [3:0]         dwell_index;
  logic [2:0]         dwell_number;
  logic               refused;
  logic               lost;
  logic               rep_dropped;
  logic               dwell_done;
  logic [15:0]        search_cycles;
  logic               search_valid;

  logic               req_q;
  logic               we_q;
  logic [7:0]         addr_q;
  logic [31:0]        wdata_q;
  logic               ack_main;
  logic [31:0]        rdata_main;

  // ----------------------------------------------------------------------------
  // Sequencer and registers
  // ----------------------------------------------------------------------------

  acq_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .rep_valid     (rep_valid),
    .rep_data      (rep_data),
    .smp_valid_q   (smp_valid_q),
    .smp_i_q       (smp_i_q),
    .smp_q_q       (smp_q_q),
    .rep_valid_q   (rep_valid_q),
    .rep_data_q    (rep_data_q),
    .enable        (enable),
    .replica_cmd   (replica_cmd),
    .dwell_len     (dwell_len),
    .row_done      (row_done),
    .code_done     (code_done),
    .ks_done       (ks_done),
    .inv_done      (inv_done),
    .dop_done      (dop_done),
    .rpt_busy      (rpt_busy),
    .fft_clear     (fft_clear),
    .fft_inverse   (fft_inverse),
    .fft_src       (fft_src),
    .code_mode     (code_mode),
    .inverse_rows  (inverse_rows),
    .ks_start      (ks_start),
    .inv_start     (inv_start),
    .dop_start     (dop_start),
    .dop_first     (dop_first),
    .dop_last      (dop_last),
    .rpt_start     (rpt_start),
    .dwell_start   (dwell_start),
    .rpt_latch     (rpt_latch),
    .en_fft        (en_fft),
    .en_corner     (en_corner),
    .en_lane       (en_lane),
    .state         (state),
    .code_loaded   (code_loaded),
    .dwell_index   (dwell_index),
    .dwell_number  (dwell_number),
    .refused       (refused),
    .lost          (lost),
    .rep_dropped   (rep_dropped),
    .dwell_done    (dwell_done),
    .search_cycles (search_cycles),
    .search_valid  (search_valid)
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
    .rpt_latch     (rpt_latch),
    .state         (state),
    .report_busy   (rpt_busy),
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

  acq_reg_port u_reg_port (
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

  // ----------------------------------------------------------------------------
  // Transform group
  // ----------------------------------------------------------------------------

  acq_fft u_fft (
    .clk       (clk_fft),
    .rst_n     (rst_fft_n),
    .clear     (fft_clear),
    .inverse   (fft_inverse),
    .src       (fft_src),
    .smp_valid (smp_valid_q),
    .smp_i     (smp_i_q),
    .smp_q     (smp_q_q),
    .rep_valid (rep_valid_q),
    .rep_data  (rep_data_q),
    .row_valid (inv_valid),
    .row_re    (inv_re),
    .row_im    (inv_im),
    .out_valid (fft_valid),
    .out_index (fft_index),
    .out_re    (fft_re),
    .out_im    (fft_im)
  );

  acq_code u_code (
    .clk       (clk_fft),
    .rst_n     (rst_fft_n),
    .clear     (fft_clear),
    .mode      (code_mode),
    .in_valid  (fft_valid),
    .in_index  (fft_index),
    .in_re     (fft_re),
    .in_im     (fft_im),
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
  // Corner group
  // ----------------------------------------------------------------------------

  acq_corner u_corner (
    .clk          (clk_corner),
    .rst_n        (rst_corner_n),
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
    .clk       (clk_corner),
    .rst_n     (rst_corner_n),
    .start     (ks_start),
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
  // Rate lanes
  // ----------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic clk_lane;

    acq_clock_gate u_gate_lane (
      .clk     (clk),
      .enable  (en_lane[l]),
      .scan_en (scan_en),
      .gclk    (clk_lane)
    );

    logic rst_lane_n;

    acq_reset_sync u_rst_lane (
      .clk       (clk),
      .rst_in_n  (rst_sync_n),
      .scan_mode (scan_mode),
      .rst_out_n (rst_lane_n)
    );

    acq_lane u_lane (
      .clk          (clk_lane),
      .rst_n        (rst_lane_n),
      .start        (dop_start),
      .first        (dop_first),
      .last         (dop_last),
      .rate         (rate[l*6 +: 6]),
      .power_shift  (power_shift),
      .ref_exp      (ref_exp),
      .dop_valid    (dop_valid),
      .dop_half     (dop_half),
      .dop_c        (dop_c),
      .hub_re       (hub_re),
      .hub_im       (hub_im),
      .done         (dop_done[l]),
      .peak_value   (peak_value[l*16 +: 16]),
      .peak_c       (peak_c[l*8 +: 8]),
      .peak_b       (peak_b[l*3 +: 3]),
      .rpt_rd_en    (rpt_rd_en[l]),
      .rpt_rd_sel   (rpt_rd_sel),
      .rpt_rd_addr  (rpt_rd_addr),
      .rpt_rd_valid (rpt_rd_valid[l]),
      .rpt_rd_data  (rpt_rd_data[l*32 +: 32])
    );
  end

  // ----------------------------------------------------------------------------
  // Result path
  // ----------------------------------------------------------------------------

  acq_result #(
    .LANES (LANES)
  ) u_result (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .start        (rpt_start),
    .threshold    (rpt_threshold),
    .cap          (rpt_cap),
    .dwell_number (dwell_number),
    .peak_value   (peak_value),
    .peak_c       (peak_c),
    .peak_b       (peak_b),
    .rd_en        (rpt_rd_en),
    .rd_sel       (rpt_rd_sel),
    .rd_addr      (rpt_rd_addr),
    .rd_valid     (rpt_rd_valid),
    .rd_data      (rpt_rd_data),
    .busy         (rpt_busy),
    .capped       (capped),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready)
  );

  // ----------------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------------

  // The chains are stitched after placement, which also drives scan_out.
  assign scan_out = '0;

endmodule
