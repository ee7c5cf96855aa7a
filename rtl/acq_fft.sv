// ==============================================================================
// acq_fft.sv  256-point forward and inverse transform pipeline
// ==============================================================================

module acq_fft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               inverse,
  input  logic [2:0]         src,
  input  logic               smp_valid,
  input  logic [3:0]         smp_i,
  input  logic [3:0]         smp_q,
  input  logic               rep_valid,
  input  logic [1:0]         rep_data,
  input  logic               row_valid,
  input  logic [9:0]         row_re,
  input  logic [9:0]         row_im,
  output logic               out_valid,
  output logic [7:0]         out_index,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam logic [2:0] SOURCE_SAMPLES = 3'd1;
  localparam logic [2:0] SOURCE_REPLICA = 3'd2;
  localparam logic [2:0] SOURCE_ROWS    = 3'd3;
  localparam logic [2:0] SOURCE_FLUSH   = 3'd4;

  // ----------------------------------------------------------------------------
  // Pipeline timing
  // ----------------------------------------------------------------------------

  // A stage of span M delays its stream by 3M/4 advances in its lines and by
  // its registers: two butterfly registers and two multiplier registers. The
  // START values are the stream positions at each stage input after a clear.
  localparam int STAGE_REGISTERS = 4;
  localparam int LAST_REGISTERS  = 2;

  localparam int START_1 = 0;
  localparam int START_2 = START_1 - 192 - STAGE_REGISTERS;
  localparam int START_3 = START_2 - 48 - STAGE_REGISTERS;
  localparam int START_4 = START_3 - 12 - STAGE_REGISTERS;
  localparam int START_5 = START_4 - 3 - LAST_REGISTERS;

  // The advance with this count after a clear loads the first output word.
  localparam int         LATENCY     = -START_5 - 1;
  localparam logic [8:0] FIRST_VALID = 9'(LATENCY);

  // ----------------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------------

  // An input is taken into this register in the cycle it is offered, and the
  // pipeline advances in the next cycle, so every advance enable starts at a
  // register.
  logic              input_strobe;
  logic [9:0]        input_re;
  logic [9:0]        input_im;
  logic              advance;
  logic              word_inverse;
  logic signed [9:0] word_re;
  logic signed [9:0] word_im;

  always_comb begin
    input_strobe = 1'b0;
    input_re     = 10'd0;
    input_im     = 10'd0;
    case (src)
      SOURCE_SAMPLES: begin
        input_strobe = smp_valid;
        input_re     = {{6{smp_i[3]}}, smp_i};
        input_im     = {{6{smp_q[3]}}, smp_q};
      end
      SOURCE_REPLICA: begin
        input_strobe = rep_valid;
        input_re     = {{8{rep_data[1]}}, rep_data};
      end
      SOURCE_ROWS: begin
        input_strobe = row_valid;
        input_re     = row_re;
        input_im     = row_im;
      end
      SOURCE_FLUSH: begin
        input_strobe = 1'b1;
      end
      default: begin
        input_strobe = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= input_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (input_strobe) begin
      word_inverse <= inverse;
      word_re      <= input_re;
      word_im      <= input_im;
    end
  end

  // ----------------------------------------------------------------------------
  // Stages
  // ----------------------------------------------------------------------------

  logic               stage_inverse [3];
  logic signed [15:0] stage_re      [4];
  logic signed [15:0] stage_im      [4];

  acq_fft_stage #(
    .STAGE (1),
    .START (8'(START_1))
  ) u_stage1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .advance     (advance),
    .in_inverse  (word_inverse),
    .in_re       (16'(word_re)),
    .in_im       (16'(word_im)),
    .out_inverse (stage_inverse[0]),
    .out_re      (stage_re[0]),
    .out_im      (stage_im[0])
  );

  acq_fft_stage #(
    .STAGE (2),
    .START (8'(START_2))
  ) u_stage2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .advance     (advance),
    .in_inverse  (stage_inverse[0]),
    .in_re       (stage_re[0]),
    .in_im       (stage_im[0]),
    .out_inverse (stage_inverse[1]),
    .out_re      (stage_re[1]),
    .out_im      (stage_im[1])
  );

  acq_fft_stage #(
    .STAGE (3),
    .START (8'(START_3))
  ) u_stage3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .advance     (advance),
    .in_inverse  (stage_inverse[1]),
    .in_re       (stage_re[1]),
    .in_im       (stage_im[1]),
    .out_inverse (stage_inverse[2]),
    .out_re      (stage_re[2]),
    .out_im      (stage_im[2])
  );

  acq_fft_stage #(
    .STAGE (4),
    .START (8'(START_4))
  ) u_stage4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .advance     (advance),
    .in_inverse  (stage_inverse[2]),
    .in_re       (stage_re[2]),
    .in_im       (stage_im[2]),
    .out_inverse (),
    .out_re      (stage_re[3]),
    .out_im      (stage_im[3])
  );

  assign out_re = stage_re[3];
  assign out_im = stage_im[3];

  // ----------------------------------------------------------------------------
  // Output index and valid
  // ----------------------------------------------------------------------------

  // The words of the first LATENCY advances after a clear are left over from
  // the previous phase and are not marked valid.
  logic [8:0] settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle    <= 9'd0;
      out_valid <= 1'b0;
      out_index <= 8'(START_5);
    end else begin
      out_valid <= advance && !clear && (settle == FIRST_VALID);
      if (clear) begin
        settle    <= 9'd0;
        out_index <= 8'(START_5);
      end else if (advance) begin
        out_index <= out_index + 8'd1;
        if (settle != FIRST_VALID) begin
          settle <= settle + 9'd1;
        end
      end
    end
  end

endmodule
