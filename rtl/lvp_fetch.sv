// ============================================================================
// lvp_fetch.sv : ring read requests, prefetch buffer and merge
// ============================================================================

module lvp_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stop,
  input  logic [15:0] scan_line,
  input  logic [3:0]  scan_slot,
  input  logic [15:0] page_lines,

  input  logic        record_valid,
  input  logic [47:0] record_select,
  input  logic [2:0]  record_low,
  input  logic [2:0]  record_high,
  output logic        record_free,

  output logic        req_valid,
  output logic [2:0]  req_bank,
  output logic [8:0]  req_addr,
  output logic [5:0]  req_tag,
  input  logic        req_grant,

  input  logic        rsp_valid,
  input  logic [31:0] rsp_data,
  input  logic [5:0]  rsp_tag,

  input  logic        fifo_room,
  output logic        fifo_push,
  output logic [31:0] fifo_data
);

  localparam int SLOTS   = 4;
  localparam int SELECTS = 5;

  logic        flush;

  // Scan constants
  logic        generation_q;
  logic [4:0]  line_ok_q;
  logic [8:0]  base_q [SELECTS];
  logic [4:0]  line_ok;
  logic [8:0]  base   [SELECTS];
  logic [4:0]  slot_sum;
  logic [3:0]  slot_ring;

  // Record slots
  logic [2:0]  write_ptr_q;
  logic [2:0]  iter_ptr_q;
  logic [2:0]  read_ptr_q;
  logic [8:0]  word_count_q;
  logic [47:0] select_q [SLOTS];
  logic [8:0]  column_q [SLOTS];
  logic [4:0]  need_q   [SLOTS];
  logic [4:0]  wanted_q   [SLOTS];
  logic [4:0]  have_q   [SLOTS];
  logic [31:0] word_q   [SLOTS][SELECTS];
  logic [4:0]  range_mask;

  // Requests
  logic [1:0]  iter_slot;
  logic        iter_ready;
  logic [4:0]  wanted;
  logic [2:0]  pick;
  logic [4:0]  pick_mask;
  logic        pick_last;
  logic        candidate;
  logic        load;
  logic [8:0]  pick_base;
  logic        req_valid_q;
  logic [2:0]  req_bank_q;
  logic [8:0]  req_addr_q;
  logic [5:0]  req_tag_q;

  // Responses
  logic        rsp_take;
  logic [1:0]  rsp_slot;
  logic [2:0]  rsp_select;

  // Merge
  logic [1:0]  head;
  logic        head_ready;
  logic [2:0]  select;
  logic [31:0] merged;

  assign flush = start || stop;

  // ---------------------------------------------------------------------------
  // Scan constants
  // ---------------------------------------------------------------------------

  // Lines at or past the page end are white and never read.
  always_comb begin
    for (int r = 0; r < SELECTS; r++) begin
      line_ok[r] = ({1'b0, scan_line} + 17'(r)) < {1'b0, page_lines};
      slot_sum   = {1'b0, scan_slot} + 5'(r);
      slot_ring  = (slot_sum >= 5'd12) ? 4'(slot_sum - 5'd12) : slot_sum[3:0];
      base[r]    = {slot_ring, 5'd0} + {2'd0, slot_ring, 3'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generation_q <= 1'b0;
      line_ok_q    <= '0;
      for (int r = 0; r < SELECTS; r++) begin
        base_q[r] <= '0;
      end
    end else if (start) begin
      generation_q <= !generation_q;
      line_ok_q    <= line_ok;
      for (int r = 0; r < SELECTS; r++) begin
        base_q[r] <= base[r];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record slots
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int r = 0; r < SELECTS; r++) begin
      range_mask[r] = (3'(r) >= record_low) && (3'(r) <= record_high);
    end
  end

  assign rsp_take   = rsp_valid && (rsp_tag[5] == generation_q);
  assign rsp_slot   = rsp_tag[4:3];
  assign rsp_select = rsp_tag[2:0];

  // A slot is written only after its old record has merged, so no answer of
  // the current scan can be on its way to it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        column_q[s] <= '0;
        need_q[s]   <= '0;
        wanted_q[s]   <= '0;
        have_q[s]   <= '0;
      end
    end else begin
      if (load && candidate) begin
        wanted_q[iter_slot] <= wanted & ~pick_mask;
      end
      for (int r = 0; r < SELECTS; r++) begin
        if (rsp_take && (rsp_select == 3'(r))) begin
          have_q[rsp_slot][r] <= 1'b1;
        end
      end
      if (record_valid && !flush) begin
        column_q[write_ptr_q[1:0]] <= word_count_q;
        need_q[write_ptr_q[1:0]]   <= range_mask & line_ok_q;
        wanted_q[write_ptr_q[1:0]]   <= range_mask & line_ok_q;
        have_q[write_ptr_q[1:0]]   <= '0;
      end
    end
  end

  // Selects and words are read only once their record is complete, so they
  // need no reset.
  always_ff @(posedge clk) begin
    for (int r = 0; r < SELECTS; r++) begin
      if (rsp_take && (rsp_select == 3'(r))) begin
        word_q[rsp_slot][r] <= rsp_data;
      end
    end
    if (record_valid) begin
      select_q[write_ptr_q[1:0]] <= record_select;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q  <= '0;
      word_count_q <= '0;
    end else if (flush) begin
      write_ptr_q  <= '0;
      word_count_q <= '0;
    end else if (record_valid) begin
      write_ptr_q  <= write_ptr_q + 3'd1;
      word_count_q <= word_count_q + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  // The oldest record still to be read presents its lowest outstanding select.
  // A record with nothing to read is passed over without a request.
  assign iter_slot  = iter_ptr_q[1:0];
  assign iter_ready = (iter_ptr_q != write_ptr_q);
  assign wanted       = wanted_q[iter_slot];

  always_comb begin
    pick = 3'd4;
    for (int r = SELECTS - 1; r >= 0; r--) begin
      if (wanted[r]) begin
        pick = 3'(r);
      end
    end
  end

  always_comb begin
    pick_base = '0;
    for (int r = 0; r < SELECTS; r++) begin
      if (pick == 3'(r)) begin
        pick_base = base_q[r];
      end
    end
  end

  assign pick_mask = 5'd1 << pick;
  assign pick_last = ((wanted & ~pick_mask) == '0);
  assign candidate = iter_ready && (wanted != '0);
  assign load      = !req_valid_q || req_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iter_ptr_q  <= '0;
      req_valid_q <= 1'b0;
      req_bank_q  <= '0;
      req_addr_q  <= '0;
      req_tag_q   <= '0;
    end else if (flush) begin
      iter_ptr_q  <= '0;
      req_valid_q <= 1'b0;
    end else begin
      if (iter_ready && ((wanted == '0) || (load && pick_last))) begin
        iter_ptr_q <= iter_ptr_q + 3'd1;
      end
      if (load) begin
        req_valid_q <= candidate;
        req_bank_q  <= column_q[iter_slot][2:0];
        req_addr_q  <= pick_base + {3'd0, column_q[iter_slot][8:3]};
        req_tag_q   <= {generation_q, iter_slot, pick};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------

  assign head       = read_ptr_q[1:0];
  assign head_ready = (read_ptr_q != write_ptr_q) && ((have_q[head] & need_q[head]) == need_q[head]);
  assign fifo_push  = head_ready && fifo_room && !flush;

  // Each pixel comes from the word of its own select, or is white past the page.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      select          = select_q[head][3*i +: 3];
      merged[2*i +: 2] = 2'd0;
      for (int r = 0; r < SELECTS; r++) begin
        if ((select == 3'(r)) && line_ok_q[r]) begin
          merged[2*i +: 2] = word_q[head][r][2*i +: 2];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr_q <= '0;
    end else if (flush) begin
      read_ptr_q <= '0;
    end else if (fifo_push) begin
      read_ptr_q <= read_ptr_q + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign record_free = fifo_push;
  assign req_valid   = req_valid_q;
  assign req_bank    = req_bank_q;
  assign req_addr    = req_addr_q;
  assign req_tag     = req_tag_q;
  assign fifo_data   = merged;

endmodule
