// ============================================================================
// solano_lvp.sv : four-beam laser video path, top level
// ============================================================================

module solano_lvp #(
    parameter int SEGMENTS = 16
) (
    // West: pixel stream
    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tuser,
    output logic        s_axis_tready,

    // East: laser driver
    output logic [3:0]  ldi_strobe,
    output logic [19:0] ldi_phase,
    output logic [31:0] ldi_code,
    input  logic [3:0]  beam_detect,

    // North: register access
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic        irq,

    // North: clocks and resets
    input  logic        clk_core,
    input  logic        clk_cfg,
    input  logic        rst_core_n,
    input  logic        rst_cfg_n,

    // South: test
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out,
    input  logic        test_mode
);

    // Scan chains are stitched in layout
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_n;
    logic core_rst_status_n;
    logic core_rst_counts_n;
    logic cfg_rst_n;

    lvp_reset_sync #(.STATUS(1'b1), .COUNTS(1'b1)) u_core_reset_sync (
        .clk          (clk_core),
        .rst_n_in     (rst_core_n),
        .test_mode    (test_mode),
        .rst_n_out    (core_rst_n),
        .rst_n_status (core_rst_status_n),
        .rst_n_counts (core_rst_counts_n)
    );

    lvp_reset_sync u_cfg_reset_sync (
        .clk          (clk_cfg),
        .rst_n_in     (rst_cfg_n),
        .test_mode    (test_mode),
        .rst_n_out    (cfg_rst_n),
        .rst_n_status (),
        .rst_n_counts ()
    );

    // ------------------------------------------------------------------------
    // Nets between units
    // ------------------------------------------------------------------------

    // Settings
    logic          ctrl_run;
    logic [2:0]    ctrl_facets;
    logic [15:0]   page_lines;
    logic [12:0]   line_pixels;
    logic [24:0]   nco_increment;
    logic [19:0]   bd_min;
    logic [19:0]   bd_max;
    logic [12:0]   zone_pixels;

    // Table access
    logic [11:0]   tbl_addr;
    logic [11:2]   tbl_raddr;
    logic [31:0]   tbl_wdata;
    logic          tbl_wr;
    logic [31:0]   tbl_rdata;
    logic          tbl_hit;
    logic          tbl_error;

    // Table ports
    logic [87:0]   beam_constant;
    logic [63:0]   beam_start_delay;
    logic [3:0]    thr_req;
    logic [15:0]   thr_row;
    logic [3:0]    thr_valid;
    logic [127:0]  thr_data;
    logic [3:0]    prof_req;
    logic [23:0]   prof_index;
    logic [3:0]    prof_valid;
    logic [50:0]   prof_data;
    logic [3:0]    lin_req;
    logic [19:0]   lin_zone;
    logic [3:0]    lin_valid;
    logic [15:0]   lin_data;
    logic [11:0]   facet_index;
    logic [159:0]  facet_data;
    logic [63:0]   code_select;
    logic [31:0]   code;

    // Page and scans
    logic          page_open;
    logic          printing;
    logic [15:0]   lines_written;
    logic [15:0]   page_lines_q;
    logic [8:0]    line_words_q;
    logic [3:0]    scan_avail;
    logic [3:0]    scan_ready;
    logic [63:0]   scan_line;
    logic [15:0]   scan_slot;
    logic [3:0]    scan_take;
    logic [3:0]    scan_end;
    logic [3:0]    edge_accepted;
    logic [3:0]    line_active;

    // Write bus
    logic          wr_valid;
    logic [2:0]    wr_bank;
    logic [8:0]    wr_addr;
    logic [31:0]   wr_data;

    // Read requests and responses
    logic [3:0]    req_valid;
    logic [11:0]   req_bank;
    logic [35:0]   req_addr;
    logic [23:0]   req_tag;
    logic [3:0]    req_grant;
    logic [7:0]    rd_en;
    logic [71:0]   rd_addr;
    logic [255:0]  bank_data;
    logic [3:0]    rsp_valid;
    logic [11:0]   rsp_bank;
    logic [23:0]   rsp_tag;
    logic [3:0]    beam_valid;
    logic [127:0]  beam_data;
    logic [23:0]   beam_tag;

    // Facet counters
    logic [3:0]    facet_wr;
    logic [2:0]    facet_wdata;
    logic [11:0]   facet_count;

    // Events
    logic          ev_stream_long;
    logic          ev_stream_short;
    logic          ev_stream_tuser;
    logic          ev_stream_nopage;
    logic [3:0]    ev_clip;
    logic [3:0]    ev_bd_early;
    logic [3:0]    ev_bd_timeout;
    logic [3:0]    ev_underrun;
    logic [3:0]    ev_line_underrun;
    logic [3:0]    ev_line_cut;
    logic [51:0]   discard_count;

    // ------------------------------------------------------------------------
    // Registers and tables
    // ------------------------------------------------------------------------

    lvp_regs u_regs (
        .clk_cfg          (clk_cfg),
        .rst_cfg_n        (cfg_rst_n),
        .clk_core         (clk_core),
        .rst_core_n       (core_rst_counts_n),
        .core_status_n    (core_rst_status_n),
        .s_axil_awaddr    (s_axil_awaddr),
        .s_axil_awvalid   (s_axil_awvalid),
        .s_axil_awready   (s_axil_awready),
        .s_axil_wdata     (s_axil_wdata),
        .s_axil_wstrb     (s_axil_wstrb),
        .s_axil_wvalid    (s_axil_wvalid),
        .s_axil_wready    (s_axil_wready),
        .s_axil_bresp     (s_axil_bresp),
        .s_axil_bvalid    (s_axil_bvalid),
        .s_axil_bready    (s_axil_bready),
        .s_axil_araddr    (s_axil_araddr),
        .s_axil_arvalid   (s_axil_arvalid),
        .s_axil_arready   (s_axil_arready),
        .s_axil_rdata     (s_axil_rdata),
        .s_axil_rresp     (s_axil_rresp),
        .s_axil_rvalid    (s_axil_rvalid),
        .s_axil_rready    (s_axil_rready),
        .irq              (irq),
        .ctrl_run         (ctrl_run),
        .ctrl_facets      (ctrl_facets),
        .page_lines       (page_lines),
        .line_pixels      (line_pixels),
        .nco_increment    (nco_increment),
        .bd_min           (bd_min),
        .bd_max           (bd_max),
        .zone_pixels      (zone_pixels),
        .tbl_addr         (tbl_addr),
        .tbl_raddr        (tbl_raddr),
        .tbl_wdata        (tbl_wdata),
        .tbl_wr           (tbl_wr),
        .tbl_rdata        (tbl_rdata),
        .tbl_hit          (tbl_hit),
        .tbl_error        (tbl_error),
        .page_open        (page_open),
        .printing         (printing),
        .line_active      (line_active),
        .lines_written    (lines_written),
        .ev_stream_long   (ev_stream_long),
        .ev_stream_short  (ev_stream_short),
        .ev_stream_tuser  (ev_stream_tuser),
        .ev_stream_nopage (ev_stream_nopage),
        .ev_clip          (ev_clip),
        .ev_bd_early      (ev_bd_early),
        .ev_bd_timeout    (ev_bd_timeout),
        .ev_underrun      (ev_underrun),
        .ev_line_underrun (ev_line_underrun),
        .ev_line_cut      (ev_line_cut),
        .discard_count    (discard_count),
        .facet_count      (facet_count),
        .facet_wr         (facet_wr),
        .facet_wdata      (facet_wdata)
    );

    lvp_tables #(.SEGMENTS(SEGMENTS)) u_tables (
        .clk_cfg          (clk_cfg),
        .rst_cfg_n        (cfg_rst_n),
        .clk_core         (clk_core),
        .rst_core_n       (core_rst_n),
        .scan_en          (scan_en),
        .tbl_addr         (tbl_addr),
        .tbl_raddr        (tbl_raddr),
        .tbl_wdata        (tbl_wdata),
        .tbl_wr           (tbl_wr),
        .tbl_rdata        (tbl_rdata),
        .tbl_hit          (tbl_hit),
        .tbl_error        (tbl_error),
        .page_open        (page_open),
        .beam_constant    (beam_constant),
        .beam_start_delay (beam_start_delay),
        .thr_req          (thr_req),
        .thr_row          (thr_row),
        .thr_valid        (thr_valid),
        .thr_data         (thr_data),
        .prof_req         (prof_req),
        .prof_index       (prof_index),
        .prof_valid       (prof_valid),
        .prof_data        (prof_data),
        .lin_req          (lin_req),
        .lin_zone         (lin_zone),
        .lin_valid        (lin_valid),
        .lin_data         (lin_data),
        .facet_index      (facet_index),
        .facet_data       (facet_data),
        .code_select      (code_select),
        .code             (code)
    );

    // ------------------------------------------------------------------------
    // Line store
    // ------------------------------------------------------------------------

    lvp_line_writer u_writer (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .run              (ctrl_run),
        .page_lines       (page_lines),
        .line_pixels      (line_pixels),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tlast     (s_axis_tlast),
        .s_axis_tuser     (s_axis_tuser),
        .s_axis_tready    (s_axis_tready),
        .wr_valid         (wr_valid),
        .wr_bank          (wr_bank),
        .wr_addr          (wr_addr),
        .wr_data          (wr_data),
        .page_open        (page_open),
        .printing         (printing),
        .lines_written    (lines_written),
        .page_lines_q     (page_lines_q),
        .line_words_q     (line_words_q),
        .beam0_edge       (edge_accepted[0]),
        .scan_avail       (scan_avail),
        .scan_ready       (scan_ready),
        .scan_line        (scan_line),
        .scan_slot        (scan_slot),
        .scan_take        (scan_take),
        .scan_end         (scan_end),
        .ev_stream_long   (ev_stream_long),
        .ev_stream_short  (ev_stream_short),
        .ev_stream_tuser  (ev_stream_tuser),
        .ev_stream_nopage (ev_stream_nopage)
    );

    for (genvar i = 0; i < 8; i++) begin : g_bank
        lvp_bank #(.BANK(i)) u_bank (
            .clk      (clk_core),
            .rst_n    (core_rst_n),
            .wr_valid (wr_valid),
            .wr_bank  (wr_bank),
            .wr_addr  (wr_addr),
            .wr_data  (wr_data),
            .rd_en    (rd_en[i]),
            .rd_addr  (rd_addr[9*i +: 9]),
            .rd_data  (bank_data[32*i +: 32])
        );
    end

    // ------------------------------------------------------------------------
    // Read path
    // ------------------------------------------------------------------------

    lvp_read_sched u_sched (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .req_valid (req_valid),
        .req_bank  (req_bank),
        .req_addr  (req_addr),
        .req_tag   (req_tag),
        .req_grant (req_grant),
        .rd_en     (rd_en),
        .rd_addr   (rd_addr),
        .rsp_valid (rsp_valid),
        .rsp_bank  (rsp_bank),
        .rsp_tag   (rsp_tag)
    );

    lvp_read_xbar u_xbar (
        .bank_data  (bank_data),
        .rsp_valid  (rsp_valid),
        .rsp_bank   (rsp_bank),
        .rsp_tag    (rsp_tag),
        .beam_valid (beam_valid),
        .beam_data  (beam_data),
        .beam_tag   (beam_tag)
    );

    // ------------------------------------------------------------------------
    // Beams
    // ------------------------------------------------------------------------

    for (genvar b = 0; b < 4; b++) begin : g_beam
        lvp_beam #(.BEAM(b), .SEGMENTS(SEGMENTS)) u_beam (
            .clk              (clk_core),
            .rst_n            (core_rst_n),
            .beam_detect      (beam_detect[b]),
            .run              (ctrl_run),
            .facets           (ctrl_facets),
            .nco_increment    (nco_increment),
            .bd_min           (bd_min),
            .bd_max           (bd_max),
            .zone_pixels      (zone_pixels),
            .beam_constant    (beam_constant[22*b +: 22]),
            .beam_start_delay (beam_start_delay[16*b +: 16]),
            .thr_req          (thr_req[b]),
            .thr_row          (thr_row[4*b +: 4]),
            .thr_valid        (thr_valid[b]),
            .thr_data         (thr_data),
            .prof_req         (prof_req[b]),
            .prof_index       (prof_index[6*b +: 6]),
            .prof_valid       (prof_valid[b]),
            .prof_data        (prof_data),
            .lin_req          (lin_req[b]),
            .lin_zone         (lin_zone[5*b +: 5]),
            .lin_valid        (lin_valid[b]),
            .lin_data         (lin_data),
            .facet_index      (facet_index[3*b +: 3]),
            .facet_data       (facet_data[40*b +: 40]),
            .code_select      (code_select[16*b +: 16]),
            .code             (code[8*b +: 8]),
            .page_lines_q     (page_lines_q),
            .line_words_q     (line_words_q),
            .scan_avail       (scan_avail[b]),
            .scan_ready       (scan_ready[b]),
            .scan_line        (scan_line[16*b +: 16]),
            .scan_slot        (scan_slot[4*b +: 4]),
            .scan_take        (scan_take[b]),
            .scan_end         (scan_end[b]),
            .edge_accepted    (edge_accepted[b]),
            .req_valid        (req_valid[b]),
            .req_bank         (req_bank[3*b +: 3]),
            .req_addr         (req_addr[9*b +: 9]),
            .req_tag          (req_tag[6*b +: 6]),
            .req_grant        (req_grant[b]),
            .rsp_valid        (beam_valid[b]),
            .rsp_data         (beam_data[32*b +: 32]),
            .rsp_tag          (beam_tag[6*b +: 6]),
            .facet_wr         (facet_wr[b]),
            .facet_wdata      (facet_wdata),
            .facet_count      (facet_count[3*b +: 3]),
            .ev_clip          (ev_clip[b]),
            .ev_bd_early      (ev_bd_early[b]),
            .ev_bd_timeout    (ev_bd_timeout[b]),
            .ev_underrun      (ev_underrun[b]),
            .ev_line_underrun (ev_line_underrun[b]),
            .ev_line_cut      (ev_line_cut[b]),
            .discard_count    (discard_count[13*b +: 13]),
            .line_active      (line_active[b]),
            .ldi_strobe       (ldi_strobe[b]),
            .ldi_phase        (ldi_phase[5*b +: 5]),
            .ldi_code         (ldi_code[8*b +: 8])
        );
    end

endmodule
