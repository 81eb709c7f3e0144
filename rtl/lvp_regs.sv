// ============================================================================
// lvp_regs.sv : register slave, error flags and event counts
// ============================================================================

module lvp_regs (
    input  logic        clk_cfg,
    input  logic        rst_cfg_n,
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        core_status_n,

    // AXI4-Lite slave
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

    // Settings
    output logic        ctrl_run,
    output logic [2:0]  ctrl_facets,
    output logic [15:0] page_lines,
    output logic [12:0] line_pixels,
    output logic [24:0] nco_increment,
    output logic [19:0] bd_min,
    output logic [19:0] bd_max,
    output logic [12:0] zone_pixels,

    // Table access
    output logic [11:0] tbl_addr,
    output logic [11:2] tbl_raddr,
    output logic [31:0] tbl_wdata,
    output logic        tbl_wr,
    input  logic [31:0] tbl_rdata,
    input  logic        tbl_hit,
    input  logic        tbl_error,

    // Core status and events
    input  logic        page_open,
    input  logic        printing,
    input  logic [3:0]  line_active,
    input  logic [15:0] lines_written,
    input  logic        ev_stream_long,
    input  logic        ev_stream_short,
    input  logic        ev_stream_tuser,
    input  logic        ev_stream_nopage,
    input  logic [3:0]  ev_clip,
    input  logic [3:0]  ev_bd_early,
    input  logic [3:0]  ev_bd_timeout,
    input  logic [3:0]  ev_underrun,
    input  logic [3:0]  ev_line_underrun,
    input  logic [3:0]  ev_line_cut,
    input  logic [51:0] discard_count,
    input  logic [11:0] facet_count,

    // Facet counter writes
    output logic [3:0]  facet_wr,
    output logic [2:0]  facet_wdata
);

    // ------------------------------------------------------------------------
    // Register words (address bits 6:2)
    // ------------------------------------------------------------------------

    localparam logic [4:0]  WORD_ID            = 5'd0;
    localparam logic [4:0]  WORD_CTRL          = 5'd1;
    localparam logic [4:0]  WORD_STATUS        = 5'd2;
    localparam logic [4:0]  WORD_ERROR         = 5'd3;
    localparam logic [4:0]  WORD_IRQ_ENABLE    = 5'd4;
    localparam logic [4:0]  WORD_RESET_STATUS  = 5'd5;
    localparam logic [4:0]  WORD_PAGE_LINES    = 5'd6;
    localparam logic [4:0]  WORD_LINE_PIXELS   = 5'd7;
    localparam logic [4:0]  WORD_NCO_INCREMENT = 5'd8;
    localparam logic [4:0]  WORD_BD_MIN        = 5'd9;
    localparam logic [4:0]  WORD_BD_MAX        = 5'd10;
    localparam logic [4:0]  WORD_ZONE_PIXELS   = 5'd11;

    // Per-beam groups (address bits 6:4, beam in bits 3:2)
    localparam logic [2:0]  GROUP_FACET_COUNT  = 3'd3;
    localparam logic [2:0]  GROUP_UNDERRUNS    = 3'd4;
    localparam logic [2:0]  GROUP_LINE_UNDER   = 3'd5;
    localparam logic [2:0]  GROUP_DISCARDED    = 3'd6;
    localparam logic [2:0]  GROUP_HOLE         = 3'd7;

    // ID: 'LV' in bits 31:16, the stepping's major and minor number in bits
    // 15:8 and 7:4 (release 1.3), and the metal revision, from tie cells, in
    // bits 3:0 (specification, section 15).
    localparam logic [15:0] ID_DESIGN          = 16'h4C56;
    localparam logic [7:0]  ID_MAJOR           = 8'h01;
    localparam logic [3:0]  ID_MINOR           = 4'h3;
    localparam logic [1:0]  RESP_OKAY          = 2'b00;
    localparam logic [1:0]  RESP_SLVERR        = 2'b10;

    // ------------------------------------------------------------------------
    // Transaction control
    // ------------------------------------------------------------------------

    logic        ready_q;
    logic        write_ready_q;
    logic        read_ready_q;
    logic        bvalid_q;
    logic        bresp_error_q;
    logic        read_pending_q;
    logic [11:0] read_addr_q;
    logic        read_core_reset_q;
    logic        rvalid_q;
    logic        rresp_error_q;
    logic [31:0] rdata_q;

    logic        idle;
    logic        offer;
    logic        write_valid;
    logic        write_accept;
    logic        read_accept;

    assign idle         = ready_q & ~bvalid_q & ~read_pending_q & ~rvalid_q;
    assign offer        = idle & ~write_ready_q & ~read_ready_q;
    assign write_valid  = s_axil_awvalid & s_axil_wvalid;
    assign write_accept = idle & write_ready_q & write_valid;
    assign read_accept  = idle & read_ready_q & s_axil_arvalid & ~write_accept;

    // The ready outputs come from registers, raised for one cycle in the
    // cycle after the valids are seen. A write takes its address and data in
    // the same cycle and goes ahead of a read offered in that cycle.
    assign s_axil_awready = write_ready_q;
    assign s_axil_wready  = write_ready_q;
    assign s_axil_arready = read_ready_q;

    assign s_axil_bvalid  = bvalid_q;
    assign s_axil_bresp   = bresp_error_q ? RESP_SLVERR : RESP_OKAY;
    assign s_axil_rvalid  = rvalid_q;
    assign s_axil_rresp   = rresp_error_q ? RESP_SLVERR : RESP_OKAY;
    assign s_axil_rdata   = rdata_q;

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------

    // The write address is decoded in its accept cycle, the read address in
    // the cycle after its accept, so one decoder serves both.
    logic [4:0]  access_word;
    logic [2:0]  access_group;
    logic [1:0]  access_beam;
    logic        in_regs;
    logic        core_owned;
    logic        hole;
    logic        access_error;
    logic        value_error;
    logic        write_error;
    logic        write_ok;

    assign tbl_addr  = read_pending_q ? read_addr_q : s_axil_awaddr;
    assign tbl_raddr = read_addr_q[11:2];
    assign tbl_wdata = s_axil_wdata;
    assign tbl_wr    = write_accept & tbl_hit;

    assign access_word  = tbl_addr[6:2];
    assign access_group = tbl_addr[6:4];
    assign access_beam  = tbl_addr[3:2];
    assign in_regs      = ~tbl_hit;

    assign hole       = access_group == GROUP_HOLE;
    assign core_owned = access_word == WORD_STATUS
                      | access_word == WORD_ERROR
                      | (access_group >= GROUP_FACET_COUNT & access_group <= GROUP_DISCARDED);

    // Core registers answer SLVERR while the synchronised core reset is low.
    // A read is decoded a cycle after its accept, so it takes the reset state
    // seen at the accept edge as well. The state comes from the core reset's
    // own copy for this domain, which is the same signal.
    logic core_in_reset;

    assign core_in_reset = ~core_status_n | (read_pending_q & read_core_reset_q);
    assign access_error  = tbl_hit ? tbl_error : hole | (core_owned & core_in_reset);

    // Value checks
    logic page_lines_bad;
    logic line_pixels_bad;
    logic nco_increment_bad;
    logic zone_pixels_bad;

    assign page_lines_bad    = s_axil_wdata[15:0] == 16'd0;
    assign line_pixels_bad   = s_axil_wdata[3:0] != 4'd0
                             | s_axil_wdata[12:0] == 13'd0
                             | s_axil_wdata[12:0] > 13'd5120;
    assign nco_increment_bad = s_axil_wdata[24:0] > 25'h100_0000;
    assign zone_pixels_bad   = s_axil_wdata[12:4] == 9'd0;

    always_comb begin
        value_error = 1'b0;
        case (access_word)
            WORD_PAGE_LINES:    value_error = page_lines_bad;
            WORD_LINE_PIXELS:   value_error = line_pixels_bad;
            WORD_NCO_INCREMENT: value_error = nco_increment_bad;
            WORD_ZONE_PIXELS:   value_error = zone_pixels_bad;
            default:            value_error = 1'b0;
        endcase
    end

    assign write_error = access_error | (in_regs & value_error);
    assign write_ok    = write_accept & in_regs & ~write_error;

    // ------------------------------------------------------------------------
    // Handshake registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            ready_q        <= 1'b0;
            write_ready_q  <= 1'b0;
            read_ready_q   <= 1'b0;
            bvalid_q       <= 1'b0;
            bresp_error_q  <= 1'b0;
            read_pending_q <= 1'b0;
            read_addr_q    <= 12'd0;
            read_core_reset_q <= 1'b0;
            rvalid_q       <= 1'b0;
            rresp_error_q  <= 1'b0;
        end else begin
            ready_q       <= 1'b1;
            write_ready_q <= offer & write_valid;
            read_ready_q  <= offer & ~write_valid & s_axil_arvalid;

            if (write_accept) begin
                bvalid_q      <= 1'b1;
                bresp_error_q <= write_error;
            end else if (s_axil_bready) begin
                bvalid_q <= 1'b0;
            end

            read_pending_q <= read_accept;
            if (read_accept) begin
                read_addr_q       <= s_axil_araddr;
                read_core_reset_q <= ~core_status_n;
            end

            if (read_pending_q) begin
                rvalid_q      <= 1'b1;
                rresp_error_q <= access_error;
            end else if (s_axil_rready) begin
                rvalid_q <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    logic        ctrl_run_q;
    logic [2:0]  ctrl_facets_q;
    logic [27:0] irq_enable_q;
    logic [15:0] page_lines_q;
    logic [12:0] line_pixels_q;
    logic [24:0] nco_increment_q;
    logic [19:0] bd_min_q;
    logic [19:0] bd_max_q;
    logic [12:0] zone_pixels_q;

    // These drive the core, so their reset is synchronous
    always_ff @(posedge clk_cfg) begin
        if (!rst_cfg_n) begin
            ctrl_run_q      <= 1'b0;
            ctrl_facets_q   <= 3'd0;
            page_lines_q    <= 16'd1;
            line_pixels_q   <= 13'd5120;
            nco_increment_q <= 25'h100_0000;
            bd_min_q        <= 20'd0;
            bd_max_q        <= 20'hF_FFFF;
            zone_pixels_q   <= 13'd160;
        end else if (write_ok) begin
            case (access_word)
                WORD_CTRL: begin
                    ctrl_run_q    <= s_axil_wdata[0];
                    ctrl_facets_q <= s_axil_wdata[6:4];
                end
                WORD_PAGE_LINES:    page_lines_q    <= s_axil_wdata[15:0];
                WORD_LINE_PIXELS:   line_pixels_q   <= s_axil_wdata[12:0];
                WORD_NCO_INCREMENT: nco_increment_q <= s_axil_wdata[24:0];
                WORD_BD_MIN:        bd_min_q        <= s_axil_wdata[19:0];
                WORD_BD_MAX:        bd_max_q        <= s_axil_wdata[19:0];
                WORD_ZONE_PIXELS:   zone_pixels_q   <= s_axil_wdata[12:0];
                default:            ;
            endcase
        end
    end

    always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            irq_enable_q <= 28'd0;
        end else if (write_ok && access_word == WORD_IRQ_ENABLE) begin
            irq_enable_q <= s_axil_wdata[27:0];
        end
    end

    assign ctrl_run      = ctrl_run_q;
    assign ctrl_facets   = ctrl_facets_q;
    assign page_lines    = page_lines_q;
    assign line_pixels   = line_pixels_q;
    assign nco_increment = nco_increment_q;
    assign bd_min        = bd_min_q;
    assign bd_max        = bd_max_q;
    assign zone_pixels   = zone_pixels_q;

    // ------------------------------------------------------------------------
    // Commands into the core domain
    // ------------------------------------------------------------------------

    // ERROR clears and FACET_COUNT writes are levels held for the whole
    // clk_cfg cycle after the accept, and the core applies them only at the
    // first of its two edges in that cycle. Applied again at the second edge,
    // a clear would undo an event and a write a facet step that landed at the
    // first.
    logic [27:0] command_data_q;
    logic        error_clear_q;
    logic [3:0]  facet_wr_q;
    logic        command_seen_q;
    logic        command_first;
    logic [27:0] error_clear;

    always_ff @(posedge clk_cfg) begin
        if (!rst_cfg_n) begin
            command_data_q <= 28'd0;
            error_clear_q  <= 1'b0;
            facet_wr_q     <= 4'd0;
        end else begin
            command_data_q <= s_axil_wdata[27:0];
            error_clear_q  <= write_ok & access_word == WORD_ERROR;
            for (int b = 0; b < 4; b++) begin
                facet_wr_q[b] <= write_ok & access_group == GROUP_FACET_COUNT & access_beam == 2'(b);
            end
        end
    end

    // Accepts are at least three clk_cfg cycles apart, so a held command is
    // never followed at once by the next one.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            command_seen_q <= 1'b0;
        end else begin
            command_seen_q <= error_clear_q | (|facet_wr_q);
        end
    end

    assign command_first = ~command_seen_q;
    assign error_clear   = (error_clear_q & command_first) ? command_data_q : 28'd0;
    assign facet_wr      = facet_wr_q & {4{command_first}};
    assign facet_wdata   = command_data_q[2:0];

    // ------------------------------------------------------------------------
    // Error flags (clk_core)
    // ------------------------------------------------------------------------

    logic [27:0] error_q;
    logic [27:0] error_event;

    assign error_event = {ev_line_cut, ev_line_underrun, ev_underrun, ev_bd_timeout,
                          ev_bd_early, ev_clip, ev_stream_nopage, ev_stream_tuser,
                          ev_stream_short, ev_stream_long};

    // A new event wins over a clear of the same bit. The flags and counts are
    // read in clk_cfg, so their reset is synchronous.
    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            error_q <= 28'd0;
        end else begin
            error_q <= (error_q & ~error_clear) | error_event;
        end
    end

    // ------------------------------------------------------------------------
    // Event counts (clk_core)
    // ------------------------------------------------------------------------

    logic [31:0] underrun_pixels_q  [4];
    logic [15:0] line_underruns_q   [4];
    logic [31:0] discarded_pixels_q [4];

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            for (int b = 0; b < 4; b++) begin
                underrun_pixels_q[b]  <= 32'd0;
                line_underruns_q[b]   <= 16'd0;
                discarded_pixels_q[b] <= 32'd0;
            end
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (ev_underrun[b]) begin
                    underrun_pixels_q[b] <= underrun_pixels_q[b] + 32'd1;
                end
                if (ev_line_underrun[b]) begin
                    line_underruns_q[b] <= line_underruns_q[b] + 16'd1;
                end
                if (ev_line_cut[b]) begin
                    discarded_pixels_q[b] <= discarded_pixels_q[b] + 32'(discard_count[13*b +: 13]);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic [3:0]  metal_revision;
    logic [31:0] id_value;

    lvp_revision #(.VALUE(4'h0)) u_revision (
        .revision (metal_revision)
    );

    assign id_value = {ID_DESIGN, ID_MAJOR, ID_MINOR, metal_revision};

    // The read multiplexer is steered by the registered read address alone,
    // which holds the address through the cycle after the accept.
    logic [4:0]  read_word;
    logic [2:0]  read_group;
    logic [1:0]  read_beam;
    logic        read_hit;
    logic [31:0] regs_value;

    assign read_word  = read_addr_q[6:2];
    assign read_group = read_addr_q[6:4];
    assign read_beam  = read_addr_q[3:2];
    assign read_hit   = |read_addr_q[11:7];

    always_comb begin
        regs_value = 32'd0;
        case (read_group)
            GROUP_FACET_COUNT: regs_value = {29'd0, facet_count[3*read_beam +: 3]};
            GROUP_UNDERRUNS:   regs_value = underrun_pixels_q[read_beam];
            GROUP_LINE_UNDER:  regs_value = {16'd0, line_underruns_q[read_beam]};
            GROUP_DISCARDED:   regs_value = discarded_pixels_q[read_beam];
            default: begin
                case (read_word)
                    WORD_ID:            regs_value = id_value;
                    WORD_CTRL:          regs_value = {25'd0, ctrl_facets_q, 3'd0, ctrl_run_q};
                    WORD_STATUS:        regs_value = {lines_written, 8'd0, line_active, 2'd0, printing, page_open};
                    WORD_ERROR:         regs_value = {4'd0, error_q};
                    WORD_IRQ_ENABLE:    regs_value = {4'd0, irq_enable_q};
                    WORD_RESET_STATUS:  regs_value = {31'd0, ~core_status_n};
                    WORD_PAGE_LINES:    regs_value = {16'd0, page_lines_q};
                    WORD_LINE_PIXELS:   regs_value = {19'd0, line_pixels_q};
                    WORD_NCO_INCREMENT: regs_value = {7'd0, nco_increment_q};
                    WORD_BD_MIN:        regs_value = {12'd0, bd_min_q};
                    WORD_BD_MAX:        regs_value = {12'd0, bd_max_q};
                    WORD_ZONE_PIXELS:   regs_value = {19'd0, zone_pixels_q};
                    default:            regs_value = 32'd0;
                endcase
            end
        endcase
    end

    always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            rdata_q <= 32'd0;
        end else if (read_pending_q) begin
            rdata_q <= read_hit ? tbl_rdata : regs_value;
        end
    end

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------

    logic irq_q;

    always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            irq_q <= 1'b0;
        end else begin
            irq_q <= |(error_q & irq_enable_q);
        end
    end

    assign irq = irq_q;

endmodule
