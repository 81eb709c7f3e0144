// ============================================================================
// lvp_walker.sv : profile walker producing line-select records
// ============================================================================

module lvp_walker #(
  parameter int SEGMENTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         stop,
  input  logic [3:0]   row,
  input  logic [8:0]   line_words,
  input  logic [21:0]  beam_constant,

  output logic         thr_req,
  output logic [3:0]   thr_row,
  input  logic         thr_valid,
  input  logic [127:0] thr_data,

  output logic         prof_req,
  output logic [5:0]   prof_index,
  input  logic         prof_valid,
  input  logic [50:0]  prof_data,

  input  logic         record_free,
  output logic         record_valid,
  output logic [47:0]  record_select,
  output logic [2:0]   record_low,
  output logic [2:0]   record_high,
  output logic         ev_clip
);

  localparam logic [5:0]  LAST_ENTRY = 6'(SEGMENTS);
  localparam logic [22:0] OFFSET_MAX = 23'h03_FFFF;

  logic         flush;

  // Threshold row
  logic         thr_req_q;
  logic [3:0]   thr_row_q;
  logic [3:0]   row_want_q;
  logic         row_ok_q;
  logic [127:0] threshold_q;

  // Profile entry read ahead
  logic         prof_req_q;
  logic [5:0]   prof_index_q;
  logic         entry_valid_q;
  logic [5:0]   entry_index_q;
  logic [12:0]  entry_column_q;
  logic [21:0]  entry_offset_q;
  logic [15:0]  entry_slope_q;
  logic         entry_need;

  // Column step
  logic         walking_q;
  logic [12:0]  column_q;
  logic [21:0]  offset_q;
  logic [15:0]  slope_q;
  logic [2:0]   credits_q;
  logic [12:0]  pixels;
  logic         first;
  logic         known;
  logic         segment;
  logic         second_start;
  logic         word_start;
  logic         room;
  logic         step;
  logic         pair;
  logic [22:0]  slope_wide;
  logic [21:0]  value_one;
  logic [21:0]  value_two;
  logic [21:0]  value_first;
  logic [12:0]  column_next;

  // Beam offset stage
  logic         sum_valid_q;
  logic         sum_pair_q;
  logic [3:0]   sum_pos_q;
  logic [21:0]  sum_first_q;
  logic [21:0]  sum_second_q;
  logic [9:0]   total_first;
  logic [9:0]   total_second;
  logic         clip_first;
  logic         clip_second;

  // Select stage
  logic         sel_valid_q;
  logic         sel_pair_q;
  logic [3:0]   sel_pos_q;
  logic [9:0]   sel_first_q;
  logic [9:0]   sel_second_q;
  logic [3:0]   sel_pos_second;
  logic [7:0]   thr_first;
  logic [7:0]   thr_second;
  logic [2:0]   select_first;
  logic [2:0]   select_second;
  logic [2:0]   low_base;
  logic [2:0]   high_base;
  logic [2:0]   low_new;
  logic [2:0]   high_new;

  // Record builder
  logic         record_valid_q;
  logic [47:0]  select_q;
  logic [2:0]   low_q;
  logic [2:0]   high_q;

  function automatic logic [21:0] saturate22(input logic [22:0] value);
    if (value[22] && !value[21]) begin
      return 22'h20_0000;
    end
    if (!value[22] && value[21]) begin
      return 22'h1F_FFFF;
    end
    return value[21:0];
  endfunction

  // Line and fraction of a column in the 0 to 4 line window, with a clip flag
  function automatic logic [10:0] beam_offset(input logic [21:0] profile, input logic [21:0] constant);
    logic [22:0] total;
    total = {profile[21], profile} + {constant[21], constant};
    if (total[22]) begin
      return {1'b1, 10'd0};
    end
    if (total > OFFSET_MAX) begin
      return {1'b1, OFFSET_MAX[17:8]};
    end
    return {1'b0, total[17:8]};
  endfunction

  assign flush = start || stop;

  // ---------------------------------------------------------------------------
  // Threshold row
  // ---------------------------------------------------------------------------

  // A request is held until its answer, so a row asked for by a scan that was
  // cut is taken only if it is the row now wanted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_req_q <= 1'b0;
      thr_row_q <= '0;
    end else if (thr_req_q) begin
      if (thr_valid) begin
        thr_req_q <= 1'b0;
      end
    end else if (start) begin
      thr_req_q <= 1'b1;
      thr_row_q <= row;
    end else if (walking_q && !row_ok_q && !stop) begin
      thr_req_q <= 1'b1;
      thr_row_q <= row_want_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_want_q <= '0;
      row_ok_q   <= 1'b0;
    end else if (start) begin
      row_want_q <= row;
      row_ok_q   <= 1'b0;
    end else if (thr_valid && (thr_row_q == row_want_q)) begin
      row_ok_q <= 1'b1;
    end
  end

  // The row is used only once row_ok_q is set, so it needs no reset.
  always_ff @(posedge clk) begin
    if (thr_valid && (thr_row_q == row_want_q) && !start) begin
      threshold_q <= thr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Profile entry read ahead
  // ---------------------------------------------------------------------------

  assign entry_need = walking_q && !stop && !entry_valid_q && (entry_index_q != LAST_ENTRY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_req_q   <= 1'b0;
      prof_index_q <= '0;
    end else if (prof_req_q) begin
      if (prof_valid) begin
        prof_req_q <= 1'b0;
      end
    end else if (start) begin
      prof_req_q   <= 1'b1;
      prof_index_q <= '0;
    end else if (entry_need) begin
      prof_req_q   <= 1'b1;
      prof_index_q <= entry_index_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q  <= 1'b0;
      entry_index_q  <= '0;
      entry_column_q <= '0;
      entry_offset_q <= '0;
      entry_slope_q  <= '0;
    end else if (flush) begin
      entry_valid_q <= 1'b0;
      entry_index_q <= '0;
    end else if (step && segment) begin
      entry_valid_q <= 1'b0;
      entry_index_q <= entry_index_q + 6'd1;
    end else if (prof_valid && !entry_valid_q && (prof_index_q == entry_index_q)) begin
      entry_valid_q  <= 1'b1;
      entry_offset_q <= prof_data[21:0];
      entry_slope_q  <= prof_data[37:22];
      entry_column_q <= prof_data[50:38];
    end
  end

  // ---------------------------------------------------------------------------
  // Column step
  // ---------------------------------------------------------------------------

  // Two columns a cycle from an even column, one where a segment starts at
  // either column. Entry 0 always starts column 0 whatever its start column.
  assign pixels       = {line_words, 4'd0};
  assign first        = (column_q == '0);
  assign known        = entry_valid_q || (!first && (entry_index_q == LAST_ENTRY));
  assign segment      = entry_valid_q && (first || (entry_column_q == column_q));
  assign second_start = entry_valid_q && (entry_column_q == column_q + 13'd1);
  assign word_start   = (column_q[3:0] == 4'd0);
  assign room         = !word_start || (credits_q != 3'd0);
  assign step         = walking_q && row_ok_q && known && room;
  assign pair         = !segment && !column_q[0] && !second_start;
  assign column_next  = column_q + (pair ? 13'd2 : 13'd1);

  assign slope_wide  = {{7{slope_q[15]}}, slope_q};
  assign value_one   = saturate22({offset_q[21], offset_q} + slope_wide);
  assign value_two   = saturate22({offset_q[21], offset_q} + {slope_wide[21:0], 1'b0});
  assign value_first = segment ? entry_offset_q : value_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking_q <= 1'b0;
      column_q  <= '0;
      offset_q  <= '0;
      slope_q   <= '0;
    end else if (flush) begin
      walking_q <= start;
      column_q  <= '0;
    end else if (step) begin
      column_q <= column_next;
      offset_q <= pair ? value_two : value_first;
      if (segment) begin
        slope_q <= entry_slope_q;
      end
      if (column_next == pixels) begin
        walking_q <= 1'b0;
      end
    end
  end

  // One credit per record slot, taken at the first column of a word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_q <= 3'd4;
    end else if (flush) begin
      credits_q <= 3'd4;
    end else begin
      credits_q <= credits_q - {2'd0, step && word_start} + {2'd0, record_free};
    end
  end

  // ---------------------------------------------------------------------------
  // Beam offset stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q  <= 1'b0;
      sum_pair_q   <= 1'b0;
      sum_pos_q    <= '0;
      sum_first_q  <= '0;
      sum_second_q <= '0;
    end else begin
      sum_valid_q  <= step && !flush;
      sum_pair_q   <= step && pair && !flush;
      sum_pos_q    <= column_q[3:0];
      sum_first_q  <= value_first;
      sum_second_q <= value_two;
    end
  end

  assign {clip_first, total_first}   = beam_offset(sum_first_q, beam_constant);
  assign {clip_second, total_second} = beam_offset(sum_second_q, beam_constant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid_q  <= 1'b0;
      sel_pair_q   <= 1'b0;
      sel_pos_q    <= '0;
      sel_first_q  <= '0;
      sel_second_q <= '0;
      ev_clip      <= 1'b0;
    end else begin
      sel_valid_q  <= sum_valid_q && !flush;
      sel_pair_q   <= sum_pair_q && !flush;
      sel_pos_q    <= sum_pos_q;
      sel_first_q  <= total_first;
      sel_second_q <= total_second;
      ev_clip      <= sum_valid_q && (clip_first || (sum_pair_q && clip_second));
    end
  end

  // ---------------------------------------------------------------------------
  // Select stage and record builder
  // ---------------------------------------------------------------------------

  assign sel_pos_second = sel_pos_q | 4'd1;
  assign thr_first      = threshold_q[8*sel_pos_q +: 8];
  assign thr_second     = threshold_q[8*sel_pos_second +: 8];
  assign select_first   = {1'b0, sel_first_q[9:8]} + {2'd0, sel_first_q[7:0] > thr_first};
  assign select_second  = {1'b0, sel_second_q[9:8]} + {2'd0, sel_second_q[7:0] > thr_second};

  assign low_base  = (sel_pos_q == 4'd0) ? 3'd7 : low_q;
  assign high_base = (sel_pos_q == 4'd0) ? 3'd0 : high_q;

  always_comb begin
    low_new  = (select_first < low_base) ? select_first : low_base;
    high_new = (select_first > high_base) ? select_first : high_base;
    if (sel_pair_q && (select_second < low_new)) begin
      low_new = select_second;
    end
    if (sel_pair_q && (select_second > high_new)) begin
      high_new = select_second;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
      low_q          <= '0;
      high_q         <= '0;
    end else begin
      record_valid_q <= sel_valid_q && !flush && (sel_pair_q ? (sel_pos_second == 4'd15) : (sel_pos_q == 4'd15));
      if (sel_valid_q) begin
        low_q  <= low_new;
        high_q <= high_new;
      end
    end
  end

  // Every select of a record is written before the record is passed on.
  // Each position has its own constant part-select, since some readers take
  // a variable part-select write above bit 32 wrongly.
  always_ff @(posedge clk) begin
    for (int position = 0; position < 16; position++) begin
      if (sel_valid_q && (sel_pos_q == position)) begin
        select_q[3*position +: 3] <= select_first;
      end
      if (sel_valid_q && sel_pair_q && (sel_pos_second == position)) begin
        select_q[3*position +: 3] <= select_second;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign thr_req       = thr_req_q;
  assign thr_row       = thr_row_q;
  assign prof_req      = prof_req_q;
  assign prof_index    = prof_index_q;
  assign record_valid  = record_valid_q;
  assign record_select = select_q;
  assign record_low    = low_q;
  assign record_high   = high_q;

endmodule
