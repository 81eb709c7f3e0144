// ============================================================================
// lvp_pulse_pipe.sv : pixel window, pulse-code lookup and pin registers
// ============================================================================

module lvp_pulse_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  input  logic        strobe,
  input  logic [4:0]  phase,
  input  logic        strobe_last,

  input  logic [31:0] head,
  input  logic [1:0]  second_pixel,
  input  logic        head_valid,
  input  logic        second_valid,
  output logic        pop,

  output logic [15:0] code_select,
  input  logic [7:0]  code,

  output logic        ev_underrun,
  output logic        ldi_strobe,
  output logic [4:0]  ldi_phase,
  output logic [7:0]  ldi_code
);

  // Pixel position
  logic [3:0]  position_q;
  logic [3:0]  position_left;
  logic [3:0]  position_right;
  logic [8:0]  stale_q;
  logic [1:0]  left_q;
  logic        current;
  logic        right_here;
  logic        found;
  logic        word_done;
  logic        pop_used;
  logic        pop_stale;
  logic [1:0]  pixel;
  logic [1:0]  left;
  logic [1:0]  right;

  // Stages after the NCO register
  logic        strobe_1_q;
  logic [4:0]  phase_1_q;
  logic [5:0]  index_1_q;
  logic        lost_1_q;
  logic        strobe_2_q;
  logic [4:0]  phase_2_q;
  logic [5:0]  index_2_q;
  logic        lost_2_q;
  logic        strobe_3_q;
  logic [4:0]  phase_3_q;
  logic [7:0]  high_3_q;
  logic [7:0]  low_3_q;
  logic        lost_3_q;
  logic        strobe_4_q;
  logic [4:0]  phase_4_q;
  logic [7:0]  code_4_q;

  // ---------------------------------------------------------------------------
  // Pixel window
  // ---------------------------------------------------------------------------

  // A word that arrives after its pixels were strobed is stale. It is counted
  // when the strobes pass it and dropped from the head when it arrives, and its
  // last pixel still serves as the next word's left neighbour.
  assign position_left  = position_q - 4'd1;
  assign position_right = position_q + 4'd1;

  assign current    = head_valid && (stale_q == '0);
  assign right_here = strobe_last || (position_q != 4'd15) || second_valid;
  assign found      = current && right_here;

  assign pixel = head[2*position_q +: 2];
  assign left  = (position_q == 4'd0) ? left_q : head[2*position_left +: 2];

  always_comb begin
    if (strobe_last) begin
      right = 2'd0;
    end else if (position_q == 4'd15) begin
      right = second_pixel;
    end else begin
      right = head[2*position_right +: 2];
    end
  end

  assign word_done = strobe && (position_q == 4'd15);
  assign pop_used  = word_done && current;
  assign pop_stale = (stale_q != '0) && head_valid;
  assign pop       = pop_used || pop_stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
      stale_q    <= '0;
      left_q     <= '0;
    end else if (start) begin
      position_q <= '0;
      stale_q    <= '0;
      left_q     <= '0;
    end else begin
      if (strobe) begin
        position_q <= position_q + 4'd1;
      end
      stale_q <= stale_q + {8'd0, word_done && !current} - {8'd0, pop_stale};
      if (pop) begin
        left_q <= head[31:30];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline to the pins
  // ---------------------------------------------------------------------------

  // The pixel window stands beside the beam's output FIFO, and the pins and
  // the pulse-code table on the east edge. The index crosses the die in the
  // first three stages, and the code is looked up in the last one, beside
  // the table and the pin registers. Looked up in the second stage, the code
  // crossed the die through the table's multiplexer in one cycle, 11.1 ns of
  // data path in the strip (run 100). The third stage holds the index as two
  // one-hot halves, so that no select bit fans out over the whole table.
  // Every stage keeps its own copy of the strobe to bound its fanout.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_1_q <= 1'b0;
      phase_1_q  <= '0;
      index_1_q  <= '0;
      lost_1_q   <= 1'b0;
      strobe_2_q <= 1'b0;
      phase_2_q  <= '0;
      index_2_q  <= '0;
      lost_2_q   <= 1'b0;
      strobe_3_q <= 1'b0;
      phase_3_q  <= '0;
      high_3_q   <= '0;
      low_3_q    <= '0;
      lost_3_q   <= 1'b0;
      strobe_4_q <= 1'b0;
      phase_4_q  <= '0;
      code_4_q   <= '0;
    end else begin
      strobe_1_q <= strobe;
      phase_1_q  <= phase;
      lost_1_q   <= strobe && !found;
      if (strobe) begin
        index_1_q <= {left, pixel, right};
      end

      strobe_2_q <= strobe_1_q;
      phase_2_q  <= phase_1_q;
      index_2_q  <= index_1_q;
      lost_2_q   <= lost_1_q;

      strobe_3_q <= strobe_2_q;
      phase_3_q  <= phase_2_q;
      high_3_q   <= 8'd1 << index_2_q[5:3];
      low_3_q    <= 8'd1 << index_2_q[2:0];
      lost_3_q   <= lost_2_q;

      strobe_4_q <= strobe_3_q;
      phase_4_q  <= phase_3_q;
      code_4_q   <= (strobe_3_q && !lost_3_q) ? code : 8'd0;
    end
  end

  assign code_select = {high_3_q, low_3_q};
  assign ev_underrun = lost_1_q;
  assign ldi_strobe  = strobe_4_q;
  assign ldi_phase   = phase_4_q;
  assign ldi_code    = code_4_q;

endmodule
