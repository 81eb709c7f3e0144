// ============================================================================
// lvp_beam.sv : one laser beam from ring reads to output pins
// ============================================================================

module lvp_beam #(
  parameter int BEAM     = 0,
  parameter int SEGMENTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beam_detect,

  input  logic         run,
  input  logic [2:0]   facets,
  input  logic [24:0]  nco_increment,
  input  logic [19:0]  bd_min,
  input  logic [19:0]  bd_max,
  input  logic [12:0]  zone_pixels,
  input  logic [21:0]  beam_constant,
  input  logic [15:0]  beam_start_delay,

  output logic         thr_req,
  output logic [3:0]   thr_row,
  input  logic         thr_valid,
  input  logic [127:0] thr_data,
  output logic         prof_req,
  output logic [5:0]   prof_index,
  input  logic         prof_valid,
  input  logic [50:0]  prof_data,
  output logic         lin_req,
  output logic [4:0]   lin_zone,
  input  logic         lin_valid,
  input  logic [15:0]  lin_data,
  output logic [2:0]   facet_index,
  input  logic [39:0]  facet_data,
  output logic [15:0]  code_select,
  input  logic [7:0]   code,

  input  logic [15:0]  page_lines_q,
  input  logic [8:0]   line_words_q,
  input  logic         scan_avail,
  input  logic         scan_ready,
  input  logic [15:0]  scan_line,
  input  logic [3:0]   scan_slot,
  output logic         scan_take,
  output logic         scan_end,
  output logic         edge_accepted,

  output logic         req_valid,
  output logic [2:0]   req_bank,
  output logic [8:0]   req_addr,
  output logic [5:0]   req_tag,
  input  logic         req_grant,
  input  logic         rsp_valid,
  input  logic [31:0]  rsp_data,
  input  logic [5:0]   rsp_tag,

  input  logic         facet_wr,
  input  logic [2:0]   facet_wdata,
  output logic [2:0]   facet_count,

  output logic         ev_clip,
  output logic         ev_bd_early,
  output logic         ev_bd_timeout,
  output logic         ev_underrun,
  output logic         ev_line_underrun,
  output logic         ev_line_cut,
  output logic [12:0]  discard_count,

  output logic         line_active,

  output logic         ldi_strobe,
  output logic [4:0]   ldi_phase,
  output logic [7:0]   ldi_code
);

  logic        detect;
  logic        scan_start;
  logic        line_stop;
  logic        line_stop_q;
  logic        strobe;
  logic [4:0]  phase;
  logic        strobe_last;

  logic        record_valid;
  logic [47:0] record_select;
  logic [2:0]  record_low;
  logic [2:0]  record_high;
  logic        record_free;

  logic        fifo_push;
  logic [31:0] fifo_data;
  logic        fifo_room;
  logic        fifo_pop;
  logic [31:0] fifo_head;
  logic [1:0]  fifo_second_pixel;
  logic        fifo_head_valid;
  logic        fifo_second_valid;

  // ---------------------------------------------------------------------------
  // Beam-detect and pixel timer
  // ---------------------------------------------------------------------------

  lvp_sync u_detect_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (beam_detect),
    .q     (detect)
  );

  lvp_pixel_timer u_timer (
    .clk              (clk),
    .rst_n            (rst_n),
    .detect           (detect),
    .run              (run),
    .facets           (facets),
    .nco_increment    (nco_increment),
    .bd_min           (bd_min),
    .bd_max           (bd_max),
    .zone_pixels      (zone_pixels),
    .beam_start_delay (beam_start_delay),
    .line_words       (line_words_q),
    .facet_index      (facet_index),
    .facet_data       (facet_data),
    .facet_wr         (facet_wr),
    .facet_wdata      (facet_wdata),
    .facet_count      (facet_count),
    .lin_req          (lin_req),
    .lin_zone         (lin_zone),
    .lin_valid        (lin_valid),
    .lin_data         (lin_data),
    .scan_avail       (scan_avail),
    .scan_ready       (scan_ready),
    .edge_accepted    (edge_accepted),
    .scan_take        (scan_take),
    .scan_end         (scan_end),
    .scan_start       (scan_start),
    .line_stop        (line_stop),
    .line_active      (line_active),
    .strobe           (strobe),
    .phase            (phase),
    .strobe_last      (strobe_last),
    .ev_bd_early      (ev_bd_early),
    .ev_bd_timeout    (ev_bd_timeout),
    .ev_line_underrun (ev_line_underrun),
    .ev_line_cut      (ev_line_cut),
    .discard_count    (discard_count)
  );

  // ---------------------------------------------------------------------------
  // Walker and fetch
  // ---------------------------------------------------------------------------

  // Both stop at every scan end. The end at a last strobe comes from a
  // register, one edge after the strobe's decision, so the NCO's carry
  // stays off the flush.
  lvp_walker #(
    .SEGMENTS (SEGMENTS)
  ) u_walker (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (scan_start),
    .stop          (scan_end),
    .row           (scan_line[3:0]),
    .line_words    (line_words_q),
    .beam_constant (beam_constant),
    .thr_req       (thr_req),
    .thr_row       (thr_row),
    .thr_valid     (thr_valid),
    .thr_data      (thr_data),
    .prof_req      (prof_req),
    .prof_index    (prof_index),
    .prof_valid    (prof_valid),
    .prof_data     (prof_data),
    .record_free   (record_free),
    .record_valid  (record_valid),
    .record_select (record_select),
    .record_low    (record_low),
    .record_high   (record_high),
    .ev_clip       (ev_clip)
  );

  lvp_fetch u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (scan_start),
    .stop          (scan_end),
    .scan_line     (scan_line),
    .scan_slot     (scan_slot),
    .page_lines    (page_lines_q),
    .record_valid  (record_valid),
    .record_select (record_select),
    .record_low    (record_low),
    .record_high   (record_high),
    .record_free   (record_free),
    .req_valid     (req_valid),
    .req_bank      (req_bank),
    .req_addr      (req_addr),
    .req_tag       (req_tag),
    .req_grant     (req_grant),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .rsp_tag       (rsp_tag),
    .fifo_room     (fifo_room),
    .fifo_push     (fifo_push),
    .fifo_data     (fifo_data)
  );

  // ---------------------------------------------------------------------------
  // Output FIFO and pulse pipeline
  // ---------------------------------------------------------------------------

  // The FIFO empties one edge after a cut, so the strobe decided at the
  // cutting edge still takes its pixel.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_stop_q <= 1'b0;
    end else begin
      line_stop_q <= line_stop;
    end
  end

  lvp_out_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (scan_start || line_stop_q),
    .push         (fifo_push),
    .push_data    (fifo_data),
    .pop          (fifo_pop),
    .head         (fifo_head),
    .second_pixel (fifo_second_pixel),
    .head_valid   (fifo_head_valid),
    .second_valid (fifo_second_valid),
    .room         (fifo_room)
  );

  lvp_pulse_pipe u_pipe (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (scan_start),
    .strobe       (strobe),
    .phase        (phase),
    .strobe_last  (strobe_last),
    .head         (fifo_head),
    .second_pixel (fifo_second_pixel),
    .head_valid   (fifo_head_valid),
    .second_valid (fifo_second_valid),
    .pop          (fifo_pop),
    .code_select  (code_select),
    .code         (code),
    .ev_underrun  (ev_underrun),
    .ldi_strobe   (ldi_strobe),
    .ldi_phase    (ldi_phase),
    .ldi_code     (ldi_code)
  );

endmodule
