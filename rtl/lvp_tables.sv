// ============================================================================
// lvp_tables.sv : configuration tables and their read ports
// ============================================================================

module lvp_tables #(
    parameter int SEGMENTS = 16
) (
    input  logic         clk_cfg,
    input  logic         rst_cfg_n,
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         scan_en,

    // Register access (clk_cfg)
    input  logic [11:0]  tbl_addr,
    input  logic [11:2]  tbl_raddr,
    input  logic [31:0]  tbl_wdata,
    input  logic         tbl_wr,
    output logic [31:0]  tbl_rdata,
    output logic         tbl_hit,
    output logic         tbl_error,
    input  logic         page_open,

    // Beam settings
    output logic [87:0]  beam_constant,
    output logic [63:0]  beam_start_delay,

    // Shared ports (clk_core)
    input  logic [3:0]   thr_req,
    input  logic [15:0]  thr_row,
    output logic [3:0]   thr_valid,
    output logic [127:0] thr_data,
    input  logic [3:0]   prof_req,
    input  logic [23:0]  prof_index,
    output logic [3:0]   prof_valid,
    output logic [50:0]  prof_data,
    input  logic [3:0]   lin_req,
    input  logic [19:0]  lin_zone,
    output logic [3:0]   lin_valid,
    output logic [15:0]  lin_data,

    // Direct ports
    input  logic [11:0]  facet_index,
    output logic [159:0] facet_data,
    input  logic [63:0]  code_select,
    output logic [31:0]  code
);

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    localparam int REGION_BEAM_CONSTANT = 0;
    localparam int REGION_START_DELAY   = 1;
    localparam int REGION_PULSE_CODE    = 2;
    localparam int REGION_LINEARITY     = 3;
    localparam int REGION_FACET         = 4;
    localparam int REGION_THRESHOLD     = 5;
    localparam int REGION_PROFILE       = 6;

    function automatic logic [6:0] decode_region(input logic [11:3] word);
        logic [6:0] region;
        region[REGION_BEAM_CONSTANT] = word[11:4] == 8'h08;
        region[REGION_START_DELAY]   = word[11:4] == 8'h09;
        region[REGION_PULSE_CODE]    = word[11:6] == 6'h04;
        region[REGION_LINEARITY]     = word[11:6] == 6'h08;
        region[REGION_FACET]         = word[11:6] == 6'h0A;
        region[REGION_THRESHOLD]     = word[11:8] == 4'h4;
        region[REGION_PROFILE]       = word[11] & word[10:3] < 8'(SEGMENTS);
        return region;
    endfunction

    logic [6:0] access_region;
    logic [6:0] read_region;
    logic       write_locked;

    assign access_region = decode_region(tbl_addr[11:3]);
    assign tbl_hit       = |tbl_addr[11:7];

    // Read data is decoded from the registered read address alone, so no
    // path runs from the write address pins through the read multiplexer.
    assign read_region   = decode_region(tbl_raddr[11:3]);

    // Beam constants and the profile are frozen while a page is open
    assign write_locked = page_open & (access_region[REGION_BEAM_CONSTANT] | access_region[REGION_PROFILE]);
    assign tbl_error    = tbl_hit & (~|access_region | (tbl_wr & write_locked));

    // ------------------------------------------------------------------------
    // Commit stage
    // ------------------------------------------------------------------------

    // An accepted write lands one clk_cfg edge later, from registered address
    // and data, so no gated register takes its data straight from the pins.
    // A cycle-based simulator can run a gated clock after the testbench has
    // moved the pins at the same edge, and the write would then be lost.
    logic        commit_q;
    logic [11:2] commit_addr_q;
    logic [31:0] commit_data_q;
    logic [6:0]  commit_region;
    logic        commit_word1;

    always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            commit_q      <= 1'b0;
            commit_addr_q <= 10'd0;
            commit_data_q <= 32'd0;
        end else begin
            commit_q      <= tbl_wr & ~tbl_error;
            commit_addr_q <= tbl_addr[11:2];
            commit_data_q <= tbl_wdata;
        end
    end

    assign commit_region = commit_q ? decode_region(commit_addr_q[11:3]) : 7'd0;
    assign commit_word1  = commit_addr_q[2];

    // ------------------------------------------------------------------------
    // Table reset
    // ------------------------------------------------------------------------

    // The words feed clk_core, so they are cleared at a clk_cfg edge rather
    // than asynchronously. During reset every gate opens and the shared write
    // data and stages read as zero, which costs one gate a bit of the shared
    // data instead of one a bit of every word.
    logic        clear;
    logic [31:0] word_data;
    logic [15:0] facet_stage_data;
    logic [21:0] profile_stage_data;

    assign clear     = ~rst_cfg_n;
    assign word_data = clear ? 32'd0 : commit_data_q;

    // ------------------------------------------------------------------------
    // Beam constants and start delays
    // ------------------------------------------------------------------------

    for (genvar b = 0; b < 4; b++) begin : g_beam
        lvp_table_word #(.WIDTH(22)) u_constant (
            .clk         (clk_cfg),
            .enable      (clear | commit_region[REGION_BEAM_CONSTANT] & commit_addr_q[3:2] == 2'(b)),
            .test_enable (scan_en),
            .d           (word_data[21:0]),
            .q           (beam_constant[22*b +: 22])
        );

        lvp_table_word #(.WIDTH(16)) u_start_delay (
            .clk         (clk_cfg),
            .enable      (clear | commit_region[REGION_START_DELAY] & commit_addr_q[3:2] == 2'(b)),
            .test_enable (scan_en),
            .d           (word_data[15:0]),
            .q           (beam_start_delay[16*b +: 16])
        );
    end

    // ------------------------------------------------------------------------
    // Pulse-code and linearity tables, 16 words each
    // ------------------------------------------------------------------------

    logic [511:0] pulse_code_table;
    logic [511:0] linearity_table;

    for (genvar i = 0; i < 16; i++) begin : g_word16
        lvp_table_word #(.WIDTH(32)) u_pulse_code (
            .clk         (clk_cfg),
            .enable      (clear | commit_region[REGION_PULSE_CODE] & commit_addr_q[5:2] == 4'(i)),
            .test_enable (scan_en),
            .d           (word_data),
            .q           (pulse_code_table[32*i +: 32])
        );

        lvp_table_word #(.WIDTH(32)) u_linearity (
            .clk         (clk_cfg),
            .enable      (clear | commit_region[REGION_LINEARITY] & commit_addr_q[5:2] == 4'(i)),
            .test_enable (scan_en),
            .d           (word_data),
            .q           (linearity_table[32*i +: 32])
        );
    end

    // ------------------------------------------------------------------------
    // Threshold matrix, 64 words
    // ------------------------------------------------------------------------

    logic [2047:0] threshold_table;

    for (genvar i = 0; i < 64; i++) begin : g_threshold
        lvp_table_word #(.WIDTH(32)) u_word (
            .clk         (clk_cfg),
            .enable      (clear | commit_region[REGION_THRESHOLD] & commit_addr_q[7:2] == 6'(i)),
            .test_enable (scan_en),
            .d           (word_data),
            .q           (threshold_table[32*i +: 32])
        );
    end

    // ------------------------------------------------------------------------
    // Facet table, staged start delay then whole entry
    // ------------------------------------------------------------------------

    // Entry layout {trim[23:0], start_delay[15:0]}
    logic [15:0]  facet_stage;
    logic [319:0] facet_table;

    assign facet_stage_data = clear ? 16'd0 : facet_stage;

    lvp_table_word #(.WIDTH(16)) u_facet_stage (
        .clk         (clk_cfg),
        .enable      (clear | commit_region[REGION_FACET] & ~commit_word1),
        .test_enable (scan_en),
        .d           (word_data[15:0]),
        .q           (facet_stage)
    );

    for (genvar i = 0; i < 8; i++) begin : g_facet
        lvp_table_word #(.WIDTH(40)) u_entry (
            .clk         (clk_cfg),
            .enable      (clear | commit_region[REGION_FACET] & commit_word1 & commit_addr_q[5:3] == 3'(i)),
            .test_enable (scan_en),
            .d           ({word_data[23:0], facet_stage_data}),
            .q           (facet_table[40*i +: 40])
        );
    end

    // ------------------------------------------------------------------------
    // Profile, staged start offset then whole entry
    // ------------------------------------------------------------------------

    // Entry layout {start_column[12:0], slope[15:0], start_offset[21:0]},
    // which is word 1 bits 28:0 above the staged word 0.
    logic [21:0]            profile_stage;
    logic [51*SEGMENTS-1:0] profile_table;
    logic [51*64-1:0]       profile_padded;

    assign profile_stage_data = clear ? 22'd0 : profile_stage;

    lvp_table_word #(.WIDTH(22)) u_profile_stage (
        .clk         (clk_cfg),
        .enable      (clear | commit_region[REGION_PROFILE] & ~commit_word1),
        .test_enable (scan_en),
        .d           (word_data[21:0]),
        .q           (profile_stage)
    );

    for (genvar k = 0; k < SEGMENTS; k++) begin : g_profile
        lvp_table_word #(.WIDTH(51)) u_entry (
            .clk         (clk_cfg),
            .enable      (clear | commit_region[REGION_PROFILE] & commit_word1 & commit_addr_q[8:3] == 6'(k)),
            .test_enable (scan_en),
            .d           ({word_data[28:0], profile_stage_data}),
            .q           (profile_table[51*k +: 51])
        );
    end

    // Indexes past SEGMENTS read as zero, an entry that is never reached
    assign profile_padded = {{(51*(64-SEGMENTS)){1'b0}}, profile_table};

    // ------------------------------------------------------------------------
    // Read-back
    // ------------------------------------------------------------------------

    // Word 0 of a wide entry reads the committed field, not the stage
    logic [39:0] facet_read;
    logic [50:0] profile_read;
    logic        is_word1;

    assign facet_read   = facet_table[40*tbl_raddr[5:3] +: 40];
    assign profile_read = profile_padded[51*tbl_raddr[8:3] +: 51];
    assign is_word1     = tbl_raddr[2];

    assign tbl_rdata = ({32{read_region[REGION_BEAM_CONSTANT]}} & {10'd0, beam_constant[22*tbl_raddr[3:2] +: 22]})
                     | ({32{read_region[REGION_START_DELAY]}}   & {16'd0, beam_start_delay[16*tbl_raddr[3:2] +: 16]})
                     | ({32{read_region[REGION_PULSE_CODE]}}    & pulse_code_table[32*tbl_raddr[5:2] +: 32])
                     | ({32{read_region[REGION_LINEARITY]}}     & linearity_table[32*tbl_raddr[5:2] +: 32])
                     | ({32{read_region[REGION_THRESHOLD]}}     & threshold_table[32*tbl_raddr[7:2] +: 32])
                     | ({32{read_region[REGION_FACET] & ~is_word1}}   & {16'd0, facet_read[15:0]})
                     | ({32{read_region[REGION_FACET] & is_word1}}    & {8'd0, facet_read[39:16]})
                     | ({32{read_region[REGION_PROFILE] & ~is_word1}} & {10'd0, profile_read[21:0]})
                     | ({32{read_region[REGION_PROFILE] & is_word1}}  & {3'd0, profile_read[50:22]});

    // ------------------------------------------------------------------------
    // Shared ports (clk_core)
    // ------------------------------------------------------------------------

    logic [3:0] threshold_pick;
    logic [5:0] profile_pick;
    logic [4:0] linearity_pick;

    lvp_table_port #(.INDEX_WIDTH(4), .DATA_WIDTH(128)) u_threshold_port (
        .clk     (clk_core),
        .rst_n   (rst_core_n),
        .request (thr_req),
        .index   (thr_row),
        .pick    (threshold_pick),
        .entry   (threshold_table[128*threshold_pick +: 128]),
        .valid   (thr_valid),
        .data    (thr_data)
    );

    lvp_table_port #(.INDEX_WIDTH(6), .DATA_WIDTH(51)) u_profile_port (
        .clk     (clk_core),
        .rst_n   (rst_core_n),
        .request (prof_req),
        .index   (prof_index),
        .pick    (profile_pick),
        .entry   (profile_padded[51*profile_pick +: 51]),
        .valid   (prof_valid),
        .data    (prof_data)
    );

    lvp_table_port #(.INDEX_WIDTH(5), .DATA_WIDTH(16)) u_linearity_port (
        .clk     (clk_core),
        .rst_n   (rst_core_n),
        .request (lin_req),
        .index   (lin_zone),
        .pick    (linearity_pick),
        .entry   (linearity_table[16*linearity_pick +: 16]),
        .valid   (lin_valid),
        .data    (lin_data)
    );

    // ------------------------------------------------------------------------
    // Direct ports
    // ------------------------------------------------------------------------

    // A pulse code is selected by two one-hot halves of its index, the
    // high half in bits 15:8 of each beam's select and the low half below.
    for (genvar b = 0; b < 4; b++) begin : g_direct
        logic [7:0] code_row [8];

        assign facet_data[40*b +: 40] = facet_table[40*facet_index[3*b +: 3] +: 40];

        always_comb begin
            code[8*b +: 8] = 8'd0;
            for (int high = 0; high < 8; high++) begin
                code_row[high] = 8'd0;
                for (int low = 0; low < 8; low++) begin
                    code_row[high] |= {8{code_select[16*b + low]}} & pulse_code_table[8*(8*high + low) +: 8];
                end
                code[8*b +: 8] |= {8{code_select[16*b + 8 + high]}} & code_row[high];
            end
        end
    end

endmodule
