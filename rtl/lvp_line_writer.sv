// ============================================================================
// lvp_line_writer.sv : stream to line ring, pages and scans
// ============================================================================

module lvp_line_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [15:0] page_lines,
  input  logic [12:0] line_pixels,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  output logic        wr_valid,
  output logic [2:0]  wr_bank,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,

  output logic        page_open,
  output logic        printing,
  output logic [15:0] lines_written,
  output logic [15:0] page_lines_q,
  output logic [8:0]  line_words_q,
  input  logic        beam0_edge,
  output logic [3:0]  scan_avail,
  output logic [3:0]  scan_ready,
  output logic [63:0] scan_line,
  output logic [15:0] scan_slot,
  input  logic [3:0]  scan_take,
  input  logic [3:0]  scan_end,

  output logic        ev_stream_long,
  output logic        ev_stream_short,
  output logic        ev_stream_tuser,
  output logic        ev_stream_nopage
);

  localparam int BEAMS  = 4;
  localparam int STAGES = 3;

  typedef enum logic [1:0] {
    MODE_LINE,
    MODE_DROP,
    MODE_FILL
  } mode_t;

  typedef struct packed {
    logic  held;
    mode_t mode;
    logic  opening;
    logic  advance;
    logic  line_end;
    logic  last_line_end;
    logic  ready;
    logic  last_word_next;
    logic  long_beat;
    logic  short_line;
    logic  short_page;
    logic  no_page;
  } step_t;

  typedef struct packed {
    logic  run;
    logic  held;
    logic  held_last;
    logic  release_held;
    mode_t mode;
    logic  page_open;
    logic  page_end;
    logic  lines_done;
    logic  fill;
    logic  word_zero;
    logic  last_word_open;
    logic  last_word;
    logic  last_word_opened;
    logic  last_word_restart;
    logic  last_word_advance;
    logic  last_line_open;
    logic  last_line;
    logic  free_current;
    logic  free_following;
  } view_t;

  // Stream side
  logic        tready_q;
  logic        held_q;
  logic [31:0] held_data_q;
  logic        held_last_q;
  mode_t       mode_q;

  // Page and line position
  logic        page_open_q;
  logic        printing_q;
  logic [13:0] last_scan_q;
  logic [15:0] line_q;
  logic [3:0]  slot_q;
  logic [8:0]  base_q;
  logic [8:0]  word_q;
  logic        last_word_q;
  logic        lines_done_q;
  logic [15:0] lines_written_q;

  // Scans of each beam
  logic [13:0] scans_q [BEAMS];
  logic [1:0]  phase_q [BEAMS];
  logic [3:0]  done_q;
  logic [3:0]  done;
  logic [14:0] reach   [BEAMS];

  // Print decisions
  logic [14:0] started_q;
  logic [14:0] print_from_q;
  logic [13:0] oldest_q;
  logic [1:0]  decision_q;
  logic [3:0]  complete;
  logic [3:0]  first;
  logic        first_take;
  logic        first_print;
  logic        advance_oldest;
  logic [1:0]  decision;

  // Step decode
  logic        accept;
  logic        release_held;
  logic        fill;
  logic        page_end;
  logic [8:0]  word_next;
  logic [15:0] line_next;
  logic        free_current;
  logic        free_following;
  logic        all_written;
  logic        page_ready;
  logic        page_start;
  logic [15:0] lines_started;
  view_t       view;
  step_t       step_idle;
  step_t       step_user;
  step_t       step_user_last;
  step_t       step_beat;
  step_t       step_beat_last;
  step_t       now;
  logic [31:0] write_data;

  // Write bus and completion
  logic        bus_valid_q [STAGES];
  logic [2:0]  bus_bank_q  [STAGES];
  logic [8:0]  bus_addr_q  [STAGES];
  logic [31:0] bus_data_q  [STAGES];
  logic        complete_q  [STAGES+1];

  // ---------------------------------------------------------------------------
  // Ring position and slot release
  // ---------------------------------------------------------------------------

  assign page_end     = page_open_q && (&done);
  assign release_held = held_q && !page_open_q;
  assign word_next    = word_q + 9'd1;
  assign line_next    = line_q + 16'd1;

  // A page-opening beat ends the open page's stream at the lines started.
  assign lines_started = (word_q == 9'd0) ? line_q : line_next;

  // Line i may start once every beam has ended scan i/4 - 3, that is once
  // i/4 is at most the beam's ended scans plus two.
  always_comb begin
    free_current   = 1'b1;
    free_following = 1'b1;
    for (int b = 0; b < BEAMS; b++) begin
      reach[b] = {1'b0, scans_q[b]} + 15'd2;
      if (!done[b] && ({1'b0, line_q[15:2]} > reach[b])) begin
        free_current = 1'b0;
      end
      if (!done[b] && ({1'b0, line_q[15:2]} >= reach[b])) begin
        free_following = 1'b0;
      end
    end
    if (line_q[1:0] != 2'd3) begin
      free_following = free_current;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream steps
  // ---------------------------------------------------------------------------

  // One step of the writer for a given beat, from the registers alone. The
  // position is at word 0 of line 0 whenever no page is open. A fill and a
  // held beat never meet a beat, since tready is low for both.
  function automatic step_t step(input view_t v, input logic beat, input logic user, input logic last);
    step_t s;
    logic  store;
    logic  beat_last;
    logic  last_word;
    logic  last_line;
    logic  at_start;
    logic  open_next;
    logic  done_next;
    logic  free_next;

    s         = '0;
    s.held    = v.held;
    s.mode    = v.mode;
    store     = 1'b0;
    beat_last = v.release_held ? v.held_last : last;
    s.opening = v.release_held || (beat && user && !v.page_open);
    last_word = s.opening ? v.last_word_open : v.last_word;
    last_line = s.opening ? v.last_line_open : v.last_line;

    if (s.opening) begin
      s.held = 1'b0;
      store  = 1'b1;
    end else if (beat && v.page_open && user) begin
      s.held       = 1'b1;
      s.mode       = MODE_LINE;
      s.short_page = !v.lines_done;
      if (v.mode == MODE_LINE && !v.word_zero) begin
        s.mode = MODE_FILL;
      end
    end else if (beat && v.page_open && v.mode == MODE_DROP) begin
      s.long_beat = 1'b1;
      if (last) begin
        s.mode = MODE_LINE;
      end
    end else if (beat && v.page_open && !v.lines_done) begin
      store = 1'b1;
    end else if (beat) begin
      s.no_page = 1'b1;
    end

    // A full line without tlast drops what follows up to its tlast.
    if (store && last_word && !beat_last) begin
      s.mode = MODE_DROP;
    end
    if (store && !last_word && beat_last) begin
      s.mode       = MODE_FILL;
      s.short_line = 1'b1;
    end
    if (v.fill && last_word) begin
      s.mode = MODE_LINE;
    end

    s.advance       = store || v.fill;
    s.line_end      = s.advance && last_word;
    s.last_line_end = s.line_end && last_line;

    // A line cut short by the page end is abandoned.
    if (v.page_end) begin
      s.mode = MODE_LINE;
    end

    // Whether the word at the next position ends its line
    if (s.opening) begin
      s.last_word_next = v.last_word_opened;
    end else if (s.line_end || v.page_end) begin
      s.last_word_next = v.last_word_restart;
    end else if (s.advance) begin
      s.last_word_next = v.last_word_advance;
    end else begin
      s.last_word_next = v.last_word;
    end

    // tready is a register, so it is set for the state after this step.
    at_start  = s.line_end || (v.word_zero && !s.advance);
    open_next = (v.page_open || s.opening) && !v.page_end;
    done_next = v.lines_done || s.last_line_end;
    free_next = s.line_end ? v.free_following : v.free_current;
    s.ready   = v.run && !s.held && (s.mode != MODE_FILL);
    if (open_next && !done_next && s.mode == MODE_LINE && at_start && !free_next) begin
      s.ready = 1'b0;
    end
    return s;
  endfunction

  always_comb begin
    view.run            = run;
    view.held           = held_q;
    view.held_last      = held_last_q;
    view.release_held   = release_held;
    view.mode           = mode_q;
    view.page_open      = page_open_q;
    view.page_end       = page_end;
    view.lines_done     = lines_done_q;
    view.fill           = fill;
    view.word_zero      = (word_q == 9'd0);
    view.last_word_open = (line_pixels[12:4] == 9'd1);
    view.last_word      = last_word_q;
    view.last_line_open = (page_lines == 16'd1);
    view.last_line      = (line_next == page_lines_q);
    view.free_current   = free_current;
    view.free_following = free_following;

    // last_word_q flags a cycle ahead that the word at word_q ends its line,
    // so that tready waits on no comparison with line_words_q, which fans out
    // to every beam. A page opens at word 0, and its first beat leaves word 1,
    // or word 0 after a line of one word.
    view.last_word_opened  = (line_pixels[12:4] == 9'd1) || (line_pixels[12:4] == 9'd2);
    view.last_word_restart = (line_words_q == 9'd1);
    view.last_word_advance = (line_words_q == word_q + 9'd2);
  end

  // Every kind of beat is worked out ahead and the stream inputs only pick
  // one, to keep the paths from the west pins short.
  assign fill           = page_open_q && mode_q == MODE_FILL;
  assign accept         = s_axis_tvalid && tready_q;
  assign step_idle      = step(view, 1'b0, 1'b0, 1'b0);
  assign step_user      = step(view, 1'b1, 1'b1, 1'b0);
  assign step_user_last = step(view, 1'b1, 1'b1, 1'b1);
  assign step_beat      = step(view, 1'b1, 1'b0, 1'b0);
  assign step_beat_last = step(view, 1'b1, 1'b0, 1'b1);

  always_comb begin
    if (!accept) begin
      now = step_idle;
    end else if (s_axis_tuser && s_axis_tlast) begin
      now = step_user_last;
    end else if (s_axis_tuser) begin
      now = step_user;
    end else if (s_axis_tlast) begin
      now = step_beat_last;
    end else begin
      now = step_beat;
    end
  end

  always_comb begin
    if (fill) begin
      write_data = '0;
    end else if (release_held) begin
      write_data = held_data_q;
    end else begin
      write_data = s_axis_tdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Page and line state
  // ---------------------------------------------------------------------------

  // Every slot is free once the page ends, so the ring restarts at slot 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready_q     <= 1'b0;
      held_q       <= 1'b0;
      held_data_q  <= '0;
      held_last_q  <= 1'b0;
      mode_q       <= MODE_LINE;
      page_lines_q <= '0;
      line_words_q <= '0;
      last_scan_q  <= '0;
      line_q       <= '0;
      slot_q       <= '0;
      base_q       <= '0;
      word_q       <= '0;
      last_word_q  <= 1'b0;
      lines_done_q <= 1'b0;
    end else begin
      tready_q    <= now.ready;
      held_q      <= now.held;
      mode_q      <= now.mode;
      last_word_q <= now.last_word_next;

      if (accept && page_open_q && s_axis_tuser) begin
        held_data_q <= s_axis_tdata;
        held_last_q <= s_axis_tlast;
      end

      if (now.opening) begin
        page_lines_q <= page_lines;
        line_words_q <= line_pixels[12:4];
        last_scan_q  <= 14'((page_lines - 16'd1) >> 2);
      end

      if (now.short_page) begin
        page_lines_q <= lines_started;
        last_scan_q  <= 14'((lines_started - 16'd1) >> 2);
      end

      if (now.advance) begin
        word_q <= word_next;
      end

      if (now.line_end) begin
        word_q <= '0;
        line_q <= line_next;
        slot_q <= slot_q + 4'd1;
        base_q <= base_q + 9'd40;
        if (slot_q == 4'd11) begin
          slot_q <= '0;
          base_q <= '0;
        end
      end

      if (now.last_line_end || (now.short_page && word_q == 9'd0)) begin
        lines_done_q <= 1'b1;
      end

      if (page_end) begin
        line_q       <= '0;
        slot_q       <= '0;
        base_q       <= '0;
        word_q       <= '0;
        lines_done_q <= 1'b0;
      end
    end
  end

  // Page flags are read in clk_cfg, so their reset is synchronous
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_open_q <= 1'b0;
      printing_q  <= 1'b0;
    end else begin
      if (now.opening) begin
        page_open_q <= 1'b1;
      end

      if (page_start) begin
        printing_q <= 1'b1;
      end

      if (page_end) begin
        page_open_q <= 1'b0;
        printing_q  <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scans
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BEAMS; b++) begin
        scans_q[b] <= '0;
        phase_q[b] <= '0;
      end
      done_q <= '0;
    end else if (page_end) begin
      for (int b = 0; b < BEAMS; b++) begin
        scans_q[b] <= '0;
        phase_q[b] <= '0;
      end
      done_q <= '0;
    end else begin
      for (int b = 0; b < BEAMS; b++) begin
        if (scan_end[b]) begin
          scans_q[b] <= scans_q[b] + 14'd1;
          phase_q[b] <= (phase_q[b] == 2'd2) ? 2'd0 : phase_q[b] + 2'd1;
          if (scans_q[b] == last_scan_q) begin
            done_q[b] <= 1'b1;
          end
        end
      end
    end
  end

  // A page cut short can leave beams past its new last scan, through blanked
  // scans, so they count as done too.
  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      done[b] = done_q[b] || (scans_q[b] > last_scan_q);
    end
  end

  assign all_written = (lines_written_q == page_lines_q);
  assign page_ready  = (lines_written_q[15:3] != '0) || all_written;

  // The page starts only at an edge where beam 0 takes its scan 0, which
  // needs RUN as the take does.
  assign page_start = page_open_q && !printing_q && page_ready && beam0_edge && run;

  // ---------------------------------------------------------------------------
  // Print decisions
  // ---------------------------------------------------------------------------

  // The first beam to take a scan decides from the lines complete then, and
  // the others follow. Only scans oldest_q and oldest_q + 1 need a stored
  // decision: while lines are missing, the slot rule keeps every later scan
  // incomplete, so those print only if first taken with the page all written.
  always_comb begin
    first_take     = 1'b0;
    first_print    = 1'b0;
    advance_oldest = 1'b1;
    for (int b = 0; b < BEAMS; b++) begin
      complete[b] = all_written || ({1'b0, lines_written_q[15:2]} >= reach[b]);
      first[b]    = ({1'b0, scans_q[b]} == started_q);
      if (scan_take[b] && first[b]) begin
        first_take  = 1'b1;
        first_print = complete[b];
      end
      if (!done[b] && scans_q[b] == oldest_q) begin
        advance_oldest = 1'b0;
      end
    end

    decision = decision_q;
    if (first_take && started_q == {1'b0, oldest_q}) begin
      decision[0] = first_print;
    end
    if (first_take && started_q == {1'b0, oldest_q} + 15'd1) begin
      decision[1] = first_print;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q    <= '0;
      print_from_q <= '0;
      oldest_q     <= '0;
      decision_q   <= '0;
    end else if (page_end) begin
      started_q    <= '0;
      print_from_q <= '0;
      oldest_q     <= '0;
      decision_q   <= '0;
    end else begin
      started_q <= started_q + 15'(first_take);
      if (!all_written) begin
        print_from_q <= started_q + 15'(first_take);
      end
      decision_q <= decision;
      if (advance_oldest) begin
        oldest_q      <= oldest_q + 14'd1;
        decision_q[0] <= decision[1];
        decision_q[1] <= (first_take && started_q == {1'b0, oldest_q} + 15'd2) ? first_print
                                                                               : ({1'b0, oldest_q} + 15'd2 >= print_from_q);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      scan_avail[b] = page_open_q && !done[b] && (printing_q || page_start);
      if (first[b]) begin
        scan_ready[b] = complete[b];
      end else if (scans_q[b] == oldest_q) begin
        scan_ready[b] = decision_q[0];
      end else if ({1'b0, scans_q[b]} == {1'b0, oldest_q} + 15'd1) begin
        scan_ready[b] = decision_q[1];
      end else begin
        scan_ready[b] = ({1'b0, scans_q[b]} >= print_from_q);
      end
      scan_line[16*b +: 16] = {scans_q[b], 2'(b)};
      scan_slot[4*b +: 4]   = {phase_q[b], 2'(b)};
    end
  end

  // ---------------------------------------------------------------------------
  // Write bus
  // ---------------------------------------------------------------------------

  // Stage 0 launches the word and the others stand in the column channels.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        bus_valid_q[s] <= 1'b0;
        bus_bank_q[s]  <= '0;
        bus_addr_q[s]  <= '0;
        bus_data_q[s]  <= '0;
      end
    end else begin
      bus_valid_q[0] <= now.advance;
      bus_bank_q[0]  <= word_q[2:0];
      bus_addr_q[0]  <= base_q + {3'b0, word_q[8:3]};
      bus_data_q[0]  <= write_data;
      for (int s = 1; s < STAGES; s++) begin
        bus_valid_q[s] <= bus_valid_q[s-1];
        bus_bank_q[s]  <= bus_bank_q[s-1];
        bus_addr_q[s]  <= bus_addr_q[s-1];
        bus_data_q[s]  <= bus_data_q[s-1];
      end
    end
  end

  assign wr_valid = bus_valid_q[STAGES-1];
  assign wr_bank  = bus_bank_q[STAGES-1];
  assign wr_addr  = bus_addr_q[STAGES-1];
  assign wr_data  = bus_data_q[STAGES-1];

  // ---------------------------------------------------------------------------
  // Completed lines
  // ---------------------------------------------------------------------------

  // A line counts at the edge where the macro takes its last word, one stage
  // past the bank's write register. Completions still in flight at page end
  // belong to the old page and are dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s <= STAGES; s++) begin
        complete_q[s] <= 1'b0;
      end
    end else if (page_end) begin
      for (int s = 0; s <= STAGES; s++) begin
        complete_q[s] <= 1'b0;
      end
    end else begin
      complete_q[0] <= now.line_end;
      for (int s = 1; s <= STAGES; s++) begin
        complete_q[s] <= complete_q[s-1];
      end
    end
  end

  // Read in clk_cfg, so the reset is synchronous
  always_ff @(posedge clk) begin
    if (!rst_n || page_end) begin
      lines_written_q <= '0;
    end else begin
      lines_written_q <= lines_written_q + 16'(complete_q[STAGES]);
    end
  end

  // ---------------------------------------------------------------------------
  // Events and status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_stream_long   <= 1'b0;
      ev_stream_short  <= 1'b0;
      ev_stream_tuser  <= 1'b0;
      ev_stream_nopage <= 1'b0;
    end else begin
      ev_stream_long   <= now.long_beat;
      ev_stream_short  <= now.short_line;
      ev_stream_tuser  <= now.short_page;
      ev_stream_nopage <= now.no_page;
    end
  end

  assign s_axis_tready = tready_q;
  assign page_open     = page_open_q;
  assign printing      = printing_q;
  assign lines_written = lines_written_q;

endmodule
