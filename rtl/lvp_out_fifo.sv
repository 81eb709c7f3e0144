// ============================================================================
// lvp_out_fifo.sv : four-word corrected pixel FIFO
// ============================================================================

module lvp_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic [31:0] head,
  output logic [1:0]  second_pixel,
  output logic        head_valid,
  output logic        second_valid,
  output logic        room
);

  localparam int DEPTH = 4;

  logic [31:0] entry_q [DEPTH];
  logic [1:0]  write_q;
  logic [1:0]  read_q;
  logic [2:0]  count_q;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // Entries are read only while counted, so they need no reset.
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= push_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else if (flush) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 2'd1;
      end
      if (pop) begin
        read_q <= read_q + 2'd1;
      end
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  assign head         = entry_q[read_q];
  assign second_pixel = entry_q[read_q + 2'd1][1:0];
  assign head_valid   = (count_q != 3'd0);
  assign second_valid = (count_q >= 3'd2);
  assign room         = (count_q != 3'd4);

endmodule
