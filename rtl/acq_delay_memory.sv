// ==============================================================================
// acq_delay_memory.sv  128-word delay line in the 256x32 SRAM
// ==============================================================================

module acq_delay_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // A read leaves the macro three cycles after its advance, but advances may
  // come on consecutive cycles. Each advance therefore reads the word needed
  // AHEAD advances later, and a queue of AHEAD words holds the reads until
  // they are used. The queue starts full, and every advance takes one word
  // and issues one read, so it never runs dry or over.
  localparam int         AHEAD = 4;
  localparam logic [6:0] START = 7'(AHEAD);

  // ----------------------------------------------------------------------------
  // Macro pin registers
  // ----------------------------------------------------------------------------

  logic        strobe;
  logic [6:0]  write_address;
  logic [6:0]  read_address;
  logic [31:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe        <= 1'b0;
      write_address <= 7'd0;
      read_address  <= START;
    end else begin
      strobe <= advance;
      if (advance) begin
        write_address <= write_address + 7'd1;
        read_address  <= read_address + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      write_word <= write_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Memory
  // ----------------------------------------------------------------------------

  // Port 0 only writes and port 1 only reads. The read address runs AHEAD
  // words in front of the write address, so the two never meet.
  logic [31:0] memory_data;
  logic [31:0] unused_data;

  acq_sram_256x32 u_delay (
    .clk      (clk),
    .p0_en    (strobe),
    .p0_we    (1'b1),
    .p0_addr  ({1'b0, write_address}),
    .p0_wdata (write_word),
    .p0_rdata (unused_data),
    .p1_en    (strobe),
    .p1_addr  ({1'b0, read_address}),
    .p1_rdata (memory_data)
  );

  // ----------------------------------------------------------------------------
  // Read capture and queue
  // ----------------------------------------------------------------------------

  logic        read_sampled;
  logic        captured_valid;
  logic [31:0] captured;
  logic [31:0] queue [AHEAD];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled   <= 1'b0;
      captured_valid <= 1'b0;
      queue_head     <= 2'd0;
      queue_tail     <= 2'd0;
    end else begin
      read_sampled   <= strobe;
      captured_valid <= read_sampled;
      if (advance) begin
        queue_head <= queue_head + 2'd1;
      end
      if (captured_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
    end
  end

  // Read data is captured every cycle, with no logic before the register.
  always_ff @(posedge clk) begin
    captured <= memory_data;
    if (captured_valid) begin
      queue[queue_tail] <= captured;
    end
  end

  assign read_data = queue[queue_head];

endmodule
