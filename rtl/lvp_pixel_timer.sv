// ============================================================================
// lvp_pixel_timer.sv : beam-detect window, scan control and pixel NCO
// ============================================================================

module lvp_pixel_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        detect,

  input  logic        run,
  input  logic [2:0]  facets,
  input  logic [24:0] nco_increment,
  input  logic [19:0] bd_min,
  input  logic [19:0] bd_max,
  input  logic [12:0] zone_pixels,
  input  logic [15:0] beam_start_delay,
  input  logic [8:0]  line_words,

  output logic [2:0]  facet_index,
  input  logic [39:0] facet_data,
  input  logic        facet_wr,
  input  logic [2:0]  facet_wdata,
  output logic [2:0]  facet_count,

  output logic        lin_req,
  output logic [4:0]  lin_zone,
  input  logic        lin_valid,
  input  logic [15:0] lin_data,

  input  logic        scan_avail,
  input  logic        scan_ready,
  output logic        edge_accepted,
  output logic        scan_take,
  output logic        scan_end,
  output logic        scan_start,
  output logic        line_stop,
  output logic        line_active,

  output logic        strobe,
  output logic [4:0]  phase,
  output logic        strobe_last,

  output logic        ev_bd_early,
  output logic        ev_bd_timeout,
  output logic        ev_line_underrun,
  output logic        ev_line_cut,
  output logic [12:0] discard_count
);

  localparam logic [24:0] INC_ONE = 25'h100_0000;

  // Beam-detect window
  logic        detect_q;
  logic        seen_q;
  logic [19:0] interval_q;
  logic [19:0] interval_d;
  logic [19:0] widen;
  logic [20:0] credit_sum;
  logic [19:0] credit_q;
  logic [19:0] credit_d;
  logic [20:0] reach;
  logic        min_reached_q;
  logic        max_reached_q;
  logic        rise;
  logic        accept;
  logic        timeout;
  logic        restart;
  logic        edge_q;
  logic        timeout_q;

  // Scan control
  logic        open_q;
  logic        end_q;
  logic        cut;
  logic        taking;
  logic        printed;
  logic        starting;
  logic        blanked;
  logic        skipped;
  logic [2:0]  facet_q;
  logic [12:0] discard_q;
  logic        underrun_q;
  logic        cut_q;

  // Start delay
  logic        load_q;
  logic [15:0] facet_delay_q;
  logic [15:0] start_delay_q;
  logic [16:0] delay_sum;
  logic [16:0] delay_load;
  logic [16:0] wait_q;

  // NCO
  logic [12:0] pixels;
  logic [12:0] count_q;
  logic        last_pixel;
  logic [23:0] acc_q;
  logic [24:0] inc_q;
  logic [23:0] trim_q;
  logic [24:0] sum;
  logic        step;
  logic        fire;
  logic        finish;
  logic        cut_short;
  logic        strobe_q;
  logic [4:0]  phase_q;
  logic        last_q;

  // Linearity zones
  logic [4:0]  zone_q;
  logic [5:0]  zone_new;
  logic [12:0] zone_pos_q;
  logic        zone_end;
  logic        advance;
  logic [15:0] lin_cur_q;
  logic [15:0] lin_next_q;
  logic        cur_ok_q;
  logic        next_ok_q;
  logic        lin_req_q;
  logic [4:0]  lin_zone_q;
  logic        lin_want;
  logic [4:0]  lin_want_zone;
  logic [26:0] inc_base;
  logic [26:0] inc_cur;
  logic [26:0] inc_next;

  function automatic logic [24:0] clamp_increment(input logic [26:0] value);
    if (value[26]) begin
      return '0;
    end
    if (value[25:0] > {1'b0, INC_ONE}) begin
      return INC_ONE;
    end
    return value[24:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Beam-detect window
  // ---------------------------------------------------------------------------

  // The interval restarts at 1, so in the cycle that sees an edge it equals
  // the distance in cycles from the previous accepted edge.
  assign rise    = detect && !detect_q;
  assign accept  = rise && (min_reached_q || !seen_q);
  assign timeout = seen_q && max_reached_q && !accept;
  assign restart = accept || timeout;

  always_comb begin
    interval_d = interval_q;
    if (restart) begin
      interval_d = 20'd1;
    end else if (interval_q != '1) begin
      interval_d = interval_q + 20'd1;
    end
  end

  // Each timeout takes BD_MAX - BD_MIN off the lower limit until the next
  // accepted edge, so one missed edge costs one line. The sum is kept as a
  // credit added to the interval, so a write of BD_MIN applies at once.
  assign widen      = (bd_max > bd_min) ? bd_max - bd_min : '0;
  assign credit_sum = {1'b0, credit_q} + {1'b0, widen};

  always_comb begin
    credit_d = credit_q;
    if (accept) begin
      credit_d = '0;
    end else if (timeout) begin
      credit_d = credit_sum[20] ? '1 : credit_sum[19:0];
    end
  end

  assign reach = {1'b0, interval_d} + {1'b0, credit_d};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_q      <= 1'b0;
      seen_q        <= 1'b0;
      interval_q    <= '0;
      credit_q      <= '0;
      min_reached_q <= 1'b0;
      max_reached_q <= 1'b0;
      edge_q        <= 1'b0;
      timeout_q     <= 1'b0;
      ev_bd_early   <= 1'b0;
      ev_bd_timeout <= 1'b0;
    end else begin
      detect_q      <= detect;
      interval_q    <= interval_d;
      credit_q      <= credit_d;
      min_reached_q <= reach >= {1'b0, bd_min};
      max_reached_q <= interval_d >= bd_max;
      edge_q        <= accept;
      timeout_q     <= timeout;
      ev_bd_early   <= rise && !accept;
      ev_bd_timeout <= timeout;
      if (accept) begin
        seen_q <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scan control
  // ---------------------------------------------------------------------------

  // An edge or timeout ends an open line in the cycle that sees it, so the
  // writer has counted that scan before the next one is taken a cycle later.
  // A strobe decided at that edge still stands, and when it is the line's
  // last the line ends whole, with nothing discarded.
  //
  // Every other end is counted as early. A blanked or timed-out scan ends in
  // the cycle of its take. With BD_MAX at 1 or less a timeout can come in the
  // cycle of a printed take, and it cuts that scan at once, before its line
  // starts. Only the last strobe's end is registered, since an edge or
  // timeout at that strobe cuts the line instead.
  assign cut       = restart && (open_q || printed);
  assign cut_short = cut && !finish;

  assign taking   = (edge_q || timeout_q) && run && scan_avail;
  assign printed  = taking && edge_q && scan_ready;
  assign starting = printed && !restart;
  assign blanked  = taking && edge_q && !scan_ready;
  assign skipped  = taking && timeout_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_q      <= 1'b0;
      underrun_q <= 1'b0;
      cut_q      <= 1'b0;
      discard_q  <= '0;
    end else begin
      end_q      <= finish && !cut;
      underrun_q <= blanked;
      cut_q      <= cut_short;
      if (cut) begin
        discard_q <= pixels - (open_q ? count_q : 13'd0) - {12'd0, fire};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Facet counter
  // ---------------------------------------------------------------------------

  // Read in clk_cfg, so the reset is synchronous
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      facet_q <= '0;
    end else if (facet_wr) begin
      facet_q <= facet_wdata;
    end else if (edge_q || timeout_q) begin
      facet_q <= (facet_q >= facets) ? 3'd0 : facet_q + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Start delay
  // ---------------------------------------------------------------------------

  // The delay is summed in the cycle after the edge, from the facet entry
  // and beam delay taken at the edge, so the table read and the adder share
  // no cycle. The counter holds a placeholder above zero for that cycle and
  // then D - 2, and the first accumulation still falls D edges after the
  // edge that saw the line start.
  //
  // The entry's delay and the beam delay are copied at every edge and read
  // only in the cycle after a printed edge. Without an enable, the late
  // printed decision stays off the D pins that the hold repair pads for the
  // clk_cfg tables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q        <= 1'b0;
      facet_delay_q <= '0;
      start_delay_q <= '0;
    end else begin
      load_q        <= printed;
      facet_delay_q <= facet_data[15:0];
      start_delay_q <= beam_start_delay;
    end
  end

  assign delay_sum  = {1'b0, facet_delay_q} + {1'b0, start_delay_q};
  assign delay_load = (delay_sum < 17'd9) ? 17'd6 : delay_sum - 17'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_q <= '0;
    end else if (printed) begin
      wait_q <= 17'd1;
    end else if (load_q) begin
      wait_q <= delay_load;
    end else if (wait_q != '0) begin
      wait_q <= wait_q - 17'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // NCO
  // ---------------------------------------------------------------------------

  assign pixels     = {line_words, 4'd0};
  assign last_pixel = (count_q == pixels - 13'd1);
  assign step       = open_q && (wait_q == '0);
  assign sum        = {1'b0, acc_q} + inc_q;
  assign fire       = step && sum[24];
  assign finish     = fire && last_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q    <= '0;
      count_q  <= '0;
      trim_q   <= '0;
      strobe_q <= 1'b0;
      phase_q  <= '0;
      last_q   <= 1'b0;
    end else begin
      // The trim is taken at every accepted edge, from a register rather than
      // from the late printed decision. An edge inside a line cuts it, so the
      // line keeps the trim of the edge that started it.
      if (edge_q) begin
        trim_q <= facet_data[39:16];
      end

      if (printed) begin
        acc_q   <= '0;
        count_q <= '0;
      end else begin
        if (step) begin
          acc_q <= sum[23:0];
        end
        if (fire) begin
          count_q <= count_q + 13'd1;
        end
      end
      strobe_q <= fire;
      phase_q  <= fire ? sum[23:19] : 5'd0;
      last_q   <= fire && last_pixel;
    end
  end

  // Read in clk_cfg as line_active, so the reset is synchronous
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (starting) begin
      open_q <= 1'b1;
    end else if (cut || finish) begin
      open_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Increment and linearity zones
  // ---------------------------------------------------------------------------

  // Both zone sums are ready every cycle, so the strobe that ends a zone only
  // steers a mux in front of the increment register.
  assign zone_end = ({1'b0, zone_pos_q} + 14'd1 >= {1'b0, zone_pixels}) && (zone_q != 5'd31);
  assign advance  = fire && zone_end;
  assign zone_new = {1'b0, zone_q} + {5'd0, advance};

  assign inc_base = {2'b00, nco_increment} + {{3{trim_q[23]}}, trim_q};
  assign inc_cur  = inc_base + {{11{lin_cur_q[15]}}, lin_cur_q};
  assign inc_next = inc_base + {{11{lin_next_q[15]}}, lin_next_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_q      <= '0;
      zone_q     <= '0;
      zone_pos_q <= '0;
    end else begin
      inc_q <= advance ? clamp_increment(inc_next) : clamp_increment(inc_cur);
      if (printed) begin
        zone_q     <= '0;
        zone_pos_q <= '0;
      end else if (advance) begin
        zone_q     <= zone_q + 5'd1;
        zone_pos_q <= '0;
      end else if (fire) begin
        zone_pos_q <= zone_pos_q + 13'd1;
      end
    end
  end

  // Linearity reads: the current zone first, then the next one ahead
  assign lin_want      = printed || (open_q && (!cur_ok_q || (!next_ok_q && zone_q != 5'd31)));
  assign lin_want_zone = printed ? 5'd0 : (cur_ok_q ? zone_q + 5'd1 : zone_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lin_req_q  <= 1'b0;
      lin_zone_q <= '0;
    end else if (lin_req_q) begin
      if (lin_valid) begin
        lin_req_q <= 1'b0;
      end
    end else if (lin_want) begin
      lin_req_q  <= 1'b1;
      lin_zone_q <= lin_want_zone;
    end
  end

  // An answer is kept only for the zone it now serves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lin_cur_q  <= '0;
      lin_next_q <= '0;
      cur_ok_q   <= 1'b0;
      next_ok_q  <= 1'b0;
    end else if (printed) begin
      cur_ok_q  <= 1'b0;
      next_ok_q <= 1'b0;
    end else begin
      if (advance) begin
        lin_cur_q <= lin_next_q;
        cur_ok_q  <= next_ok_q;
        next_ok_q <= 1'b0;
      end
      if (lin_valid && ({1'b0, lin_zone_q} == zone_new)) begin
        lin_cur_q <= lin_data;
        cur_ok_q  <= 1'b1;
      end else if (lin_valid && ({1'b0, lin_zone_q} == zone_new + 6'd1)) begin
        lin_next_q <= lin_data;
        next_ok_q  <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign facet_index      = facet_q;
  assign facet_count      = facet_q;
  assign lin_req          = lin_req_q;
  assign lin_zone         = lin_zone_q;
  assign edge_accepted    = edge_q;
  assign scan_take        = taking;
  assign scan_end         = end_q || cut || blanked || skipped;
  assign scan_start       = starting;
  assign line_stop        = cut;
  assign line_active      = open_q;
  assign strobe           = strobe_q;
  assign phase            = phase_q;
  assign strobe_last      = last_q;
  assign ev_line_underrun = underrun_q;
  assign ev_line_cut      = cut_q;
  assign discard_count    = discard_q;

endmodule
