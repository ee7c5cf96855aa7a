// ==============================================================================
// acq_record_queue.sv  four-entry report record FIFO
// ==============================================================================

module acq_record_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_first,
  input  logic        push_second,
  input  logic [28:0] first_data,
  input  logic [28:0] second_data,
  input  logic        pop,
  output logic [28:0] head,
  output logic [2:0]  count
);

  // The writer pushes second_data only together with first_data, and never
  // more than the free entries.
  logic [28:0] entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  pushes;
  logic [2:0]  filled;

  assign pushes = {1'b0, push_first} + {1'b0, push_second};
  assign filled = count + {1'b0, pushes};
  assign head   = entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + pushes;
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
        count        <= filled - 3'd1;
      end else begin
        count        <= filled;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push_first && write_pointer == 2'(i)) begin
        entry[i] <= first_data;
      end else if (push_second && write_pointer + 2'd1 == 2'(i)) begin
        entry[i] <= second_data;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      no_overflow  : assert (filled - 3'(pop) <= 3'd4) else $error("%m: record queue overflow");
      no_underflow : assert (!pop || count != 3'd0) else $error("%m: pop of an empty record queue");
      push_order   : assert (!push_second || push_first) else $error("%m: second push without a first");
    end
  end

endmodule
