// ==============================================================================
// acq_keystone.sv  keystone resampler of the corner-turn rows
// ==============================================================================

module acq_keystone (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [11:0]     slope,
  output logic [3:0]      rd_en,
  output logic [3:0][8:0] rd_addr,
  input  logic [3:0]      hub_valid,
  input  logic [3:0][9:0] hub_re,
  input  logic [3:0][9:0] hub_im,
  output logic            wr_en,
  output logic [2:0]      wr_row,
  output logic [7:0]      wr_k,
  output logic [9:0]      wr_re,
  output logic [9:0]      wr_im,
  output logic            done
);

  // ----------------------------------------------------------------------------
  // Bin and output sequence
  // ----------------------------------------------------------------------------

  // Bin 256 is a drain bin with no reads. Its eight slots carry the last bin's
  // outputs out of the write-back buffer.
  logic        running;
  logic [8:0]  bin;
  logic [2:0]  step;
  logic        bin_last;
  logic        reading;

  assign bin_last = step == 3'd7;
  assign reading  = running && !bin[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      bin     <= '0;
      step    <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
        bin     <= '0;
        step    <= '0;
      end else if (running) begin
        step <= step + 3'd1;
        if (bin_last) begin
          bin <= bin + 9'd1;
          if (bin[8]) begin
            running <= 1'b0;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Scale of each bin
  // ----------------------------------------------------------------------------

  // slope_product holds a * k' of the next bin, where k' = k - 256 from
  // k = 128 on. It steps by a once a bin and jumps to -128 a ahead of bin 128.
  logic signed [11:0] slope_value;
  logic signed [19:0] slope_product;
  logic signed [11:0] scale_offset;
  logic [12:0]        scale;

  assign slope_value  = slope;
  assign scale_offset = slope_product[19:8];

  always_ff @(posedge clk) begin
    if (start) begin
      slope_product <= 20'(slope_value);
      scale         <= 13'd4096;
    end else if (running && bin_last) begin
      scale <= 13'd4096 + 13'(scale_offset);
      if (bin[7:0] == 8'd126) begin
        slope_product <= -(20'(slope_value) <<< 7);
      end else begin
        slope_product <= slope_product + 20'(slope_value);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Position accumulators
  // ----------------------------------------------------------------------------

  // Each copy sits beside its own bank's address pins and drives only that
  // bank, so the accumulator loop never crosses the macro field. The copies
  // are equal registers by design and must not be merged.
  acq_position #(.BANK(2'd0)) u_position0 (
    .clk      (clk),
    .start    (start),
    .running  (running),
    .reading  (reading),
    .bin_last (bin_last),
    .scale    (scale),
    .bin      (bin[7:0]),
    .rd_en    (rd_en[0]),
    .rd_addr  (rd_addr[0])
  );

  acq_position #(.BANK(2'd1)) u_position1 (
    .clk      (clk),
    .start    (start),
    .running  (running),
    .reading  (reading),
    .bin_last (bin_last),
    .scale    (scale),
    .bin      (bin[7:0]),
    .rd_en    (rd_en[1]),
    .rd_addr  (rd_addr[1])
  );

  acq_position #(.BANK(2'd2)) u_position2 (
    .clk      (clk),
    .start    (start),
    .running  (running),
    .reading  (reading),
    .bin_last (bin_last),
    .scale    (scale),
    .bin      (bin[7:0]),
    .rd_en    (rd_en[2]),
    .rd_addr  (rd_addr[2])
  );

  acq_position #(.BANK(2'd3)) u_position3 (
    .clk      (clk),
    .start    (start),
    .running  (running),
    .reading  (reading),
    .bin_last (bin_last),
    .scale    (scale),
    .bin      (bin[7:0]),
    .rd_en    (rd_en[3]),
    .rd_addr  (rd_addr[3])
  );

  // Datapath copy, placed with the interpolator
  logic [15:0] position;

  always_ff @(posedge clk) begin
    if (start || (running && bin_last)) begin
      position <= '0;
    end else if (running) begin
      position <= position + 16'(scale);
    end
  end

  // ----------------------------------------------------------------------------
  // Slot pipeline
  // ----------------------------------------------------------------------------

  // Stage 3 lines up with the hub outputs, four cycles after the request
  logic [3:0]      slot_valid;
  logic [3:0][1:0] slot_base;
  logic [3:0][5:0] slot_fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[2:0], running};
    end
  end

  always_ff @(posedge clk) begin
    slot_base     <= {slot_base[2:0], position[13:12] - 2'd1};
    slot_fraction <= {slot_fraction[2:0], position[11:6]};
  end

  // ----------------------------------------------------------------------------
  // Crossbar
  // ----------------------------------------------------------------------------

  // Tap t is row n0 - 1 + t, held in bank (n0 - 1 + t) mod 4. A bank that was
  // not read gives a zero tap.
  logic [3:0][9:0] tap_re;
  logic [3:0][9:0] tap_im;
  logic [1:0]      source;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      source    = slot_base[3] + 2'(t);
      tap_re[t] = hub_valid[source] ? hub_re[source] : 10'd0;
      tap_im[t] = hub_valid[source] ? hub_im[source] : 10'd0;
    end
  end

  // ----------------------------------------------------------------------------
  // Interpolator
  // ----------------------------------------------------------------------------

  logic       result_valid;
  logic [9:0] result_re;
  logic [9:0] result_im;

  acq_interpolator u_interpolator (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (slot_valid[3]),
    .fraction     (slot_fraction[3]),
    .tap_re       (tap_re),
    .tap_im       (tap_im),
    .result_valid (result_valid),
    .result_re    (result_re),
    .result_im    (result_im)
  );

  // ----------------------------------------------------------------------------
  // Write-back buffer
  // ----------------------------------------------------------------------------

  // Output m of bin k replaces entry m, whose old value, output m of bin k - 1,
  // is written back in the same cycle. All taps of bin k - 1 were read before
  // its first output came out, so no tap is overwritten before it is read.
  logic [8:0] out_bin;
  logic [2:0] out_step;
  logic [9:0] buffer_re [8];
  logic [9:0] buffer_im [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_bin  <= '0;
      out_step <= '0;
      wr_en    <= 1'b0;
      done     <= 1'b0;
    end else begin
      if (start) begin
        out_bin  <= '0;
        out_step <= '0;
      end else if (result_valid) begin
        out_step <= out_step + 3'd1;
        if (out_step == 3'd7) begin
          out_bin <= out_bin + 9'd1;
        end
      end
      wr_en <= result_valid && out_bin != 9'd0;
      done  <= wr_en && wr_row == 3'd7 && wr_k == 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      buffer_re[out_step] <= result_re;
      buffer_im[out_step] <= result_im;
      wr_row              <= out_step;
      wr_k                <= out_bin[7:0] - 8'd1;
      wr_re               <= buffer_re[out_step];
      wr_im               <= buffer_im[out_step];
    end
  end

endmodule
