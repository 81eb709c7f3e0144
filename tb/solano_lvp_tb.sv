// ============================================================================
// solano_lvp_tb.sv : self-checking top-level testbench of solano_lvp
// ============================================================================
`timescale 1ns/1ps

// Conditions are polled once per clk_core edge, which is far cheaper than
// wait() on expressions over large arrays.
`define WAIT_FOR(condition) while (!(condition)) @(posedge clk_core)

module solano_lvp_tb;
  import lvp_tb_pkg::*;

  localparam int     BEAMS       = 4;
  localparam int     MAX_LINES   = 64;
  localparam int     MAX_WORDS   = 320;
  localparam int     MAX_PIXELS  = 5120;
  localparam int     MAX_SCANS   = MAX_LINES / 4 + 1;
  localparam longint NEVER       = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam longint FULL        = 64'd16777216;
  localparam real    SAMPLE_LEAD = 0.5;

  // tracked state bits
  localparam int T_PAGE_OPEN  = 0;
  localparam int T_PRINTING   = 1;
  localparam int T_ACTIVE     = 2;
  localparam int T_CORE_RESET = 6;
  localparam int T_FACET      = 7;
  localparam int T_RUN        = 11;

  typedef struct {
    longint first;
    longint last;
    bit     maybe;
    int     amount;
  } event_t;

  typedef struct {
    longint seen;
    longint decided;
    int     phase;
    int     index;
    int     serial;
    int     column;
    int     line;
    bit     first_full;
    bit     line_end;
    longint clip_from;
  } strobe_t;

  typedef struct {
    longint at;
    int     value;
  } change_t;

  typedef struct {
    logic [31:0] data;
    bit          last;
    bit          user;
  } beat_t;

  typedef struct {
    longint rise;
    int     width;
  } pulse_t;

  typedef struct {
    int          kind;
    logic [11:0] waddr;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic [11:0] raddr;
    int          hold;
    int          aw_lag;
    int          w_lag;
    bit          withdraw;
    bit          raw;
    int          want;
    logic [31:0] need_mask;
    logic [31:0] need_value;
    string       note;
    int          id;
  } axi_req_t;

  localparam int AX_WRITE = 0;
  localparam int AX_READ  = 1;
  localparam int AX_BOTH  = 2;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk_core;
  logic        clk_cfg;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  wire         s_axis_tready;
  wire  [3:0]  ldi_strobe;
  wire  [19:0] ldi_phase;
  wire  [31:0] ldi_code;
  logic [3:0]  beam_detect;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready;
  wire         irq;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  logic        test_mode;

  solano_lvp dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tready  (s_axis_tready),
    .ldi_strobe     (ldi_strobe),
    .ldi_phase      (ldi_phase),
    .ldi_code       (ldi_code),
    .beam_detect    (beam_detect),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .test_mode      (test_mode)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string  test_name;
  real    period_ns;
  longint cyc;
  longint cycle_limit;
  int     mismatches;
  int     stimulus_faults;
  int     ready_moves;
  bit     allow_underrun;
  bit     ready_required;
  bit     trace;

  function automatic void note(string text);
    if (trace)
      $display("[cycle %0d] %s", cyc + 1, text);
  endfunction

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= 60)
      $display("[cycle %0d] MISMATCH %s", cyc + 1, text);
  endfunction

  // A stimulus fault is a bench schedule that lets the specification allow
  // more than one outcome, so it fails the run instead of guessing.
  function automatic void stimulus_fault(string text);
    stimulus_faults++;
    if (stimulus_faults <= 20)
      $display("[cycle %0d] STIMULUS %s", cyc + 1, text);
  endfunction

  // ==========================================================================
  // Configuration mirror
  // ==========================================================================

  int          segments;
  logic [31:0] m_ctrl;
  logic [31:0] m_irq_enable;
  logic [31:0] m_page_lines;
  logic [31:0] m_line_pixels;
  logic [31:0] m_nco;
  logic [31:0] m_bd_min;
  logic [31:0] m_bd_max;
  logic [31:0] m_zone;
  logic [31:0] m_beam_constant [BEAMS];
  logic [31:0] m_beam_delay    [BEAMS];
  logic [31:0] m_pulse         [16];
  logic [31:0] m_pulse_prev    [16];
  logic [31:0] m_linearity     [16];
  logic [31:0] m_facet_delay   [8];
  logic [31:0] m_facet_trim    [8];
  logic [31:0] m_facet_stage;
  logic [31:0] m_threshold     [64];
  logic [31:0] m_profile0      [48];
  logic [31:0] m_profile1      [48];
  logic [31:0] m_profile_stage;

  longint      at_pulse        [16];
  longint      at_linearity    [16];
  longint      at_facet        [8];
  longint      at_threshold    [64];
  longint      at_beam_delay   [BEAMS];
  longint      at_facet_count  [BEAMS];
  longint      at_ctrl;
  longint      at_page_cfg;

  function automatic void mirror_reset(longint at);
    m_ctrl        = 32'h0;
    m_irq_enable  = 32'h0;
    m_page_lines  = 32'h1;
    m_line_pixels = 32'h1400;
    m_nco         = ONE;
    m_bd_min      = 32'h0;
    m_bd_max      = 32'h000F_FFFF;
    m_zone        = 32'hA0;
    m_facet_stage   = 32'h0;
    m_profile_stage = 32'h0;
    // only entries that change count as written
    for (int i = 0; i < BEAMS; i++) begin
      m_beam_constant[i] = 32'h0;
      if (m_beam_delay[i] !== 32'h0)
        at_beam_delay[i] = at;
      m_beam_delay[i] = 32'h0;
    end
    for (int i = 0; i < 16; i++) begin
      if (m_pulse[i] !== 32'h0) begin
        m_pulse_prev[i] = m_pulse[i];
        at_pulse[i]     = at;
      end
      m_pulse[i] = 32'h0;
      if (m_linearity[i] !== 32'h0)
        at_linearity[i] = at;
      m_linearity[i] = 32'h0;
    end
    for (int i = 0; i < 8; i++) begin
      if (m_facet_delay[i] !== 32'h0 || m_facet_trim[i] !== 32'h0)
        at_facet[i] = at;
      m_facet_delay[i] = 32'h0;
      m_facet_trim[i]  = 32'h0;
    end
    for (int i = 0; i < 64; i++) begin
      if (m_threshold[i] !== 32'h0)
        at_threshold[i] = at;
      m_threshold[i] = 32'h0;
    end
    for (int i = 0; i < 48; i++) begin
      m_profile0[i] = 32'h0;
      m_profile1[i] = 32'h0;
    end
    at_ctrl     = at;
    at_page_cfg = at;
    track_set(T_RUN, at, 0);
  endfunction

  function automatic logic [15:0] linearity_entry(int zone_index);
    return m_linearity[zone_index / 2][16 * (zone_index % 2) +: 16];
  endfunction

  function automatic logic [7:0] threshold_entry(int row, int column);
    return m_threshold[row * 4 + column / 4][8 * (column % 4) +: 8];
  endfunction

  // ==========================================================================
  // Tracked state and events
  // ==========================================================================

  // Arrays of queues are sized to powers of two: in Verilator 5.046 a
  // push_back through a variable index into any other size is lost.
  change_t track        [16][$];
  event_t  error_events [32][$];
  event_t  count_events [16][$];

  function automatic void track_set(int id, longint at, int value);
    int last_value;
    last_value = (track[id].size() == 0) ? 0 : track[id][track[id].size() - 1].value;
    if (track[id].size() == 0 || last_value != value)
      track[id].push_back('{at: at, value: value});
    if (track[id].size() > 16)
      void'(track[id].pop_front());
  endfunction

  // Value at a cycle, or -1 when a change lies within the margin of it.
  function automatic int track_at(int id, longint at, int margin);
    int value;
    value = 0;
    for (int i = 0; i < track[id].size(); i++) begin
      if (track[id][i].at <= at - margin)
        value = track[id][i].value;
      else if (track[id][i].at <= at + margin)
        return -1;
    end
    return value;
  endfunction

  function automatic void error_event(int index, longint first, longint last, bit maybe = 1'b0);
    error_events[index].push_back('{first: first, last: last, maybe: maybe, amount: 1});
  endfunction

  function automatic void count_event(int kind, int beam, longint first, longint last, int amount, bit maybe = 1'b0);
    count_events[kind * BEAMS + beam].push_back('{first: first, last: last, maybe: maybe, amount: amount});
  endfunction

  // 1 or 0 when the bit is certain at the cycle, else -1
  function automatic int error_expect(int index, longint at);
    bit sure;
    bit possible;
    sure     = 1'b0;
    possible = 1'b0;
    for (int i = 0; i < error_events[index].size(); i++) begin
      if (error_events[index][i].first <= at + 3)
        possible = 1'b1;
      if (!error_events[index][i].maybe && error_events[index][i].last <= at - 3)
        sure = 1'b1;
    end
    if (sure) return 1;
    if (!possible) return 0;
    return -1;
  endfunction

  // Events wholly before the clear are gone, and events that overlap it may be.
  function automatic void error_clear(int index, longint at);
    event_t kept [$];
    for (int i = 0; i < error_events[index].size(); i++) begin
      if (error_events[index][i].last < at)
        continue;
      if (error_events[index][i].first <= at + 4)
        error_events[index][i].maybe = 1'b1;
      kept.push_back(error_events[index][i]);
    end
    error_events[index] = kept;
  endfunction

  function automatic void count_range(int kind, int beam, longint at, output longint low, output longint high);
    low  = 0;
    high = 0;
    for (int i = 0; i < count_events[kind * BEAMS + beam].size(); i++) begin
      if (!count_events[kind * BEAMS + beam][i].maybe && count_events[kind * BEAMS + beam][i].last <= at - 3)
        low += count_events[kind * BEAMS + beam][i].amount;
      if (count_events[kind * BEAMS + beam][i].first <= at + 3)
        high += count_events[kind * BEAMS + beam][i].amount;
    end
  endfunction

  function automatic longint count_total(int kind, int beam);
    longint total;
    total = 0;
    for (int i = 0; i < count_events[kind * BEAMS + beam].size(); i++)
      total += count_events[kind * BEAMS + beam][i].amount;
    return total;
  endfunction

  // ==========================================================================
  // Page, line writer and ring model
  // ==========================================================================

  bit          pg_open;
  int          pg_id;
  int          pages_ended;
  int          pg_lines;
  int          pg_words;
  int          pg_pixels;
  int          pg_scans;
  bit          pg_printing;
  longint      pg_open_at;
  logic [31:0] pg_data [MAX_LINES][MAX_WORDS];
  longint      line_min [MAX_LINES];
  longint      line_max [MAX_LINES];
  bit          scan_decided [MAX_SCANS];
  bit          scan_prints  [MAX_SCANS];
  int          wr_line;
  int          wr_word;
  bit          wr_drop;
  bit          wr_held;
  beat_t       held_beat;
  int          beats_accepted;
  longint      last_beat_at;

  // ==========================================================================
  // Beam model
  // ==========================================================================

  bit         bd_ever       [BEAMS];
  longint     bd_last       [BEAMS];
  longint     bd_credit     [BEAMS];
  int         bd_timeouts   [BEAMS];
  longint     last_arrival  [BEAMS];
  int         facet         [BEAMS];
  longint     arrivals      [BEAMS][$];
  int         scans_started [BEAMS];
  int         scans_ended   [BEAMS];
  longint     scan_end_at   [BEAMS][MAX_SCANS];
  longint     scan_start_at [BEAMS];
  bit         live          [BEAMS];
  int         live_scan     [BEAMS];
  longint     nco_first     [BEAMS];
  longint     nco_acc       [BEAMS];
  longint     nco_inc       [BEAMS];
  int         strobes       [BEAMS];
  int         line_pixels   [BEAMS];
  logic [23:0] line_trim    [BEAMS];
  int         zone          [BEAMS];
  longint     zone_start    [BEAMS][33];
  int         serial        [BEAMS];
  int         line_of       [BEAMS];
  longint     line_start    [BEAMS];
  longint     line_end_at   [BEAMS];
  int         line_delay    [BEAMS];
  bit         line_clip     [BEAMS];
  bit         line_clip_maybe [BEAMS];
  int         line_clip_column [BEAMS];
  int         clip_serial   [BEAMS];
  logic [1:0] pix           [BEAMS][MAX_PIXELS];
  strobe_t    expected      [BEAMS][$];
  int         lost_serial   [BEAMS];
  int         lost_column   [BEAMS];
  bit         cut_pending   [BEAMS];
  longint     cut_at        [BEAMS];
  int         cut_before    [BEAMS];
  int         cut_pixels    [BEAMS];
  bit         cut_clip      [BEAMS];
  int         lines_printed [BEAMS];
  // Edges at the window's limits are judged exactly (specification, section
  // 6.1) while exact_window is set, and a level held high through a core reset
  // is an edge first sampled at edge 3 after the release (section 2).
  bit         exact_window;
  longint     bd_release_arrival [BEAMS];
  // FACET_COUNT writes next to an edge of their beam are judged to the cycle
  // while exact_commands is set (Solano-LVP interface, sections 4 and 6).
  bit         exact_commands;

  // pin statistics
  longint     st_good;
  longint     st_active;
  longint     st_underruns;
  longint     st_lines;
  longint     st_last_good;
  int         st_serial     [BEAMS];
  longint     st_first      [BEAMS];
  longint     st_last       [BEAMS];
  longint     st_line_good  [BEAMS];
  bit         st_open       [BEAMS];
  int         latency_checks;

  // resets
  longint     judge_from;
  bit         core_in_reset;
  longint     core_assert_due;
  longint     core_assert_at;
  longint     core_release_at;
  bit         cfg_in_reset;
  longint     cfg_assert_due;
  longint     cfg_release_at;

  // stream and beam-detect drivers
  beat_t      stream_q [$];
  bit         stream_presented;
  bit         stream_in_reset;
  int         stream_gap;
  int         stream_idle;
  pulse_t     bd_pulses [BEAMS][$];
  bit         bd_level  [BEAMS];

  // register master
  axi_req_t    axi_q [$];
  bit          ax_busy;
  axi_req_t    ax_cur;
  bit          ax_w_pending;
  bit          ax_addr_done;
  bit          ax_data_done;
  bit          ax_r_pending;
  bit          ax_b_wait;
  bit          ax_r_wait;
  bit          ax_b_seen;
  bit          ax_r_seen;
  longint      ax_w_at;
  longint      ax_r_at;
  longint      ax_start;
  int          ax_w_expect;
  int          ax_hold_left;
  logic [1:0]  ax_b_first;
  logic [31:0] ax_r_first_data;
  logic [1:0]  ax_r_first_resp;
  int          ax_done;
  int          ax_next_id;
  logic [31:0] ax_rdata  [int];
  logic [1:0]  ax_rresp  [int];
  logic [1:0]  ax_bresp  [int];
  bit          ax_aborted [int];
  longint      ax_accept_at [int];

  // expected handshake of the slave
  bit          slave_write_ready;
  bit          slave_read_ready;
  bit          slave_read_pending;
  realtime     cfg_rise_at;

  // ==========================================================================
  // Clocks and the sampling grid
  // ==========================================================================

  // The register master changes its inputs between clk_cfg edges, so a ready
  // output that moves at any other time than a rising edge follows them
  // through logic.
  always @(s_axil_awready, s_axil_wready, s_axil_arready)
    if (cyc + 1 >= judge_from && $realtime != cfg_rise_at) begin
      ready_moves++;
      mismatch($sformatf("ready stability: awready %b wready %b arready %b changed at %0.3f ns, between clk_cfg edges",
                         s_axil_awready, s_axil_wready, s_axil_arready, $realtime));
    end

  // Both clocks come from one loop, so clk_cfg rises with every second
  // clk_core edge. Outputs are sampled just before each rising edge and
  // inputs change at the falling edge of clk_core.
  initial begin
    clk_core = 1'b0;
    clk_cfg  = 1'b0;
    cyc      = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 13.333;
    forever begin
      #(period_ns / 2.0 - SAMPLE_LEAD);
      sample_step();
      #(SAMPLE_LEAD);
      cyc      = cyc + 1;
      if (!cyc[0])
        cfg_rise_at = $realtime;
      clk_core = 1'b1;
      clk_cfg  = ~cyc[0];
      #(period_ns / 2.0);
      clk_core = 1'b0;
      drive_step();
    end
  end

  function automatic void sample_step();
    longint e;
    e = cyc + 1;
    watch_resets(e);
    if (e < judge_from)
      return;
    check_known(e);
    check_pins(e);
    ready_check(e);
    stream_sample(e);
    for (int b = 0; b < BEAMS; b++)
      beam_step(b, e);
    if (e % 2 == 0)
      axi_sample(e);
    if (e > cycle_limit) begin
      $display("[cycle %0d] watchdog: run still going after %0d cycles (pages opened %0d, ended %0d)", e, cycle_limit, pg_id, pages_ended);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void drive_step();
    longint e;
    e = cyc + 1;
    stream_drive();
    bd_drive(e);
    if (e % 2 == 0)
      axi_drive(e);
  endfunction

  // ==========================================================================
  // Initial state
  // ==========================================================================

  // Every variable is set here, because gate-level runs start the bench
  // from random values and from all ones.
  function automatic void init_state();
    mismatches      = 0;
    stimulus_faults = 0;
    ready_moves     = 0;
    allow_underrun  = 1'b0;
    ready_required  = 1'b0;
    exact_window    = 1'b0;
    exact_commands  = 1'b0;
    segments        = 48;
    cycle_limit     = 200000;
    judge_from      = NEVER;

    for (int i = 0; i < 16; i++) begin
      track[i].delete();
      count_events[i].delete();
      m_pulse[i]      = 32'h0;
      m_pulse_prev[i] = 32'h0;
      m_linearity[i]  = 32'h0;
      at_pulse[i]     = -100;
      at_linearity[i] = -100;
    end
    for (int i = 0; i < 32; i++)
      error_events[i].delete();
    for (int i = 0; i < 8; i++) begin
      m_facet_delay[i] = 32'h0;
      m_facet_trim[i]  = 32'h0;
      at_facet[i]      = -100;
    end
    for (int i = 0; i < 64; i++) begin
      m_threshold[i]  = 32'h0;
      at_threshold[i] = -100;
    end
    for (int i = 0; i < BEAMS; i++) begin
      m_beam_delay[i]   = 32'h0;
      at_beam_delay[i]  = -100;
      at_facet_count[i] = -100;
    end
    mirror_reset(-100);
    track_set(T_CORE_RESET, 0, 1);

    pg_open        = 1'b0;
    pg_id          = 0;
    pages_ended    = 0;
    pg_lines       = 0;
    pg_words       = 0;
    pg_pixels      = 0;
    pg_scans       = 0;
    pg_printing    = 1'b0;
    pg_open_at     = -100;
    wr_line        = 0;
    wr_word        = 0;
    wr_drop        = 1'b0;
    wr_held        = 1'b0;
    held_beat      = '{data: 32'h0, last: 1'b0, user: 1'b0};
    beats_accepted = 0;
    last_beat_at   = -100;
    for (int i = 0; i < MAX_LINES; i++) begin
      line_min[i] = NEVER;
      line_max[i] = NEVER;
      for (int w = 0; w < MAX_WORDS; w++)
        pg_data[i][w] = 32'h0;
    end
    for (int k = 0; k < MAX_SCANS; k++) begin
      scan_decided[k] = 1'b0;
      scan_prints[k]  = 1'b0;
    end

    for (int b = 0; b < BEAMS; b++) begin
      bd_ever[b]         = 1'b0;
      bd_last[b]         = 0;
      bd_credit[b]       = 0;
      bd_timeouts[b]     = 0;
      lost_serial[b]     = -1;
      lost_column[b]     = -1;
      last_arrival[b]    = -100;
      facet[b]           = 0;
      arrivals[b].delete();
      scans_started[b]   = 0;
      scans_ended[b]     = 0;
      scan_start_at[b]   = -100;
      live[b]            = 1'b0;
      live_scan[b]       = 0;
      nco_first[b]       = 0;
      nco_acc[b]         = 0;
      nco_inc[b]         = 0;
      strobes[b]         = 0;
      line_pixels[b]     = 0;
      line_trim[b]       = 24'h0;
      zone[b]            = 0;
      serial[b]          = 0;
      line_of[b]         = 0;
      line_start[b]      = 0;
      line_end_at[b]     = -100;
      line_delay[b]      = 0;
      line_clip[b]       = 1'b0;
      line_clip_maybe[b] = 1'b0;
      line_clip_column[b] = -1;
      clip_serial[b]     = -1;
      expected[b].delete();
      cut_pending[b]     = 1'b0;
      cut_at[b]          = 0;
      cut_before[b]      = 0;
      cut_pixels[b]      = 0;
      cut_clip[b]        = 1'b0;
      lines_printed[b]   = 0;
      st_serial[b]       = 0;
      st_first[b]        = 0;
      st_last[b]         = 0;
      st_line_good[b]    = 0;
      st_open[b]         = 1'b0;
      bd_pulses[b].delete();
      bd_level[b]        = 1'b0;
      bd_release_arrival[b] = -100;
      for (int k = 0; k < MAX_SCANS; k++)
        scan_end_at[b][k] = NEVER;
      for (int z = 0; z < 33; z++)
        zone_start[b][z] = 0;
      for (int c = 0; c < MAX_PIXELS; c++)
        pix[b][c] = 2'b00;
    end
    st_good        = 0;
    st_active      = 0;
    st_underruns   = 0;
    st_lines       = 0;
    st_last_good   = 0;
    latency_checks = 0;

    core_in_reset    = 1'b1;
    core_assert_due  = NEVER;
    core_assert_at   = 0;
    core_release_at  = NEVER;
    cfg_in_reset     = 1'b1;
    cfg_assert_due   = NEVER;
    cfg_release_at   = NEVER;
    stream_q.delete();
    stream_presented = 1'b0;
    stream_gap       = 0;
    stream_idle      = 0;

    axi_q.delete();
    ax_busy      = 1'b0;
    ax_cur       = '{kind: AX_READ, waddr: 12'h0, wdata: 32'h0, wstrb: 4'hF, raddr: 12'h0, hold: 0, aw_lag: 0,
                     w_lag: 0, withdraw: 1'b0, raw: 1'b0, want: -1, need_mask: 32'h0, need_value: 32'h0, note: "", id: 0};
    ax_w_pending = 1'b0;
    ax_addr_done = 1'b0;
    ax_data_done = 1'b0;
    ax_r_pending = 1'b0;
    ax_b_wait    = 1'b0;
    ax_r_wait    = 1'b0;
    ax_b_seen    = 1'b0;
    ax_r_seen    = 1'b0;
    ax_w_at      = 0;
    ax_r_at      = 0;
    ax_start     = 0;
    ax_w_expect  = -1;
    ax_hold_left = 0;
    ax_b_first   = 2'b00;
    ax_r_first_data = 32'h0;
    ax_r_first_resp = 2'b00;
    ax_done      = 0;
    ax_next_id   = 0;
    ax_rdata.delete();
    ax_rresp.delete();
    ax_bresp.delete();
    ax_aborted.delete();
    ax_accept_at.delete();
    slave_write_ready  = 1'b0;
    slave_read_ready   = 1'b0;
    slave_read_pending = 1'b0;
    cfg_rise_at        = 0.0;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A domain enters reset two edges of its own clock after the port falls,
  // and leaves it two edges after the port rises.
  function automatic void watch_resets(longint e);
    if (!rst_core_n && !core_in_reset && core_assert_due == NEVER)
      core_assert_due = e + 2;
    if (!rst_cfg_n && !cfg_in_reset && cfg_assert_due == NEVER)
      cfg_assert_due = ((e % 2 == 0) ? e : e + 1) + 3;

    if (core_assert_due != NEVER && e >= core_assert_due) begin
      note("core reset asserted");
      core_in_reset   = 1'b1;
      core_assert_due = NEVER;
      core_assert_at  = e;
      core_reset_model(e);
    end else if (rst_core_n && core_in_reset) begin
      note("core reset released");
      core_in_reset   = 1'b0;
      core_release_at = e;
      if (judge_from == NEVER)
        judge_from = e;
      for (int b = 0; b < BEAMS; b++)
        if (bd_level[b] && exact_window) begin
          arrivals[b].push_back(e + 4);
          bd_release_arrival[b] = e + 4;
        end
      track_set(T_CORE_RESET, e + 2, 0);
    end

    if (cfg_assert_due != NEVER && e >= cfg_assert_due) begin
      note("configuration reset asserted");
      cfg_in_reset   = 1'b1;
      cfg_assert_due = NEVER;
      cfg_reset_model(e);
    end else if (rst_cfg_n && cfg_in_reset) begin
      cfg_in_reset   = 1'b0;
      cfg_release_at = (e % 2 == 0) ? e : e + 1;
    end
  endfunction

  function automatic void core_reset_model(longint e);
    strobe_t kept [$];
    pg_open     = 1'b0;
    pg_printing = 1'b0;
    wr_line     = 0;
    wr_word     = 0;
    wr_drop     = 1'b0;
    wr_held     = 1'b0;
    track_set(T_PAGE_OPEN, e, 0);
    track_set(T_PRINTING, e, 0);
    track_set(T_CORE_RESET, e, 1);
    for (int b = 0; b < BEAMS; b++) begin
      bd_ever[b]     = 1'b0;
      bd_credit[b]   = 0;
      facet[b]       = 0;
      live[b]        = 1'b0;
      cut_pending[b] = 1'b0;
      at_facet_count[b] = e;
      track_set(T_ACTIVE + b, e, 0);
      track_set(T_FACET + b, e, 0);
      kept.delete();
      for (int i = 0; i < expected[b].size(); i++)
        if (expected[b][i].seen < e)
          kept.push_back(expected[b][i]);
      expected[b] = kept;
      arrivals[b].delete();
      stats_close(b);
      for (int kind = 0; kind < 3; kind++)
        count_events[kind * BEAMS + b].delete();
    end
    for (int i = 0; i < ERROR_BITS; i++)
      error_events[i].delete();
    stream_q.delete();
    stream_presented = 1'b0;
    stream_idle      = 0;
  endfunction

  function automatic void cfg_reset_model(longint e);
    mirror_reset(e);
    if (ax_busy) begin
      ax_aborted[ax_cur.id] = 1'b1;
      ax_busy = 1'b0;
      ax_done = ax_cur.id;
    end
  endfunction

  // The core domain is held from the assertion until two edges after the release.
  function automatic bit core_held(longint e);
    return core_in_reset || e < core_release_at + 2;
  endfunction

  // 2: SLVERR, 0: OKAY, -1: either
  function automatic int core_access(longint at);
    if (core_assert_at > at)
      return (core_assert_at <= at + 4) ? -1 : 0;
    if (core_in_reset)
      return 2;
    if (at <= core_release_at + 1)
      return 2;
    if (at <= core_release_at + 4)
      return -1;
    return 0;
  endfunction

  function automatic void check_known(longint e);
    if (core_held(e) || e < core_release_at + 6 || cfg_in_reset || e < cfg_release_at + 6)
      return;
    if ($isunknown({s_axis_tready, ldi_strobe, ldi_phase, ldi_code}))
      mismatch($sformatf("unknown value on a core output: tready %b strobe %b", s_axis_tready, ldi_strobe));
    if (e % 2 == 0 && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq}))
      mismatch("unknown value on an AXI4-Lite control output or irq");
  endfunction

  // ==========================================================================
  // Pin checks
  // ==========================================================================

  function automatic void code_expect(int index, longint decided, output logic [7:0] primary, output logic [7:0] other);
    int word;
    int shift;
    word    = index / 4;
    shift   = 8 * (index % 4);
    primary = m_pulse[word][shift +: 8];
    other   = primary;
    if (decided < at_pulse[word] - 3) begin
      primary = m_pulse_prev[word][shift +: 8];
      other   = primary;
    end else if (decided < at_pulse[word] + 8) begin
      other = m_pulse_prev[word][shift +: 8];
    end
  endfunction

  function automatic void stats_close(int b);
    if (st_open[b]) begin
      st_active += st_last[b] - st_first[b] + 1;
      st_good   += st_line_good[b];
      st_lines++;
      st_open[b] = 1'b0;
    end
  endfunction

  function automatic void check_strobe(int b, strobe_t x, logic [4:0] phase, logic [7:0] code, longint e);
    logic [7:0] primary;
    logic [7:0] other;
    logic [7:0] white_left;
    logic [7:0] white_other;
    bit         after_loss;
    bit         good;
    if (st_open[b] && st_serial[b] != x.serial)
      stats_close(b);
    if (!st_open[b]) begin
      st_open[b]      = 1'b1;
      st_serial[b]    = x.serial;
      st_first[b]     = e;
      st_line_good[b] = 0;
    end
    st_last[b] = e;

    if (x.first_full)
      latency_checks++;
    if (int'(phase) != x.phase)
      mismatch($sformatf("beam %0d line %0d pixel %0d: phase %0d expected, %0d seen", b, x.line, x.column, x.phase, phase));

    // The strobe after a lost pixel may take white as its left neighbour.
    code_expect(x.index, x.decided, primary, other);
    after_loss = (x.serial == lost_serial[b] && x.column == lost_column[b] + 1);
    code_expect(x.index & 6'h0F, x.decided, white_left, white_other);
    good = 1'b0;
    if (code == primary || code == other) begin
      good = 1'b1;
      if (primary == 8'h0 || other == 8'h0)
        count_event(C_UNDERRUN, b, e - 9, e + 2, 1, 1'b1);
    end else if (after_loss && code != 8'h0 && (code == white_left || code == white_other)) begin
      good = 1'b1;
    end else if (code == 8'h0) begin
      note($sformatf("beam %0d line %0d pixel %0d: underrun", b, x.line, x.column));
      lost_serial[b] = x.serial;
      lost_column[b] = x.column;
      st_underruns++;
      count_event(C_UNDERRUN, b, e - 9, e + 2, 1);
      error_event(E_UNDERRUN + b, e - 9, e + 2);
      if (!allow_underrun)
        mismatch($sformatf("beam %0d line %0d pixel %0d: underrun (code 0), code 0x%02h expected",
                           b, x.line, x.column, primary));
    end else begin
      mismatch($sformatf("beam %0d line %0d pixel %0d: code 0x%02h expected (index %0d), 0x%02h seen",
                         b, x.line, x.column, primary, x.index, code));
    end
    // A pixel that reached the FIFO had its column walked, and so had every
    // column before it. Columns past the last such pixel may go unwalked, as
    // the walk stops when the scan ends.
    if (code != 8'h0 && x.clip_from >= 0 && x.serial != clip_serial[b]) begin
      error_event(E_CLIP + b, x.clip_from, x.decided + 4);
      clip_serial[b] = x.serial;
    end
    if (good)
      st_line_good[b]++;
    if (good && x.line_end)
      st_last_good++;
  endfunction

  function automatic void check_pins(longint e);
    logic       strobe;
    logic [4:0] phase;
    logic [7:0] code;
    strobe_t    x;
    for (int b = 0; b < BEAMS; b++) begin
      strobe = ldi_strobe[b];
      phase  = ldi_phase[5 * b +: 5];
      code   = ldi_code[8 * b +: 8];
      while (expected[b].size() > 0 && expected[b][0].seen < e) begin
        x = expected[b].pop_front();
        mismatch($sformatf("beam %0d line %0d pixel %0d: strobe due at cycle %0d never seen", b, x.line, x.column, x.seen));
      end
      if (expected[b].size() > 0 && expected[b][0].seen == e) begin
        x = expected[b].pop_front();
        if (strobe !== 1'b1)
          mismatch($sformatf("beam %0d line %0d pixel %0d: strobe expected at cycle %0d, none seen",
                             b, x.line, x.column, e));
        else
          check_strobe(b, x, phase, code, e);
      end else if (strobe === 1'b1) begin
        mismatch($sformatf("beam %0d: strobe at cycle %0d with none expected (phase %0d code 0x%02h)", b, e, phase, code));
      end
      if (strobe !== 1'b1 && (phase !== 5'h0 || code !== 8'h0))
        mismatch($sformatf("beam %0d: phase %0d code 0x%02h without a strobe at cycle %0d", b, phase, code, e));
      if (cut_pending[b] && e >= cut_at[b] + 5)
        cut_finish(b);
    end
  endfunction

  function automatic void cut_finish(int b);
    int discarded;
    discarded = cut_pixels[b] - cut_before[b];
    if (discarded > 0) begin
      count_event(C_DISCARDED, b, cut_at[b] - 1, cut_at[b] + 6, discarded);
      error_event(E_LINE_CUT + b, cut_at[b] - 1, cut_at[b] + 6);
    end
    if (cut_clip[b])
      error_event(E_CLIP + b, cut_at[b], cut_at[b] + 6, 1'b1);
    cut_pending[b] = 1'b0;
  endfunction

  // ==========================================================================
  // Stream driver and line writer model
  // ==========================================================================

  function automatic void stream_drive();
    if (!stream_presented) begin
      if (stream_idle > 0) begin
        stream_idle--;
      end else if (stream_q.size() > 0 && (rst_core_n || stream_in_reset)) begin
        stream_presented = 1'b1;
        stream_idle      = stream_gap;
      end
    end
    s_axis_tvalid = stream_presented;
    s_axis_tdata  = stream_presented ? stream_q[0].data : 32'h0;
    s_axis_tlast  = stream_presented ? stream_q[0].last : 1'b0;
    s_axis_tuser  = stream_presented ? stream_q[0].user : 1'b0;
  endfunction

  // With its slot free, no fill and no held beat, the writer takes every beat
  // offered. Lines 0 to 11 of a page never wait for a slot.
  function automatic void ready_check(longint e);
    if (!ready_required || !stream_presented || !pg_open || wr_held || wr_drop || core_held(e))
      return;
    if (wr_line >= 12 || wr_line >= pg_lines || e < pg_open_at + 2 || track_at(T_RUN, e, 3) != 1)
      return;
    if (s_axis_tready !== 1'b1)
      mismatch($sformatf("tready low at cycle %0d with a beat offered for word %0d of line %0d, whose slot is free",
                         e, wr_word, wr_line));
  endfunction

  function automatic void stream_sample(longint e);
    beat_t beat;
    int    run;
    if (!(s_axis_tvalid && s_axis_tready === 1'b1))
      return;
    if (core_in_reset || stream_q.size() == 0) begin
      mismatch($sformatf("beat accepted at cycle %0d during the core reset", e));
      return;
    end
    if (e <= core_release_at + 2)
      mismatch($sformatf("beat accepted at cycle %0d, within the core reset or the first cycles after it", e));
    run = track_at(T_RUN, e, 3);
    if (run == 0)
      mismatch($sformatf("beat accepted at cycle %0d while CTRL.RUN is 0", e));
    if (wr_held)
      mismatch($sformatf("beat accepted at cycle %0d while a page-opening beat is held", e));
    beat = stream_q.pop_front();
    stream_presented = 1'b0;
    beats_accepted++;
    last_beat_at = e;
    writer_beat(beat, e);
  endfunction

  function automatic void line_complete(longint e, int fill);
    if (wr_line < MAX_LINES) begin
      line_min[wr_line] = e + 1;
      line_max[wr_line] = e + fill + 12;
    end
    wr_line++;
    wr_word = 0;
  endfunction

  function automatic void writer_store(logic [31:0] data, bit last, longint e);
    int k;
    if (wr_word == 0 && wr_line >= 12) begin
      k = wr_line / 4 - 3;
      for (int b = 0; b < BEAMS; b++)
        if (scan_end_at[b][k] >= e)
          mismatch($sformatf("page line %0d accepted at cycle %0d before beam %0d ended scan %0d (slot still in use)",
                             wr_line, e, b, k));
    end
    if (wr_line >= MAX_LINES) begin
      stimulus_fault("page longer than the model's line store");
      return;
    end
    pg_data[wr_line][wr_word] = data;
    wr_word++;
    if (last) begin
      if (wr_word < pg_words) begin
        error_event(E_STREAM_SHORT, e, e + 4);
        for (int w = wr_word; w < pg_words; w++)
          pg_data[wr_line][w] = 32'h0;
      end
      line_complete(e, pg_words - wr_word);
    end else if (wr_word == pg_words) begin
      line_complete(e, 0);
      wr_drop = 1'b1;
    end
  endfunction

  function automatic void open_page(longint e);
    if (at_page_cfg >= e - 2)
      stimulus_fault("PAGE_LINES or LINE_PIXELS written as the page opens");
    pg_open     = 1'b1;
    pg_printing = 1'b0;
    pg_id++;
    note($sformatf("page %0d opens: %0d lines of %0d pixels", pg_id, int'(m_page_lines[15:0]), int'(m_line_pixels[12:0])));
    pg_open_at  = e;
    pg_lines    = int'(m_page_lines[15:0]);
    pg_pixels   = int'(m_line_pixels[12:0]);
    pg_words    = pg_pixels / 16;
    pg_scans    = (pg_lines + 3) / 4;
    wr_line     = 0;
    wr_word     = 0;
    wr_drop     = 1'b0;
    for (int i = 0; i < MAX_LINES; i++) begin
      line_min[i] = NEVER;
      line_max[i] = NEVER;
    end
    for (int k = 0; k < MAX_SCANS; k++)
      scan_decided[k] = 1'b0;
    for (int b = 0; b < BEAMS; b++) begin
      scans_started[b] = 0;
      scans_ended[b]   = 0;
      for (int k = 0; k < MAX_SCANS; k++)
        scan_end_at[b][k] = NEVER;
    end
    track_set(T_PAGE_OPEN, e, 1);
  endfunction

  // A page-opening beat that comes while the open page still expects lines
  // ends that page at the lines started.
  function automatic void writer_beat(beat_t beat, longint e);
    if (beat.user) begin
      if (pg_open) begin
        wr_held   = 1'b1;
        held_beat = beat;
        if (wr_line < pg_lines) begin
          error_event(E_STREAM_TUSER, e, e + 4);
          if (wr_word > 0 && !wr_drop) begin
            for (int w = wr_word; w < pg_words; w++)
              pg_data[wr_line][w] = 32'h0;
            line_complete(e, pg_words - wr_word);
          end
          short_page(e);
        end
        return;
      end
      open_page(e);
      writer_store(beat.data, beat.last, e);
      return;
    end
    if (pg_open && wr_drop) begin
      error_event(E_STREAM_LONG, e, e + 4);
      if (beat.last)
        wr_drop = 1'b0;
      return;
    end
    wr_drop = 1'b0;
    if (!pg_open || wr_line >= pg_lines) begin
      error_event(E_STREAM_NOPAGE, e, e + 4);
      return;
    end
    writer_store(beat.data, beat.last, e);
  endfunction

  function automatic void short_page(longint e);
    bit all_done;
    note($sformatf("page %0d ends its stream at %0d of %0d lines", pg_id, wr_line, pg_lines));
    pg_lines = wr_line;
    pg_scans = (pg_lines + 3) / 4;
    all_done = 1'b1;
    for (int b = 0; b < BEAMS; b++)
      if (scans_ended[b] < pg_scans)
        all_done = 1'b0;
    if (all_done)
      page_end(e);
  endfunction

  function automatic void page_end(longint e);
    pg_open     = 1'b0;
    pg_printing = 1'b0;
    pages_ended++;
    note($sformatf("page %0d ends", pg_id));
    track_set(T_PAGE_OPEN, e, 0);
    track_set(T_PRINTING, e, 0);
    if (wr_held) begin
      wr_held = 1'b0;
      open_page(e);
      writer_store(held_beat.data, held_beat.last, e);
    end
  endfunction

  // 1: every line complete, 0: some line surely incomplete
  function automatic bit lines_ready(int first, int last, longint e);
    bit ready;
    bit unsure;
    ready  = 1'b1;
    unsure = 1'b0;
    for (int i = first; i <= last; i++) begin
      if (i >= MAX_LINES) begin
        ready = 1'b0;
        continue;
      end
      if (line_max[i] <= e)
        continue;
      if (line_min[i] > e)
        ready = 1'b0;
      else
        unsure = 1'b1;
    end
    if (ready && unsure)
      stimulus_fault($sformatf("a line of %0d..%0d completes too close to the scan start at cycle %0d", first, last, e));
    return ready;
  endfunction

  // ==========================================================================
  // Beam-detect driver
  // ==========================================================================

  function automatic void bd_drive(longint e);
    bit level;
    for (int b = 0; b < BEAMS; b++) begin
      while (bd_pulses[b].size() > 0 && e >= bd_pulses[b][0].rise + bd_pulses[b][0].width)
        void'(bd_pulses[b].pop_front());
      level = bd_pulses[b].size() > 0 && e >= bd_pulses[b][0].rise;
      if (level && !bd_level[b])
        arrivals[b].push_back(e + 2);
      bd_level[b]    = level;
      beam_detect[b] = level;
    end
  endfunction

  // ==========================================================================
  // Beam model: acceptance, scans, NCO and pixels
  // ==========================================================================

  function automatic bit arrival_near(longint at, int margin);
    for (int b = 0; b < BEAMS; b++) begin
      if (last_arrival[b] >= at - margin)
        return 1'b1;
      for (int i = 0; i < arrivals[b].size(); i++)
        if (arrivals[b][i] <= at + margin)
          return 1'b1;
      for (int i = 0; i < bd_pulses[b].size(); i++)
        if (bd_pulses[b][i].rise + 2 >= at - margin && bd_pulses[b][i].rise + 2 <= at + margin)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void beam_step(int b, longint e);
    bit     arrival;
    bit     accepted;
    bit     timeout;
    longint count;
    longint bd_min;
    longint bd_max;
    longint lower;

    if (core_held(e)) begin
      while (arrivals[b].size() > 0 && arrivals[b][0] <= e) begin
        void'(arrivals[b].pop_front());
        stimulus_fault($sformatf("beam %0d edge during the core reset", b));
      end
      return;
    end

    arrival = 1'b0;
    if (arrivals[b].size() > 0 && arrivals[b][0] == e) begin
      arrival = 1'b1;
      void'(arrivals[b].pop_front());
      if (e < core_release_at + 6 && e != bd_release_arrival[b])
        stimulus_fault($sformatf("beam %0d edge right after the core reset", b));
    end

    nco_step(b, e);

    bd_min   = longint'(m_bd_min[19:0]);
    bd_max   = longint'(m_bd_max[19:0]);
    lower    = (bd_credit[b] >= bd_min) ? 0 : bd_min - bd_credit[b];
    accepted = 1'b0;
    timeout  = 1'b0;
    count    = e - bd_last[b];
    if (bd_ever[b] && !arrival && count >= bd_max) begin
      timeout = 1'b1;
      if (!exact_window && (last_arrival[b] >= e - 3 || (arrivals[b].size() > 0 && arrivals[b][0] <= e + 3)))
        stimulus_fault($sformatf("beam %0d edge within 3 cycles of a timeout", b));
      error_event(E_BD_TIMEOUT + b, e - 3, e + 4);
    end
    if (arrival) begin
      last_arrival[b] = e;
      if (!bd_ever[b] || count >= lower) begin
        accepted = 1'b1;
        if (bd_ever[b] && lower > 3 && count <= lower + 2 && !exact_window)
          stimulus_fault($sformatf("beam %0d edge within 2 cycles of the lower limit", b));
      end else begin
        if (count >= lower - 2 && !exact_window)
          stimulus_fault($sformatf("beam %0d edge within 2 cycles of the lower limit", b));
        error_event(E_BD_EARLY + b, e - 1, e + 4);
      end
      if (bd_ever[b] && count >= bd_max - 3 && count <= bd_max + 3 && !exact_window)
        stimulus_fault($sformatf("beam %0d edge within 3 cycles of BD_MAX", b));
    end

    // Lower limit for the next edge
    if (accepted) begin
      bd_credit[b] = 0;
    end else if (timeout) begin
      bd_timeouts[b]++;
      if (bd_max > bd_min)
        bd_credit[b] += bd_max - bd_min;
    end
    if (accepted || timeout)
      scan_event(b, e, timeout);
  endfunction

  function automatic void scan_event(int b, longint e, bit timeout);
    int facet_used;
    int facets;
    int run;
    int k;
    bit prints;

    if (at_facet_count[b] >= e - 4 && !exact_commands)
      stimulus_fault($sformatf("FACET_COUNT[%0d] written next to an edge", b));
    if (at_ctrl >= e - 4)
      stimulus_fault("CTRL written next to an edge");
    facets     = int'(m_ctrl[6:4]);
    facet_used = facet[b];
    facet[b]   = (facet[b] + 1) % (facets + 1);
    track_set(T_FACET + b, e, facet[b]);

    if (live[b]) begin
      if (timeout)
        stimulus_fault($sformatf("beam %0d timeout while a line prints", b));
      else if (line_end_at[b] >= e - 1)
        stimulus_fault($sformatf("beam %0d edge meets the last strobe of a line", b));
      cut_line(b, e);
    end
    bd_last[b] = e;
    if (!timeout)
      bd_ever[b] = 1'b1;

    run = track_at(T_RUN, e, 3);
    if (run < 0)
      stimulus_fault("CTRL.RUN changes next to an edge");
    if (run != 1 || !pg_open)
      return;
    if (!pg_printing) begin
      if (b != 0 || timeout)
        return;
      if (!lines_ready(0, (pg_lines < 8 ? pg_lines : 8) - 1, e))
        return;
      pg_printing = 1'b1;
      track_set(T_PRINTING, e, 1);
      note("page starts printing");
    end
    if (scans_started[b] >= pg_scans)
      return;
    k = scans_started[b];
    scans_started[b]++;
    if (k >= MAX_SCANS) begin
      prints = lines_ready(4 * k, (4 * k + 7 < pg_lines - 1) ? 4 * k + 7 : pg_lines - 1, e);
    end else begin
      if (!scan_decided[k]) begin
        scan_decided[k] = 1'b1;
        scan_prints[k]  = lines_ready(4 * k, (4 * k + 7 < pg_lines - 1) ? 4 * k + 7 : pg_lines - 1, e);
      end
      prints = scan_prints[k];
    end
    if (timeout) begin
      note($sformatf("beam %0d scan %0d timed out", b, k));
      end_scan(b, k, e);
      return;
    end
    if (!prints) begin
      note($sformatf("beam %0d scan %0d blanked", b, k));
      count_event(C_LINE_UNDER, b, e - 1, e + 4, 1);
      error_event(E_LINE_UNDERRUN + b, e - 1, e + 4);
      end_scan(b, k, e);
      return;
    end
    start_line(b, k, e, facet_used);
  endfunction

  // A strobe decided at the cutting edge stands (specification, section 6.4).
  // nco_step has already counted it, so it is expected and not discarded.
  function automatic void cut_line(int b, longint e);
    cut_pending[b] = 1'b1;
    cut_at[b]      = e;
    cut_before[b]  = strobes[b];
    cut_pixels[b]  = line_pixels[b];
    cut_clip[b]    = line_clip[b];
    live[b]        = 1'b0;
    track_set(T_ACTIVE + b, e, 0);
    end_scan(b, live_scan[b], e);
  endfunction

  function automatic void end_scan(int b, int k, longint e);
    bit all_done;
    scans_ended[b]++;
    if (k < MAX_SCANS)
      scan_end_at[b][k] = e;
    all_done = 1'b1;
    for (int i = 0; i < BEAMS; i++)
      if (scans_ended[i] < pg_scans)
        all_done = 1'b0;
    if (all_done && pg_open)
      page_end(e);
  endfunction

  function automatic void start_line(int b, int k, longint e, int f);
    int row;
    int delay;
    row = (4 * k + b) % 16;
    if (at_facet[f] >= e - 4)
      stimulus_fault($sformatf("FACET[%0d] committed next to an edge", f));
    if (at_beam_delay[b] >= e - 4)
      stimulus_fault($sformatf("BEAM_START_DELAY[%0d] written next to an edge", b));
    for (int i = 0; i < 4; i++)
      if (at_threshold[row * 4 + i] >= e - 4)
        stimulus_fault($sformatf("threshold row %0d written next to a line start", row));
    delay = int'(m_facet_delay[f][15:0]) + int'(m_beam_delay[b][15:0]);
    if (delay < 8)
      delay = 8;
    line_trim[b]   = m_facet_trim[f][23:0];
    line_of[b]     = 4 * k + b;
    line_start[b]  = e;
    line_delay[b]  = delay;
    compute_pixels(b, 4 * k + b);
    live[b]        = 1'b1;
    live_scan[b]   = k;
    nco_first[b]   = e + 1 + delay;
    nco_acc[b]     = 0;
    strobes[b]     = 0;
    line_pixels[b] = pg_pixels;
    zone[b]        = 0;
    zone_start[b][0] = nco_first[b];
    serial[b]++;
    lines_printed[b]++;
    note($sformatf("beam %0d scan %0d prints line %0d, facet %0d, D %0d", b, k, 4 * k + b, f, delay));
    if (scan_start_at[b] >= 0 && at_linearity[0] >= scan_start_at[b] - 4)
      stimulus_fault("LINEARITY zone 0 written between two line starts");
    scan_start_at[b] = e;
    track_set(T_ACTIVE + b, e, 1);
  endfunction

  function automatic void compute_pixels(int b, int l);
    int profile;
    int slope;
    int next;
    int constant;
    int offset;
    int source;
    int word;
    bit clipped;
    bit clip;
    constant = sext(m_beam_constant[b], 22);
    clip     = 1'b0;
    line_clip_column[b] = -1;
    profile  = 0;
    slope    = 0;
    next     = 1;
    for (int c = 0; c < pg_pixels; c++) begin
      if (c == 0) begin
        profile = sext(m_profile0[0], 22);
        slope   = sext(32'(m_profile1[0][15:0]), 16);
        next    = 1;
      end else if (next < segments && int'(m_profile1[next][28:16]) == c) begin
        profile = sext(m_profile0[next], 22);
        slope   = sext(32'(m_profile1[next][15:0]), 16);
        next++;
      end else begin
        profile = sat22(profile + slope);
      end
      offset = beam_offset(profile, constant, clipped);
      clip   = clip | clipped;
      if (clipped && line_clip_column[b] < 0)
        line_clip_column[b] = c;
      source = l + line_select(offset, int'(threshold_entry(l % 16, c % 16)));
      if (source >= pg_lines) begin
        pix[b][c] = 2'b00;
      end else if (source >= MAX_LINES) begin
        pix[b][c] = 2'b00;
        stimulus_fault("pixel source beyond the model's line store");
      end else begin
        word      = c / 16;
        pix[b][c] = pg_data[source][word][2 * (c % 16) +: 2];
      end
    end
    line_clip[b]       = clip;
    line_clip_maybe[b] = (l >= pg_lines);
  endfunction

  function automatic void nco_step(int b, longint e);
    longint sum;
    int     c;
    int     n;
    int     index;
    int     z;
    int     zone_pixels;
    if (!live[b] || e < nco_first[b])
      return;
    if (e == nco_first[b])
      nco_inc[b] = nco_increment(m_nco, line_trim[b], linearity_entry(0));
    n   = line_pixels[b];
    sum = nco_acc[b] + nco_inc[b];
    if (sum >= FULL) begin
      nco_acc[b] = sum - FULL;
      c = strobes[b];
      index = (c > 0 ? int'(pix[b][c - 1]) << 4 : 0) | (int'(pix[b][c]) << 2) | (c + 1 < n ? int'(pix[b][c + 1]) : 0);
      expected[b].push_back('{seen: e + 5, decided: e, phase: int'(nco_acc[b][23:19]), index: index,
                              serial: serial[b], column: c, line: line_of[b],
                              first_full: (c == 0 && nco_inc[b] == FULL && e + 5 == line_start[b] - 2 + 8 + line_delay[b]),
                              line_end: (c == n - 1),
                              clip_from: (line_clip[b] && !line_clip_maybe[b] && c >= line_clip_column[b]) ? line_start[b] : -1});
      strobes[b]++;
      if (strobes[b] == n) begin
        live[b]        = 1'b0;
        line_end_at[b] = e;
        track_set(T_ACTIVE + b, e, 0);
        if (line_clip[b])
          error_event(E_CLIP + b, line_start[b], e + 4, 1'b1);
        end_scan(b, live_scan[b], e);
        return;
      end
    end else begin
      nco_acc[b] = sum;
    end
    zone_pixels = int'(m_zone[12:0]);
    z = strobes[b] / zone_pixels;
    if (z > 31)
      z = 31;
    if (z != zone[b]) begin
      zone_start[b][z] = e;
      if (at_linearity[z / 2] >= zone_start[b][zone[b]] - 2)
        stimulus_fault($sformatf("LINEARITY zone %0d written while it is fetched", z));
      zone[b] = z;
    end
    nco_inc[b] = nco_increment(m_nco, line_trim[b], linearity_entry(z));
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  function automatic void axi_drive(longint e);
    if (cfg_in_reset) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready  = 1'b1;
      s_axil_rready  = 1'b1;
      return;
    end
    if (!ax_busy && axi_q.size() > 0) begin
      ax_cur       = axi_q.pop_front();
      ax_busy      = 1'b1;
      ax_w_pending = (ax_cur.kind != AX_READ);
      ax_addr_done = 1'b0;
      ax_data_done = 1'b0;
      ax_r_pending = (ax_cur.kind != AX_WRITE);
      ax_b_wait    = 1'b0;
      ax_r_wait    = 1'b0;
      ax_b_seen    = 1'b0;
      ax_r_seen    = 1'b0;
      ax_start     = e;
      ax_hold_left = 0;
    end
    s_axil_awvalid = ax_busy && ax_w_pending && !ax_addr_done && e >= ax_start + 2 * ax_cur.aw_lag;
    s_axil_wvalid  = ax_busy && ax_w_pending && !ax_data_done && e >= ax_start + 2 * ax_cur.w_lag;
    s_axil_awaddr  = ax_cur.waddr;
    s_axil_wdata   = ax_cur.wdata;
    s_axil_wstrb   = ax_cur.wstrb;
    s_axil_arvalid = ax_busy && ax_r_pending;
    s_axil_araddr  = ax_cur.raddr;
    if (ax_busy && ax_cur.withdraw && e > ax_start) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      s_axil_arvalid = 1'b0;
    end
    // AXI4 gives address and data no meaning while their valid is low, so
    // they carry other values then, as a master that moves on would drive.
    if (!s_axil_awvalid)
      s_axil_awaddr = 12'(mix32(32'(e) ^ 32'h0A0A_0001));
    if (!s_axil_wvalid) begin
      s_axil_wdata = mix32(32'(e) ^ 32'h0B0B_0002);
      s_axil_wstrb = 4'(mix32(32'(e) ^ 32'h0C0C_0003));
    end
    if (!s_axil_arvalid)
      s_axil_araddr = 12'(mix32(32'(e) ^ 32'h0D0D_0004));
    s_axil_rready  = 1'b1;
    s_axil_bready  = 1'b1;
    if (ax_busy && ax_cur.hold > 0 && ax_cur.kind != AX_READ && (!ax_b_seen || ax_hold_left > 0)) begin
      s_axil_bready = 1'b0;
      if (ax_b_seen)
        ax_hold_left--;
    end
    if (ax_busy && ax_cur.hold > 0 && ax_cur.kind == AX_READ && (!ax_r_seen || ax_hold_left > 0)) begin
      s_axil_rready = 1'b0;
      if (ax_r_seen)
        ax_hold_left--;
    end
  endfunction

  function automatic void axi_finish();
    ax_busy = 1'b0;
    ax_done = ax_cur.id;
  endfunction

  // Ready rises for one cycle at the edge that ends an idle cycle with no
  // ready up, for a write when awvalid and wvalid are both high, else for a
  // read with arvalid high. The slave is first idle at clk_cfg edge 4 after
  // rst_cfg_n rises (cfg_release_at + 6).
  function automatic void handshake_check(longint e);
    bit write_valid;
    bit idle;
    bit offer;
    if (cfg_in_reset) begin
      slave_write_ready  = 1'b0;
      slave_read_ready   = 1'b0;
      slave_read_pending = 1'b0;
      return;
    end
    if (s_axil_awready !== slave_write_ready || s_axil_wready !== slave_write_ready || s_axil_arready !== slave_read_ready)
      mismatch($sformatf("handshake at cycle %0d: awready %b wready %b arready %b seen, %b %b %b expected", e,
                         s_axil_awready, s_axil_wready, s_axil_arready, slave_write_ready, slave_write_ready, slave_read_ready));

    write_valid = s_axil_awvalid && s_axil_wvalid;
    idle        = e >= cfg_release_at + 6 && s_axil_bvalid !== 1'b1 && s_axil_rvalid !== 1'b1 && !slave_read_pending;
    offer       = idle && !slave_write_ready && !slave_read_ready;
    slave_read_pending = idle && slave_read_ready && s_axil_arvalid;
    slave_write_ready  = offer && write_valid;
    slave_read_ready   = offer && !write_valid && s_axil_arvalid;
  endfunction

  function automatic void axi_sample(longint e);
    if (cfg_in_reset || e <= cfg_release_at + 2) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready)
        mismatch($sformatf("AXI4-Lite ready high at cycle %0d, in or just after the configuration reset", e));
      if (s_axil_bvalid || s_axil_rvalid)
        mismatch($sformatf("AXI4-Lite response valid at cycle %0d, in or just after the configuration reset", e));
    end
    handshake_check(e);
    if (!ax_busy) begin
      if (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1)
        mismatch($sformatf("AXI4-Lite response at cycle %0d with no transaction open", e));
      return;
    end

    // Address and data are taken in their own handshakes, and the write
    // counts as accepted at the later of the two.
    if (s_axil_awvalid && s_axil_awready === 1'b1)
      ax_addr_done = 1'b1;
    if (s_axil_wvalid && s_axil_wready === 1'b1)
      ax_data_done = 1'b1;
    if (ax_w_pending && ax_addr_done && ax_data_done) begin
      ax_w_pending = 1'b0;
      ax_b_wait    = 1'b1;
      ax_w_at      = e;
      ax_accept_at[ax_cur.id] = e;
      ax_w_expect  = write_expect(ax_cur.waddr, ax_cur.wdata, e);
      if (ax_w_expect == 0)
        write_apply(ax_cur.waddr, ax_cur.wdata, e);
    end
    if (ax_r_pending && s_axil_arvalid && s_axil_arready === 1'b1) begin
      if (ax_w_pending && ax_cur.aw_lag == 0 && ax_cur.w_lag == 0)
        mismatch($sformatf("read accepted at cycle %0d ahead of the write offered with it", e));
      ax_r_pending = 1'b0;
      ax_r_wait    = 1'b1;
      ax_r_at      = e;
      note($sformatf("read 0x%03h accepted", ax_cur.raddr));
      if (ax_cur.kind == AX_READ)
        ax_accept_at[ax_cur.id] = e;
    end

    if (s_axil_bvalid === 1'b1) begin
      if (!ax_b_wait) begin
        mismatch($sformatf("bvalid at cycle %0d with no write outstanding", e));
      end else begin
        if (!ax_b_seen) begin
          ax_b_seen    = 1'b1;
          ax_b_first   = s_axil_bresp;
          ax_hold_left = ax_cur.hold;
          if (e != ax_w_at + 2)
            mismatch($sformatf("write response at cycle %0d, one cfg cycle after acceptance at %0d expected", e, ax_w_at));
        end else if (s_axil_bresp !== ax_b_first) begin
          mismatch("bresp changed while the response was held");
        end
        if (s_axil_bready) begin
          if (!ax_cur.raw) begin
            if (ax_w_expect >= 0 && int'(s_axil_bresp) != ax_w_expect)
              mismatch($sformatf("write 0x%03h <= 0x%08h: bresp %0d expected, %0d seen",
                                 ax_cur.waddr, ax_cur.wdata, ax_w_expect, s_axil_bresp));
            if (ax_w_expect < 0 && s_axil_bresp == 2'b00)
              write_apply(ax_cur.waddr, ax_cur.wdata, ax_w_at);
          end else if (s_axil_bresp == 2'b00) begin
            write_apply(ax_cur.waddr, ax_cur.wdata, ax_w_at);
          end
          if (ax_cur.want >= 0 && int'(s_axil_bresp) != ax_cur.want)
            mismatch($sformatf("write 0x%03h <= 0x%08h: response %0d required, %0d seen",
                               ax_cur.waddr, ax_cur.wdata, ax_cur.want, s_axil_bresp));
          ax_bresp[ax_cur.id] = s_axil_bresp;
          ax_b_wait = 1'b0;
        end
      end
    end

    if (s_axil_rvalid === 1'b1) begin
      if (!ax_r_wait) begin
        mismatch($sformatf("rvalid at cycle %0d with no read outstanding", e));
      end else begin
        if (!ax_r_seen) begin
          ax_r_seen       = 1'b1;
          ax_r_first_data = s_axil_rdata;
          ax_r_first_resp = s_axil_rresp;
          if (ax_cur.kind == AX_READ)
            ax_hold_left = ax_cur.hold;
          if (e != ax_r_at + 4)
            mismatch($sformatf("read data at cycle %0d, the second cfg cycle after acceptance at %0d expected", e, ax_r_at));
        end else if (s_axil_rdata !== ax_r_first_data || s_axil_rresp !== ax_r_first_resp) begin
          mismatch("rdata or rresp changed while the response was held");
        end
        if (s_axil_rready) begin
          note($sformatf("read 0x%03h answered: resp %0d data 0x%08h", ax_cur.raddr, s_axil_rresp, s_axil_rdata));
          if (!ax_cur.raw)
            check_read(ax_cur.raddr, ax_r_at, s_axil_rdata, s_axil_rresp);
          if (ax_cur.want >= 0 && int'(s_axil_rresp) != ax_cur.want)
            mismatch($sformatf("read 0x%03h: response %0d required, %0d seen", ax_cur.raddr, ax_cur.want, s_axil_rresp));
          if (((s_axil_rdata ^ ax_cur.need_value) & ax_cur.need_mask) != 32'h0)
            mismatch($sformatf("read 0x%03h: %s, 0x%08h seen", ax_cur.raddr, ax_cur.note, s_axil_rdata));
          ax_rdata[ax_cur.id] = s_axil_rdata;
          ax_rresp[ax_cur.id] = s_axil_rresp;
          ax_r_wait = 1'b0;
        end
      end
    end

    if (!ax_w_pending && !ax_r_pending && !ax_b_wait && !ax_r_wait)
      axi_finish();
    else if (ax_cur.withdraw && e > ax_start)
      axi_finish();
    else if (e - ax_start > 600 && !ax_b_seen) begin
      mismatch($sformatf("AXI4-Lite transaction to 0x%03h not answered after 300 cfg cycles",
                         ax_cur.kind == AX_READ ? ax_cur.raddr : ax_cur.waddr));
      ax_aborted[ax_cur.id] = 1'b1;
      axi_finish();
    end
  endfunction

  // Expected write response: 0 OKAY, 2 SLVERR, -1 either
  function automatic int write_expect(logic [11:0] address, logic [31:0] data, longint at);
    reg_kind_t kind;
    int        index;
    int        state;
    int        open;
    kind = decode(address, segments, index);
    if (kind == R_HOLE)
      return 2;
    if (core_owned(kind)) begin
      state = core_access(at);
      if (state != 0)
        return state;
    end
    if (read_only(kind))
      return -1;
    case (kind)
      R_PAGE_LINES:    return (data[15:0] == 16'h0) ? 2 : 0;
      R_LINE_PIXELS:   return (data[12:0] == 13'h0 || data[12:0] > 13'd5120 || data[3:0] != 4'h0) ? 2 : 0;
      R_NCO_INCREMENT: return (data[24:0] > 25'h100_0000) ? 2 : 0;
      R_ZONE_PIXELS:   return (data[12:0] < 13'd16) ? 2 : 0;
      R_BEAM_CONSTANT, R_PROFILE0, R_PROFILE1: begin
        open = track_at(T_PAGE_OPEN, at, 3);
        return (open == 1) ? 2 : (open == 0) ? 0 : -1;
      end
      default:         return 0;
    endcase
  endfunction

  function automatic bit live_any();
    for (int b = 0; b < BEAMS; b++)
      if (live[b])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void write_apply(logic [11:0] address, logic [31:0] data, longint at);
    reg_kind_t   kind;
    int          index;
    logic [31:0] value;
    kind  = decode(address, segments, index);
    value = data & field_mask(kind);
    case (kind)
      R_CTRL: begin
        if (arrival_near(at, 4))
          stimulus_fault("CTRL written next to an edge");
        m_ctrl  = value;
        at_ctrl = at;
        track_set(T_RUN, at, int'(value[0]));
      end
      R_ERROR: begin
        for (int i = 0; i < ERROR_BITS; i++)
          if (value[i])
            error_clear(i, at);
      end
      R_IRQ_ENABLE:  m_irq_enable = value;
      R_PAGE_LINES, R_LINE_PIXELS: begin
        if (pg_open_at >= at - 2)
          stimulus_fault("PAGE_LINES or LINE_PIXELS written as a page opens");
        if (kind == R_PAGE_LINES)
          m_page_lines = value;
        else
          m_line_pixels = value;
        at_page_cfg = at;
      end
      R_NCO_INCREMENT, R_ZONE_PIXELS: begin
        if (live_any())
          stimulus_fault("NCO_INCREMENT or ZONE_PIXELS written during a line");
        if (kind == R_NCO_INCREMENT)
          m_nco = value;
        else
          m_zone = value;
      end
      R_BD_MIN:      m_bd_min = value;
      R_BD_MAX:      m_bd_max = value;
      R_FACET_COUNT: begin
        if (arrival_near(at, 4) && !exact_commands)
          stimulus_fault("FACET_COUNT written next to an edge");
        facet[index] = int'(value[2:0]);
        at_facet_count[index] = at;
        track_set(T_FACET + index, at, int'(value[2:0]));
      end
      R_BEAM_CONSTANT: m_beam_constant[index] = value;
      R_BEAM_START_DELAY: begin
        if (arrival_near(at, 4))
          stimulus_fault("BEAM_START_DELAY written next to an edge");
        m_beam_delay[index]  = value;
        at_beam_delay[index] = at;
      end
      R_PULSE_CODE: begin
        m_pulse_prev[index] = m_pulse[index];
        m_pulse[index]      = value;
        at_pulse[index]     = at;
      end
      R_LINEARITY: begin
        for (int b = 0; b < BEAMS; b++) begin
          if (!live[b])
            continue;
          if (at < nco_first[b] && index == 0)
            stimulus_fault("LINEARITY zone 0 written before the first accumulation");
          if (zone[b] / 2 == index || (zone[b] + 1) / 2 == index)
            stimulus_fault("LINEARITY written for a zone in use or being fetched");
        end
        m_linearity[index]  = value;
        at_linearity[index] = at;
      end
      R_FACET0:      m_facet_stage = value;
      R_FACET1: begin
        if (arrival_near(at, 4))
          stimulus_fault("FACET committed next to an edge");
        m_facet_delay[index] = m_facet_stage;
        m_facet_trim[index]  = value;
        at_facet[index]      = at;
      end
      R_THRESHOLD: begin
        for (int b = 0; b < BEAMS; b++)
          if (live[b] && line_of[b] % 16 == index / 4 && line_start[b] >= at - 16)
            stimulus_fault("threshold row written at the start of a line that uses it");
        m_threshold[index]  = value;
        at_threshold[index] = at;
      end
      R_PROFILE0:    m_profile_stage = value;
      R_PROFILE1: begin
        m_profile0[index] = m_profile_stage;
        m_profile1[index] = value;
      end
      default: ;
    endcase
  endfunction

  function automatic void check_bits(string name, logic [31:0] seen, logic [31:0] expect_value, logic [31:0] care);
    if (((seen ^ expect_value) & care) != 32'h0)
      mismatch($sformatf("%s: 0x%08h expected (mask 0x%08h), 0x%08h seen", name, expect_value & care, care, seen));
  endfunction

  function automatic void check_count(string name, int kind, int beam, longint at, logic [31:0] seen, int width);
    longint low;
    longint high;
    longint value;
    count_range(kind, beam, at, low, high);
    value = (width == 16) ? longint'(seen[15:0]) : longint'(seen);
    if ((width == 16) && seen[31:16] != 16'h0)
      mismatch($sformatf("%s: undefined bits set, 0x%08h seen", name, seen));
    if (value < low || value > high)
      mismatch($sformatf("%s: %0d..%0d expected, %0d seen", name, low, high, value));
  endfunction

  function automatic void check_read(logic [11:0] address, longint at, logic [31:0] data, logic [1:0] resp);
    reg_kind_t   kind;
    int          index;
    int          state;
    int          value;
    logic [31:0] expect_value;
    logic [31:0] care;
    longint      low;
    longint      high;
    string       name;
    kind = decode(address, segments, index);
    name = $sformatf("read 0x%03h", address);
    if (kind == R_HOLE) begin
      if (resp !== 2'b10)
        mismatch($sformatf("%s (no register): SLVERR expected, %0d seen", name, resp));
      if (data !== 32'h0)
        mismatch($sformatf("%s (no register): data 0 expected, 0x%08h seen", name, data));
      return;
    end
    if (core_owned(kind)) begin
      state = core_access(at);
      if (state == 2 && resp !== 2'b10)
        mismatch($sformatf("%s: SLVERR expected during the core reset, %0d seen", name, resp));
      if (state != 0)
        return;
    end
    if (resp !== 2'b00) begin
      mismatch($sformatf("%s: OKAY expected, %0d seen", name, resp));
      return;
    end
    expect_value = 32'h0;
    care         = 32'hFFFF_FFFF;
    case (kind)
      R_ID:            expect_value = ID_VALUE;
      R_CTRL:          expect_value = m_ctrl;
      R_IRQ_ENABLE:    expect_value = m_irq_enable;
      R_PAGE_LINES:    expect_value = m_page_lines;
      R_LINE_PIXELS:   expect_value = m_line_pixels;
      R_NCO_INCREMENT: expect_value = m_nco;
      R_BD_MIN:        expect_value = m_bd_min;
      R_BD_MAX:        expect_value = m_bd_max;
      R_ZONE_PIXELS:   expect_value = m_zone;
      R_BEAM_CONSTANT: expect_value = m_beam_constant[index];
      R_BEAM_START_DELAY: expect_value = m_beam_delay[index];
      R_PULSE_CODE:    expect_value = m_pulse[index];
      R_LINEARITY:     expect_value = m_linearity[index];
      R_FACET0:        expect_value = m_facet_delay[index];
      R_FACET1:        expect_value = m_facet_trim[index];
      R_THRESHOLD:     expect_value = m_threshold[index];
      R_PROFILE0:      expect_value = m_profile0[index];
      R_PROFILE1:      expect_value = m_profile1[index];
      R_RESET_STATUS: begin
        value = track_at(T_CORE_RESET, at, 3);
        expect_value[0] = (value == 1);
        if (value < 0)
          care[0] = 1'b0;
      end
      R_FACET_COUNT: begin
        value = track_at(T_FACET + index, at, 3);
        expect_value = 32'(value);
        if (value < 0)
          care = 32'hFFFF_FFF8;
      end
      R_STATUS: begin
        value = track_at(T_PAGE_OPEN, at, 4);
        expect_value[0] = (value == 1);
        if (value < 0) care[0] = 1'b0;
        value = track_at(T_PRINTING, at, 4);
        expect_value[1] = (value == 1);
        if (value < 0) care[1] = 1'b0;
        for (int b = 0; b < BEAMS; b++) begin
          value = track_at(T_ACTIVE + b, at, 4);
          expect_value[4 + b] = (value == 1);
          if (value < 0) care[4 + b] = 1'b0;
        end
        care[31:16] = 16'h0;
        if (pg_open && pg_open_at < at - 4 && track_at(T_PAGE_OPEN, at, 4) == 1) begin
          low  = 0;
          high = 0;
          for (int i = 0; i < MAX_LINES && i < pg_lines; i++) begin
            if (line_max[i] <= at - 2) low++;
            if (line_min[i] <= at + 4) high++;
          end
          if (longint'(data[31:16]) < low || longint'(data[31:16]) > high)
            mismatch($sformatf("STATUS.LINES_WRITTEN: %0d..%0d expected, %0d seen", low, high, data[31:16]));
        end
      end
      R_ERROR: begin
        for (int i = 0; i < ERROR_BITS; i++) begin
          value = error_expect(i, at);
          expect_value[i] = (value == 1);
          if (value < 0) care[i] = 1'b0;
        end
      end
      R_UNDERRUN_PIXELS: begin
        check_count($sformatf("UNDERRUN_PIXELS[%0d]", index), C_UNDERRUN, index, at, data, 32);
        return;
      end
      R_LINE_UNDERRUNS: begin
        check_count($sformatf("LINE_UNDERRUNS[%0d]", index), C_LINE_UNDER, index, at, data, 16);
        return;
      end
      R_DISCARDED_PIXELS: begin
        check_count($sformatf("DISCARDED_PIXELS[%0d]", index), C_DISCARDED, index, at, data, 32);
        return;
      end
      default: ;
    endcase
    check_bits(name, data, expect_value, care);
  endfunction

  // ==========================================================================
  // Stimulus and runs
  // ==========================================================================

  // Methods of a class are compiled out of line, which keeps the runs
  // from being inlined into one very large coroutine.
  class runs;

    // ==========================================================================
    // Sequencing
    // ==========================================================================

    task tick(int n = 1);
      repeat (n) @(posedge clk_core);
    endtask

    // Requests are queued and checked by the master as they complete.
    function int axi_post(int kind, logic [11:0] waddr, logic [31:0] wdata, logic [11:0] raddr,
                          int hold = 0, bit raw = 1'b0, logic [3:0] wstrb = 4'hF, int want = -1,
                          logic [31:0] need_mask = 32'h0, logic [31:0] need_value = 32'h0,
                          string text = "", int aw_lag = 0, int w_lag = 0, bit withdraw = 1'b0);
      axi_req_t request;
      ax_next_id++;
      request.kind       = kind;
      request.waddr      = waddr;
      request.wdata      = wdata;
      request.wstrb      = wstrb;
      request.raddr      = raddr;
      request.hold       = hold;
      request.aw_lag     = aw_lag;
      request.w_lag      = w_lag;
      request.withdraw   = withdraw;
      request.raw        = raw;
      request.want       = want;
      request.need_mask  = need_mask;
      request.need_value = need_value;
      request.note       = text;
      request.id         = ax_next_id;
      ax_aborted[ax_next_id] = 1'b0;
      axi_q.push_back(request);
      return ax_next_id;
    endfunction

    task axi_wait(int id);
      `WAIT_FOR(ax_done >= id);
    endtask

    task sync();
      `WAIT_FOR(ax_done >= ax_next_id);
    endtask

    function void reg_write(logic [11:0] address, logic [31:0] data);
      void'(axi_post(AX_WRITE, address, data, 12'h0));
    endfunction

    function void reg_write_expect(logic [11:0] address, logic [31:0] data, logic [1:0] resp);
      void'(axi_post(AX_WRITE, address, data, 12'h0, 0, 1'b0, 4'hF, int'(resp)));
    endfunction

    function void reg_read(logic [11:0] address);
      void'(axi_post(AX_READ, 12'h0, 32'h0, address));
    endfunction

    function void reg_read_want(logic [11:0] address, logic [1:0] resp);
      void'(axi_post(AX_READ, 12'h0, 32'h0, address, 0, 1'b0, 4'hF, int'(resp)));
    endfunction

    function void reg_read_need(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string text);
      void'(axi_post(AX_READ, 12'h0, 32'h0, address, 0, 1'b0, 4'hF, -1, mask, value, text));
    endfunction

    task read_value(logic [11:0] address, output logic [31:0] data, output logic [1:0] resp, input bit raw = 1'b0);
      int id;
      id = axi_post(AX_READ, 12'h0, 32'h0, address, 0, raw);
      axi_wait(id);
      data = ax_rdata[id];
      resp = ax_rresp[id];
    endtask

    function void profile_entry(int k, int column, int offset, int slope);
      reg_write(A_PROFILE + 12'(8 * k), 32'(offset) & 32'h003F_FFFF);
      reg_write(A_PROFILE + 12'(8 * k + 4), (32'(column) << 16) | (32'(slope) & 32'h0000_FFFF));
    endfunction

    function void facet_entry(int f, int delay, int trim);
      reg_write(A_FACET + 12'(8 * f), 32'(delay));
      reg_write(A_FACET + 12'(8 * f + 4), 32'(trim) & 32'h00FF_FFFF);
    endfunction

    function void load_pulse_codes(int key);
      logic [31:0] word;
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 4; j++)
          word[8 * j +: 8] = pulse_code_of(4 * i + j, key);
        reg_write(A_PULSE_CODE + 12'(4 * i), word);
      end
    endfunction

    function void load_thresholds(logic [7:0] flip);
      logic [31:0] word;
      for (int r = 0; r < 16; r++)
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++)
            word[8 * j +: 8] = bayer(r, 4 * i + j) ^ flip;
          reg_write(A_THRESHOLD + 12'(16 * r + 4 * i), word);
        end
    endfunction

    function void push_beat(logic [31:0] data, bit last, bit user);
      stream_q.push_back('{data: data, last: last, user: user});
    endfunction

    function void send_line(int seed, int line, int words, bit user);
      for (int w = 0; w < words; w++)
        push_beat(pixel_word(seed, line, w), w == words - 1, user && w == 0);
    endfunction

    // Register writes are finished first, so the page opens with them in place.
    task send_page(int seed, int lines, int words);
      sync();
      tick(2);
      for (int i = 0; i < lines; i++)
        send_line(seed, i, words, i == 0);
    endtask

    function void edge_at(int b, longint rise, int width);
      int i;
      i = bd_pulses[b].size();
      while (i > 0 && bd_pulses[b][i - 1].rise > rise)
        i--;
      bd_pulses[b].insert(i, '{rise: rise, width: width});
    endfunction

    function void edges(int b, longint first, int period, int count);
      for (int i = 0; i < count; i++)
        edge_at(b, first + longint'(i) * period, 4);
    endfunction

    function void edges_clear(int b);
      bd_pulses[b].delete();
    endfunction

    // First time from at on at which an edge of beam b at that time plus b
    // stays 8 cycles clear of the beam's next timeouts
    function longint clear_of_timeouts(longint at, int beams = BEAMS);
      longint bd_max;
      longint distance;
      bit     clash;
      bd_max = longint'(m_bd_max[19:0]);
      for (longint t = at; t < at + bd_max + 40; t++) begin
        clash = 1'b0;
        for (int b = 0; b < beams; b++) begin
          distance = (t + b + 2 - bd_last[b]) % bd_max;
          if (bd_ever[b] && (distance < 8 || distance > bd_max - 8))
            clash = 1'b1;
        end
        if (!clash)
          return t;
      end
      stimulus_fault("no edge time clear of the timeouts");
      return at;
    endfunction

    task wait_line_complete(int line);
      `WAIT_FOR(pg_open && line_max[line] != NEVER);
      `WAIT_FOR(cyc >= line_max[line] + 2);
    endtask

    task wait_pages(int count);
      `WAIT_FOR(pages_ended >= count);
    endtask

    task wait_edges_done();
      `WAIT_FOR(bd_pulses[0].size() == 0 && bd_pulses[1].size() == 0 && bd_pulses[2].size() == 0 && bd_pulses[3].size() == 0);
      tick(8);
    endtask

    task wait_stream_empty();
      `WAIT_FOR(stream_q.size() == 0);
      tick(2);
    endtask

    task wait_line_progress(int b, int line_serial, int pixels);
      `WAIT_FOR(serial[b] >= line_serial && (serial[b] > line_serial || strobes[b] >= pixels || !live[b]));
    endtask

    function void expect_error(int index);
      reg_read_need(A_ERROR, 32'h1 << index, 32'h1 << index, $sformatf("ERROR bit %0d required after its case", index));
    endfunction

    task clear_errors();
      reg_write(A_ERROR, 32'h0FFF_FFFF);
      sync();
    endtask

    function void read_counts();
      for (int b = 0; b < BEAMS; b++) begin
        reg_read(A_UNDERRUN_PIXELS + 12'(4 * b));
        reg_read(A_LINE_UNDERRUNS + 12'(4 * b));
        reg_read(A_DISCARDED_PIXELS + 12'(4 * b));
      end
      reg_read(A_ERROR);
      reg_read(A_STATUS);
    endfunction

    // Counts are compared as ranges, so a quiet moment makes them exact.
    function void require_exact(int kind, int beam, longint value, string name);
      logic [11:0] address;
      address = (kind == C_UNDERRUN) ? A_UNDERRUN_PIXELS : (kind == C_LINE_UNDER) ? A_LINE_UNDERRUNS : A_DISCARDED_PIXELS;
      reg_read_need(address + 12'(4 * beam), 32'hFFFF_FFFF, 32'(value),
                    $sformatf("%s[%0d] must be exactly %0d", name, beam, value));
    endfunction

    task drain_pins();
      `WAIT_FOR(expected[0].size() == 0 && expected[1].size() == 0 && expected[2].size() == 0 && expected[3].size() == 0);
      tick(8);
    endtask

    // ==========================================================================
    // Setup
    // ==========================================================================

    task probe_segments();
      logic [31:0] data;
      logic [1:0]  resp;
      int          low;
      int          high;
      int          middle;
      read_value(A_PROFILE + 12'(8 * 15 + 4), data, resp, 1'b1);
      if (resp !== 2'b00)
        mismatch("PROFILE entry 15 must exist (SEGMENTS is at least 16)");
      low  = 16;
      high = 49;
      while (low < high) begin
        middle = (low + high) / 2;
        read_value(A_PROFILE + 12'(8 * middle), data, resp, 1'b1);
        if (resp === 2'b00)
          low = middle + 1;
        else
          high = middle;
      end
      segments = low;
      if (segments > 48)
        mismatch("PROFILE answers beyond 48 entries");
      $display("profile entries: %0d", segments);
    endtask

    task reset_all();
      rst_core_n = 1'b0;
      rst_cfg_n  = 1'b0;
      tick(8);
      #(3.0);
      rst_core_n = 1'b1;
      rst_cfg_n  = 1'b1;
      tick(12);
    endtask

    task base_setup(int pixels, int lines, int delay, int key);
      reg_write(A_CTRL, 32'h0);
      reg_write(A_LINE_PIXELS, 32'(pixels));
      reg_write(A_PAGE_LINES, 32'(lines));
      load_pulse_codes(key);
      load_thresholds(8'h00);
      facet_entry(0, delay, 0);
    endtask

    task finish_checks();
      drain_pins();
      tick(20);
      read_counts();
      sync();
    endtask

    // ==========================================================================
    // Runs
    // ==========================================================================

    // Triangle of 16 segments of 320 columns at slope 1/64. Each crest passes
    // 4 lines, so every segment clips for 64 columns at the top.
    task workload_profile();
      for (int k = 0; k < 16; k++)
        if (k % 2 == 0)
          profile_entry(k, 320 * k, 0, 1024);
        else
          profile_entry(k, 320 * k, 320 * 1024, -1024);
    endtask

    task test_workload();
      longint      first;
      int          period;
      logic [31:0] data;
      logic [1:0]  resp;
      longint      underrun_read;
      real         figure;
      allow_underrun = 1'b0;
      ready_required = 1'b1;
      base_setup(5120, 16, 64, 21);
      workload_profile();
      reg_write(A_CTRL, 32'h1);
      send_page(1, 16, 320);
      wait_line_complete(7);
      period = 64 + 5120 + 60;
      first  = cyc + 30;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first, period, 5);
      `WAIT_FOR(scans_started[3] >= 2 && live[3] && strobes[3] >= 1000);
      reg_read(A_STATUS);
      reg_read(A_ERROR);
      wait_pages(1);
      finish_checks();

      underrun_read = 0;
      for (int b = 0; b < BEAMS; b++) begin
        read_value(A_UNDERRUN_PIXELS + 12'(4 * b), data, resp);
        underrun_read += longint'(data);
      end
      for (int b = 0; b < BEAMS; b++)
        stats_close(b);
      figure = (st_active > 0) ? real'(st_good) / real'(st_active) : 0.0;
      $display("lines printed %0d, pixels with the reference code %0d, active line cycles %0d", st_lines, st_good, st_active);
      $display("first strobe seen at E(8 + D) on %0d lines, last pixel with the reference code on %0d lines",
               latency_checks, st_last_good);
      $display("FIGURE beam_pixels_per_cycle %0.4f", figure);
      $display("FIGURE underrun_pixels %0d", underrun_read);
      if (underrun_read != st_underruns)
        mismatch($sformatf("UNDERRUN_PIXELS sum %0d against %0d strobes with code 0", underrun_read, st_underruns));
      if (st_last_good != 16)
        mismatch($sformatf("the last pixel of every line must carry the reference code: %0d of 16 lines", st_last_good));
      if (st_lines != 16 || latency_checks != 16)
        mismatch($sformatf("16 lines with the first strobe at E(8 + D) required, %0d lines and %0d on time",
                           st_lines, latency_checks));
      if (figure < 0.999)
        mismatch($sformatf("beam_pixels_per_cycle %0.4f below 0.999", figure));
      if (underrun_read != 0)
        mismatch("underrun pixels in the workload");
    endtask

    // A full ring first, so that white lines past a page's end would show any
    // old line left in their slots. Then pages of 6 and 9 lines back to back,
    // a gap, and a page of 5 one-word lines.
    task test_pages();
      longint first;
      int     period;
      allow_underrun = 1'b0;
      base_setup(128, 12, 64, 5);
      profile_entry(0, 0, 40000, 300);
      profile_entry(1, 64, 150000, -500);
      reg_write(A_CTRL, 32'h1);
      send_page(20, 12, 8);
      `WAIT_FOR(pg_id >= 1);
      tick(8);
      reg_write(A_PAGE_LINES, 32'd6);
      send_page(2, 6, 8);
      send_page(3, 9, 6);
      wait_line_complete(7);
      period = 300;
      first  = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + b, period, 22);
      `WAIT_FOR(pg_id >= 2);
      tick(20);
      reg_write(A_PAGE_LINES, 32'd9);
      reg_write(A_LINE_PIXELS, 32'd96);
      `WAIT_FOR(pg_id >= 3);
      tick(20);
      reg_write(A_PAGE_LINES, 32'd5);
      reg_write(A_LINE_PIXELS, 32'd16);
      wait_pages(3);
      tick(4 * period);
      send_page(4, 5, 1);
      wait_pages(4);
      finish_checks();
      for (int b = 0; b < BEAMS; b++) begin
        require_exact(C_LINE_UNDER, b, 0, "LINE_UNDERRUNS");
        if (lines_printed[b] != 10)
          mismatch($sformatf("beam %0d: 10 printed scans expected over the four pages, %0d modelled", b, lines_printed[b]));
      end
      held_behind_held();
      page_waits_for_run();
    endtask

    // A one-word page arrives behind an open page, so its only beat is held,
    // and the opening beat of the page after it is then offered with
    // s_axis_tready low until the one-word page has ended. The held beat must
    // keep its own data.
    task held_behind_held();
      longint first;
      for (int b = 0; b < BEAMS; b++)
        edges_clear(b);
      tick(10);
      send_page(21, 5, 1);
      push_beat(32'h9C9C_6363, 1'b1, 1'b1);
      for (int i = 0; i < 3; i++)
        send_line(22, i, 1, i == 0);
      `WAIT_FOR(pg_id >= 5);
      tick(8);
      reg_write(A_PAGE_LINES, 32'd1);
      wait_line_complete(4);
      `WAIT_FOR(wr_held);
      first = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + b, 200, 2);
      `WAIT_FOR(pg_id >= 6);
      tick(8);
      reg_write(A_PAGE_LINES, 32'd3);
      wait_line_complete(0);
      `WAIT_FOR(bd_pulses[0].size() == 0 && bd_pulses[3].size() == 0);
      first = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + b, 200, 1);
      `WAIT_FOR(pg_id >= 7);
      wait_line_complete(2);
      `WAIT_FOR(bd_pulses[0].size() == 0 && bd_pulses[3].size() == 0);
      first = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + b, 200, 1);
      wait_pages(7);
      finish_checks();
    endtask

    // The page is written with RUN at 1, and RUN is then 0 at beam 0's edge
    // and set again before the edges of beams 2 and 3 in the same facet. That
    // edge of beam 0 starts no scan, so the page starts a facet later with
    // every beam on scan 0.
    task page_waits_for_run();
      longint first;
      int     pages;
      int     id_run;
      pages = pages_ended;
      reg_write(A_PAGE_LINES, 32'd8);
      send_page(23, 8, 1);
      wait_line_complete(7);
      reg_write(A_CTRL, 32'h0);
      sync();
      tick(10);

      // beams 0 and 1 with RUN at 0
      first = cyc + 20;
      edges(0, first, 200, 3);
      edges(1, first + 3, 200, 3);
      `WAIT_FOR(cyc >= first + 12);
      reg_read_need(A_STATUS, 32'h2, 32'h0, "STATUS.PRINTING must stay 0 after a beam 0 edge with CTRL.RUN at 0");
      id_run = axi_post(AX_WRITE, A_CTRL, 32'h1, 12'h0);
      axi_wait(id_run);

      // beams 2 and 3 with RUN at 1
      first = cyc + 4;
      edges(2, first, 200, 3);
      edges(3, first + 1, 200, 3);
      wait_pages(pages + 1);
      finish_checks();
    endtask

    // A page of ordinary lines comes first, so that white fill overwrites old data.
    task test_stream();
      longint first;
      allow_underrun = 1'b0;
      base_setup(64, 8, 64, 9);
      profile_entry(0, 0, 70000, 200);
      reg_write(A_CTRL, 32'h1);
      send_page(31, 8, 4);
      wait_line_complete(7);
      first = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + 2 * b, 200, 2);
      wait_pages(1);
      tick(20);
      reg_write(A_PAGE_LINES, 32'd5);
      sync();

      push_beat(32'h1111_1111, 1'b0, 1'b0);
      push_beat(32'h2222_2222, 1'b1, 1'b0);
      wait_stream_empty();
      tick(8);
      expect_error(E_STREAM_NOPAGE);
      clear_errors();

      send_line(5, 0, 4, 1'b1);
      push_beat(pixel_word(5, 1, 0), 1'b0, 1'b0);
      push_beat(pixel_word(5, 1, 1), 1'b1, 1'b0);
      wait_stream_empty();
      tick(8);
      expect_error(E_STREAM_SHORT);
      clear_errors();

      for (int w = 0; w < 6; w++)
        push_beat(pixel_word(5, 2, w), w == 5, 1'b0);
      wait_stream_empty();
      tick(8);
      expect_error(E_STREAM_LONG);
      clear_errors();

      // a missing tlast drops the next line up to its tlast
      for (int w = 0; w < 4; w++)
        push_beat(pixel_word(5, 3, w), 1'b0, 1'b0);
      for (int w = 0; w < 4; w++)
        push_beat(pixel_word(5, 30, w), w == 3, 1'b0);
      wait_stream_empty();
      tick(8);
      expect_error(E_STREAM_LONG);
      clear_errors();

      // s_axis_tuser in mid-line closes the page's last line and is held
      push_beat(pixel_word(5, 4, 0), 1'b0, 1'b0);
      push_beat(pixel_word(5, 4, 1), 1'b0, 1'b0);
      reg_write(A_PAGE_LINES, 32'd4);
      send_page(6, 4, 4);
      `WAIT_FOR(beats_accepted >= 32 + 25);
      tick(8);
      expect_error(E_STREAM_TUSER);
      clear_errors();

      wait_line_complete(4);
      first = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + 2 * b, 200, 8);
      wait_pages(2);
      wait_stream_empty();
      wait_line_complete(3);
      push_beat(32'h3333_3333, 1'b0, 1'b0);
      push_beat(32'h4444_4444, 1'b0, 1'b0);
      push_beat(32'h5555_5555, 1'b1, 1'b0);
      wait_stream_empty();
      tick(8);
      expect_error(E_STREAM_NOPAGE);
      clear_errors();
      wait_pages(3);
      finish_checks();
    endtask

    task test_tables();
      longint      first;
      int          period;
      int          next_facet;
      int          line_serial;
      logic [31:0] data;
      logic [31:0] word;
      allow_underrun = 1'b0;
      base_setup(256, 12, 70, 33);
      reg_write(A_NCO_INCREMENT, 32'h00C0_0000);
      reg_write(A_ZONE_PIXELS, 32'd32);
      facet_entry(1, 90, 32'h0A_0000);
      facet_entry(2, 110, 32'hFC_0000);
      facet_entry(3, 130, 32'h12_3456);
      for (int b = 0; b < BEAMS; b++)
        reg_write(A_BEAM_START_DELAY + 12'(4 * b), 32'(3 * b));
      reg_write(A_LINEARITY + 12'h0, 32'hFE00_0100);
      reg_write(A_LINEARITY + 12'h4, 32'h0000_0300);
      reg_write(A_LINEARITY + 12'h8, 32'hFF00_0400);
      reg_write(A_LINEARITY + 12'hC, 32'h0222_0050);
      profile_entry(0, 0, 65536, 256);
      profile_entry(1, 128, 131072, -300);
      reg_write(A_CTRL, 32'h31);
      send_page(7, 12, 16);
      wait_line_complete(7);
      period = 560;
      first  = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + 2 * b, period, 5);

      // writes during the first printed line
      `WAIT_FOR(pg_printing && live[0] && live[3] && strobes[0] >= 40);
      line_serial = serial[0];
      reg_read(A_STATUS);
      for (int i = 0; i < 4; i++) begin
        word = {bayer(5, 4 * i + 3), bayer(5, 4 * i + 2), bayer(5, 4 * i + 1), bayer(5, 4 * i)} ^ 32'h5A5A_5A5A;
        reg_write(A_THRESHOLD + 12'(16 * 5 + 4 * i), word);
      end
      reg_write(A_THRESHOLD + 12'h004, 32'hFFFF_FFFF);
      reg_write(A_PULSE_CODE + 12'h00C, 32'hC3B5_A791);
      reg_write(A_PULSE_CODE + 12'h024, 32'h1357_9BDF);
      reg_write(A_LINEARITY + 12'hC, 32'h0111_FF80);
      next_facet = facet[0];
      reg_write(A_FACET + 12'(8 * next_facet), 32'd150);
      reg_read(A_FACET + 12'(8 * next_facet));
      reg_write_expect(A_PROFILE + 12'h008, 32'd99999, 2'b10);
      reg_write_expect(A_PROFILE + 12'h00C, 32'h00A0_0010, 2'b10);
      reg_write_expect(A_BEAM_CONSTANT, 32'h0000_1000, 2'b10);
      reg_read(A_PROFILE + 12'h008);
      reg_read(A_PROFILE + 12'h00C);
      reg_read(A_BEAM_CONSTANT);
      reg_write(A_BEAM_START_DELAY + 12'h8, 32'd20);

      // commit the staged facet entry in the next line, then select it
      wait_line_progress(0, line_serial + 1, 40);
      reg_write(A_FACET + 12'(8 * next_facet + 4), 32'h00F8_0000);
      reg_read(A_FACET + 12'(8 * next_facet));
      reg_read(A_FACET + 12'(8 * next_facet + 4));
      reg_write(A_FACET_COUNT, 32'(next_facet));
      reg_read(A_FACET_COUNT);
      wait_pages(1);

      // a lone word 1 commits the staging register, which the refused writes left alone
      tick(20);
      reg_write(A_PROFILE + 12'h00C, (32'd160 << 16) | 32'd200);
      reg_read_need(A_PROFILE + 12'h008, 32'hFFFF_FFFF, 32'd131072,
                    "PROFILE entry 1 start offset must come from the staging register");
      reg_write(A_PROFILE + 12'h010, 32'd30000);
      reg_read(A_PROFILE + 12'h010);
      reg_write(A_PROFILE + 12'h014, (32'd200 << 16) | 32'h0000_FF00);
      reg_write(A_PAGE_LINES, 32'd4);
      `WAIT_FOR(bd_pulses[3].size() == 0);
      tick(10);
      send_page(8, 4, 16);
      wait_line_complete(3);
      first = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + 2 * b, period, 1);
      wait_pages(2);
      finish_checks();
    endtask

    task test_clip();
      longint first;
      allow_underrun = 1'b1;
      base_setup(256, 4, 80, 45);
      profile_entry(0, 0, 6554, -1024);
      profile_entry(1, 48, 255590, 1024);
      profile_entry(2, 96, 0, 32767);
      profile_entry(3, 176, -2097152, -32768);
      profile_entry(4, 208, 2097151, 32767);
      profile_entry(5, 240, 131072, 0);
      reg_write(A_BEAM_CONSTANT + 12'h0, 32'h0);
      reg_write(A_BEAM_CONSTANT + 12'h4, 32'h001F_FFFF);
      reg_write(A_BEAM_CONSTANT + 12'h8, 32'h0020_0000);
      reg_write(A_BEAM_CONSTANT + 12'hC, 32'h0001_0000);
      reg_write(A_CTRL, 32'h1);
      send_page(9, 4, 16);
      wait_line_complete(3);
      first = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + 16 * b, 420, 1);
      wait_pages(1);
      drain_pins();
      tick(10);
      for (int b = 0; b < BEAMS; b++)
        expect_error(E_CLIP + b);
      clear_errors();

      // entry 2 does not start above entry 1, so neither it nor entry 3 is reached
      profile_entry(0, 0, 0, 512);
      profile_entry(1, 100, 196608, -512);
      profile_entry(2, 100, 0, 0);
      profile_entry(3, 150, 100000, 1000);
      profile_entry(4, 0, 0, 0);
      profile_entry(5, 0, 0, 0);
      reg_write(A_BEAM_CONSTANT + 12'h0, 32'h0003_FFFF);
      reg_write(A_BEAM_CONSTANT + 12'h4, 32'h003F_FFFF);
      reg_write(A_BEAM_CONSTANT + 12'h8, 32'h0002_0000);
      reg_write(A_BEAM_CONSTANT + 12'hC, 32'h003E_0000);
      send_page(10, 4, 16);
      wait_line_complete(3);
      first = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + 16 * b, 420, 1);
      wait_pages(2);
      finish_checks();
      fraction_ramp();
      clip_after_end();
    endtask

    // A slope of 16 / 65536 line per column from offset 0 gives word column
    // j the fraction j in all 16 columns, so over 4,096 columns each beam
    // meets every threshold of its row at f = T and at f = T + 1.
    task fraction_ramp();
      longint first;
      profile_entry(0, 0, 0, 16);
      profile_entry(1, 0, 0, 0);
      for (int b = 0; b < BEAMS; b++)
        reg_write(A_BEAM_CONSTANT + 12'(4 * b), 32'h0);
      reg_write(A_LINE_PIXELS, 32'd4096);
      sync();
      tick(2);
      for (int i = 0; i < 4; i++)
        for (int w = 0; w < 256; w++)
          push_beat(stripe_word(i, w), w == 255, i == 0 && w == 0);
      wait_line_complete(3);
      first = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + b, 4300, 1);
      wait_pages(3);
      finish_checks();
    endtask

    // Every column starts a profile segment and every second one clips, so
    // each walker waits on the shared profile port for every entry and is
    // still walking at the line's last strobe. The scan ends there, so once
    // ERROR is cleared behind it neither CLIP nor irq may rise again.
    task clip_after_end();
      longint first;
      int     pixels;
      int     ended;
      pixels = (segments > 32) ? 48 : 32;
      ended  = pages_ended;
      facet_entry(0, 0, 0);
      reg_write(A_LINE_PIXELS, 32'(pixels));
      reg_write(A_PAGE_LINES, 32'd4);
      reg_write(A_IRQ_ENABLE, 32'h0000_00F0);
      for (int k = 0; k < segments; k++)
        profile_entry(k, k, (k % 2 == 0) ? 32'h0_0800 : 32'h3_F800, 0);
      for (int b = 0; b < BEAMS; b++)
        reg_write(A_BEAM_CONSTANT + 12'(4 * b), 32'h0000_C000 + 32'h0000_1000 * 32'(b));
      clear_errors();
      send_page(23, 4, pixels / 16);
      wait_line_complete(3);
      first = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first, 1000, 1);

      // The clear waits out the event path of the columns walked before the end.
      wait_pages(ended + 1);
      tick(8);
      if (irq !== 1'b1)
        mismatch("irq low with CLIP enabled after a scan whose columns clip");
      reg_read_need(A_ERROR, 32'h0000_00F0, 32'h0000_00F0, "CLIP of every beam required before the clear");
      reg_write(A_ERROR, 32'h0FFF_FFFF);
      sync();
      tick(4);
      for (int i = 0; i < 60; i++) begin
        if (irq !== 1'b0) begin
          mismatch($sformatf("irq high %0d cycles after ERROR was cleared behind the scans' end", i + 4));
          break;
        end
        tick(1);
      end
      reg_read_need(A_ERROR, 32'h0000_00F0, 32'h0000_0000, "no CLIP after the scans have ended");
      reg_write(A_IRQ_ENABLE, 32'h0);
      finish_checks();
    endtask

    task test_beam_detect();
      longint first;
      int     period;
      allow_underrun = 1'b0;
      base_setup(128, 16, 64, 17);
      facet_entry(1, 72, 0);
      facet_entry(2, 80, 0);
      facet_entry(3, 88, 0);
      profile_entry(0, 0, 100000, -100);
      reg_write(A_BD_MIN, 32'h000F_FFFF);
      reg_write(A_BD_MAX, 32'd380);
      reg_write(A_CTRL, 32'h31);
      send_page(11, 16, 8);
      wait_line_complete(7);
      period = 300;
      first  = cyc + 20;
      edges(0, first, period, 14);
      edges(1, first + 1, period, 14);
      edges(3, first + 3, period, 14);

      // beam 2: a bounce, an early edge in mid-line and a missing edge
      edge_at(2, first + 2, 4);
      edge_at(2, first + 2 + period, 3);
      edge_at(2, first + 2 + period + 6, 4);
      edge_at(2, first + 2 + 2 * period, 4);
      edge_at(2, first + 2 + 2 * period + 100, 4);
      for (int i = 4; i < 14; i++)
        edge_at(2, first + 2 + longint'(i) * period, 4);

      // The first edges after reset come long before BD_MIN and are accepted.
      `WAIT_FOR(cyc >= first + 100);
      reg_write(A_BD_MIN, 32'd150);
      sync();

      // FACET_COUNT written in mid-line of beam 1
      `WAIT_FOR(serial[1] >= 2 && live[1] && strobes[1] >= 50);
      reg_write(A_FACET_COUNT + 12'h4, 32'd0);

      wait_pages(1);
      tick(150);
      reg_write(A_PAGE_LINES, 32'd8);
      send_page(12, 8, 8);

      // an accepted edge cuts beam 0's last line of the page
      `WAIT_FOR(pg_id >= 2 && scans_started[0] >= 2 && live[0] && strobes[0] >= 100);
      edges_clear(0);
      edge_at(0, cyc + 4, 4);
      wait_pages(2);
      finish_checks();
      expect_error(E_BD_EARLY + 2);
      expect_error(E_BD_TIMEOUT + 2);
      expect_error(E_LINE_CUT + 0);
      require_exact(C_DISCARDED, 0, count_total(C_DISCARDED, 0), "DISCARDED_PIXELS");
      if (count_total(C_DISCARDED, 0) == 0)
        mismatch("the cut line discarded no pixels");
      sync();
      missed_edges();
      max_below_min();
      window_edges();
      commands_at_edges();
      edge_after_timeout();
    endtask

    // Edges at the limits of the window, judged to the cycle: an edge one
    // cycle before BD_MIN is early, one at BD_MIN is accepted, and one at
    // BD_MAX is accepted with no timeout. Arrival times are the cycles in
    // which the synchronised edge is seen, as the specification counts them.
    task window_edges();
      longint first;
      longint at [BEAMS];
      for (int b = 0; b < BEAMS; b++)
        edges_clear(b);
      reg_write(A_BD_MIN, 32'd0);
      reg_write(A_BD_MAX, 32'h000F_FFFF);
      clear_errors();
      exact_window = 1'b1;

      // an edge accepted whatever the lower limit, then one at BD_MIN - 1;
      // after the timeout the lower limit is 0, and the same with BD_MIN - 2
      for (int early = 1; early <= 2; early++) begin
        first = cyc + 20;
        for (int b = 0; b < BEAMS; b++) begin
          at[b] = first + 3 * b + 2;
          edge_at(b, at[b] - 2, 2);
          edge_at(b, at[b] + 60 - early - 2, 2);
        end
        if (early == 1) begin
          `WAIT_FOR(cyc >= first + 12);
          reg_write(A_BD_MIN, 32'd60);
          reg_write(A_BD_MAX, 32'd150);
          sync();
        end
        `WAIT_FOR(cyc >= first + 80);
        for (int b = 0; b < BEAMS; b++)
          expect_error(E_BD_EARLY + b);
        sync();
        `WAIT_FOR(cyc >= first + 170);
        clear_errors();
      end

      // an edge at BD_MIN is accepted
      first = cyc + 10;
      for (int b = 0; b < BEAMS; b++) begin
        at[b] = first + 3 * b + 2;
        edge_at(b, at[b] - 2, 2);
        edge_at(b, at[b] + 60 - 2, 2);
      end
      `WAIT_FOR(cyc >= first + 80);
      reg_read_need(A_ERROR, 32'h0000_FF00, 32'h0000_0000, "no BD_EARLY or BD_TIMEOUT for edges at BD_MIN");
      sync();

      // an edge at BD_MAX is accepted, with no timeout
      first = cyc + 10;
      for (int b = 0; b < BEAMS; b++)
        edge_at(b, at[b] + 60 + 150 - 2, 2);
      `WAIT_FOR(cyc >= at[3] + 60 + 150 + 20);
      reg_read_need(A_ERROR, 32'h0000_FF00, 32'h0000_0000, "no BD_EARLY or BD_TIMEOUT for edges at BD_MAX");
      for (int b = 0; b < BEAMS; b++)
        reg_read(A_FACET_COUNT + 12'(4 * b));
      sync();
      `WAIT_FOR(cyc >= at[3] + 60 + 300 + 20);
      expect_error(E_BD_TIMEOUT + 0);
      sync();

      // A level held high through a core reset is first sampled at edge 3
      // after the release and seen at edge 5, and that edge is accepted. An
      // edge BD_MIN - 1 cycles after it is early.
      first = cyc + 10;
      for (int b = 0; b < BEAMS; b++)
        edge_at(b, first, 40);
      `WAIT_FOR(cyc >= first + 8);
      #(3.1);
      rst_core_n = 1'b0;
      tick(10);
      #(3.1);
      rst_core_n = 1'b1;
      `WAIT_FOR(!core_in_reset);
      for (int b = 0; b < BEAMS; b++)
        edge_at(b, core_release_at + 4 + 60 - 1 - 2, 2);
      `WAIT_FOR(cyc >= core_release_at + 90);
      for (int b = 0; b < BEAMS; b++)
        expect_error(E_BD_EARLY + b);
      for (int b = 0; b < BEAMS; b++)
        reg_read(A_FACET_COUNT + 12'(4 * b));
      sync();
      exact_window = 1'b0;
    endtask

    // Facets 600 cycles apart at BD_MIN 595 and BD_MAX 610. Beam 1 misses
    // one edge and beam 3 two in a row, and each missed edge must cost one
    // line. BD_MIN is 0 at the first edge, so that it is accepted whatever
    // the timeouts before it.
    task missed_edges();
      longint first;
      int     period;
      int     printed [BEAMS];
      int     timeouts [BEAMS];
      period = 600;
      for (int b = 0; b < BEAMS; b++)
        edges_clear(b);
      reg_write(A_BD_MIN, 32'd0);
      reg_write(A_BD_MAX, 32'd610);
      reg_write(A_PAGE_LINES, 32'd24);
      send_page(13, 24, 8);
      wait_line_complete(7);
      first = clear_of_timeouts(cyc + 20);
      for (int b = 0; b < BEAMS; b++) begin
        printed[b]  = lines_printed[b];
        timeouts[b] = bd_timeouts[b];
        for (int i = 0; i < 6; i++)
          if (!(b == 1 && i == 2) && !(b == 3 && (i == 2 || i == 3)))
            edge_at(b, first + b + longint'(i) * period, 4);
      end
      `WAIT_FOR(cyc >= first + period / 2);
      reg_write(A_BD_MIN, 32'd595);
      `WAIT_FOR(cyc >= first + period + period / 2);
      clear_errors();

      // After the last edges and before their timeouts
      `WAIT_FOR(cyc >= first + 5 * period + period / 2);
      reg_read_need(A_ERROR, 32'h0000_FF00, 32'h0000_A000, "BD_TIMEOUT on beams 1 and 3 only, and no BD_EARLY");
      for (int b = 0; b < BEAMS; b++)
        reg_read(A_FACET_COUNT + 12'(4 * b));
      wait_pages(3);
      finish_checks();
      for (int b = 0; b < BEAMS; b++) begin
        printed[b]  = lines_printed[b] - printed[b];
        timeouts[b] = bd_timeouts[b] - timeouts[b];
      end
      if (printed[0] != 6 || printed[1] != 5 || printed[2] != 6 || printed[3] != 4)
        mismatch($sformatf("lines printed %0d %0d %0d %0d, 6 5 6 4 expected", printed[0], printed[1], printed[2], printed[3]));
      if (timeouts[0] != 0 || timeouts[1] != 1 || timeouts[2] != 0 || timeouts[3] != 2)
        mismatch($sformatf("timeouts %0d %0d %0d %0d, 0 1 0 2 expected", timeouts[0], timeouts[1], timeouts[2], timeouts[3]));
    endtask

    // Edges on all four beams in one cycle, every BD_MAX + s cycles for s
    // from 0 to 4. From s = 1 on, a timeout takes every second scan and the
    // writer refills that scan's slots at once, so the edge s cycles later
    // must print the scan after it: lines 0, 8 and 16 of 24 for beam 0. The
    // last timeout ends the page, and the edge after it starts nothing. The
    // profile is flat, so each beam reads its printed line alone.
    task edge_after_timeout();
      longint first;
      int     pages;
      int     printed [BEAMS];
      for (int b = 0; b < BEAMS; b++)
        edges_clear(b);
      for (int f = 0; f < 4; f++)
        facet_entry(f, 64, 0);
      profile_entry(0, 0, 0, 0);
      reg_write(A_BD_MIN, 32'd0);
      reg_write(A_BD_MAX, 32'd167);
      reg_write(A_LINE_PIXELS, 32'd32);
      reg_write(A_PAGE_LINES, 32'd24);
      clear_errors();
      exact_window = 1'b1;

      for (int spacing = 0; spacing <= 4; spacing++) begin
        pages = pages_ended;
        for (int b = 0; b < BEAMS; b++)
          printed[b] = lines_printed[b];
        send_page(51 + spacing, 24, 2);
        wait_line_complete(7);
        first = clear_of_timeouts(cyc + 20);
        for (int b = 0; b < BEAMS; b++)
          edges(b, first, 167 + spacing, (spacing == 0) ? 7 : 4);
        wait_pages(pages + 1);
        wait_edges_done();
        drain_pins();

        for (int b = 0; b < BEAMS; b++) begin
          printed[b] = lines_printed[b] - printed[b];
          if (printed[b] != ((spacing == 0) ? 6 : 3))
            stimulus_fault($sformatf("edges %0d cycles after BD_MAX: beam %0d printed %0d lines", spacing, b, printed[b]));
        end
      end

      finish_checks();
      exact_window = 1'b0;
    endtask

    // With BD_MAX below BD_MIN no edge after the first is accepted, and beam 0
    // times out every BD_MAX cycles.
    task max_below_min();
      longint first;
      reg_write(A_BD_MIN, 32'd0);
      reg_write(A_BD_MAX, 32'd100);
      clear_errors();
      first = clear_of_timeouts(cyc + 20, 1);
      edge_at(0, first, 4);
      `WAIT_FOR(cyc >= first + 30);
      reg_write(A_BD_MIN, 32'd200);
      sync();
      edge_at(0, first + 150, 4);
      edge_at(0, first + 280, 4);
      edge_at(0, first + 410, 4);
      `WAIT_FOR(cyc >= first + 470);
      reg_read_need(A_ERROR, 32'h0000_1100, 32'h0000_1100, "BD_EARLY and BD_TIMEOUT of beam 0");
      reg_read(A_FACET_COUNT);
      sync();
    endtask

    // A write posted at edge accept - 3 to an idle master and slave is
    // accepted at clk_cfg edge accept.
    task write_aimed(logic [11:0] address, logic [31:0] data, longint accept, output int id);
      `WAIT_FOR(cyc >= accept - 3);
      if (cyc != accept - 3 || ax_busy || axi_q.size() != 0 || accept % 2 != 0)
        stimulus_fault($sformatf("write of 0x%03h cannot be aimed at edge %0d", address, accept));
      id = axi_post(AX_WRITE, address, data, 12'h0);
    endtask

    function string offset_text(int offset);
      return $sformatf("%s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    endfunction

    // ERROR clears and FACET_COUNT writes accepted at clk_cfg edge A next to
    // an edge of the beam, at offsets from A - 2 to A + 2. A command takes
    // effect at clk_core edge A + 1 alone, so a BD_EARLY event seen at A or
    // later survives the clear, and a line started by an edge seen at A + 1
    // takes the written facet while the counter steps on from it.
    task commands_at_edges();
      longint      at;
      longint      accept [BEAMS];
      int          offset [BEAMS];
      int          written [BEAMS];
      int          id [BEAMS];
      int          pages;
      bit          kept;
      logic [31:0] bit_early;

      for (int b = 0; b < BEAMS; b++)
        edges_clear(b);
      at = clear_of_timeouts(cyc + 20);
      `WAIT_FOR(cyc >= at);
      reg_write(A_BD_MAX, 32'h000F_FFFF);
      sync();

      // ERROR clear and an early edge of beam 0
      bit_early = 32'h1 << E_BD_EARLY;
      reg_write(A_BD_MIN, 32'h000F_FFFF);
      reg_write(A_IRQ_ENABLE, bit_early);
      clear_errors();
      edge_at(0, cyc + 10, 4);
      tick(30);
      for (int d = -2; d <= 2; d++) begin
        edge_at(0, cyc + 10, 4);
        at = cyc + 40 + (cyc % 2);
        edge_at(0, at + d - 2, 4);
        `WAIT_FOR(cyc >= at - 4);
        #(1.0);
        if (irq !== 1'b1)
          mismatch($sformatf("irq low with BD_EARLY[0] set and enabled, before the clear at edge %0d", at));
        write_aimed(A_ERROR, bit_early, at, id[0]);
        kept = (d >= 0);
        `WAIT_FOR(cyc >= at + 4);
        for (int i = 0; i < 16; i++) begin
          #(1.0);
          if (irq !== kept) begin
            mismatch($sformatf("irq %b at cycle %0d, %b expected through cycle %0d: BD_EARLY[0] edge seen at A %s, clear accepted at A = %0d",
                               irq, cyc, kept, at + 19, offset_text(d), at));
            break;
          end
          tick();
        end
        if (kept)
          reg_read_need(A_ERROR, bit_early, bit_early, $sformatf("BD_EARLY[0] set after an edge seen at A %s", offset_text(d)));
        else
          reg_read_need(A_ERROR, bit_early, 32'h0, $sformatf("BD_EARLY[0] clear after an edge seen at A %s", offset_text(d)));
        sync();
        if (ax_accept_at[id[0]] != at)
          stimulus_fault($sformatf("ERROR clear accepted at %0d, aimed at %0d", ax_accept_at[id[0]], at));
      end
      reg_write(A_IRQ_ENABLE, 32'h0);

      // FACET_COUNT[b] written at A with the edge of beam b seen at A + b - 1
      reg_write(A_BD_MIN, 32'd0);
      reg_write(A_CTRL, 32'h71);
      for (int f = 0; f < 8; f++)
        facet_entry(f, 64 + 5 * f, 0);
      for (int b = 0; b < BEAMS; b++)
        reg_write(A_FACET_COUNT + 12'(4 * b), 32'd0);
      reg_write(A_PAGE_LINES, 32'd32);
      pages = pages_ended;
      send_page(14, 32, 8);
      wait_line_complete(7);
      sync();
      at = cyc + 940 + (cyc % 2);
      for (int b = 0; b < BEAMS; b++) begin
        accept[b]  = at + 20 * b;
        offset[b]  = b - 1;
        written[b] = (5 + b) % 8;
        for (int i = 0; i < 8; i++)
          edge_at(b, accept[b] + offset[b] - 2 + longint'(i - 3) * 300, 4);
      end
      exact_commands = 1'b1;
      for (int b = 0; b < BEAMS; b++)
        write_aimed(A_FACET_COUNT + 12'(4 * b), 32'(written[b]), accept[b], id[b]);
      wait_pages(pages + 1);
      exact_commands = 1'b0;
      finish_checks();
      for (int b = 0; b < BEAMS; b++) begin
        if (ax_accept_at[id[b]] != accept[b])
          stimulus_fault($sformatf("FACET_COUNT[%0d] write accepted at %0d, aimed at %0d", b, ax_accept_at[id[b]], accept[b]));
        reg_read_need(A_FACET_COUNT + 12'(4 * b), 32'h7, 32'((written[b] + (offset[b] > 0 ? 5 : 4)) % 8),
                      $sformatf("FACET_COUNT[%0d] four edges after a write of %0d with the edge at A %s",
                                b, written[b], offset_text(offset[b])));
      end
      sync();
    endtask

    task test_core_reset();
      longint      first;
      int          period;
      int          id_read;
      logic [31:0] data;
      allow_underrun = 1'b1;
      base_setup(128, 24, 8, 27);
      for (int b = 0; b < 3; b++)
        reg_write(A_BEAM_START_DELAY + 12'(4 * b), 32'd56);
      profile_entry(0, 0, 30000, 400);
      reg_write(A_CTRL, 32'h1);
      send_page(13, 12, 8);
      wait_line_complete(7);
      period = 260;
      first  = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + b, period, 30);

      // scan 2 is starved, then the rest of the page follows
      `WAIT_FOR(scans_started[3] >= 3);
      tick(10);
      for (int i = 12; i < 20; i++)
        send_line(13, i, 8, 1'b0);
      tick(30);
      for (int b = 0; b < BEAMS; b++)
        require_exact(C_LINE_UNDER, b, 1, "LINE_UNDERRUNS");
      wait_stream_empty();
      stream_gap = 15;
      for (int i = 20; i < 24; i++)
        send_line(13, i, 8, 1'b0);

      // core reset in mid-line, as a beat is offered
      `WAIT_FOR(scans_started[0] >= 4 && live[0] && strobes[0] >= 20);
      for (int b = 0; b < BEAMS; b++)
        edges_clear(b);
      do
        @(negedge clk_core);
      while (!stream_presented || s_axis_tready !== 1'b1);
      #(1.0);
      rst_core_n = 1'b0;

      // a beat offered from the edge that enters reset must not be taken
      `WAIT_FOR(core_in_reset);
      stream_in_reset = 1'b1;
      stream_q.push_back('{data: 32'h5555_5555, last: 1'b0, user: 1'b0});
      tick(4);
      stream_in_reset  = 1'b0;
      stream_q.delete();
      stream_presented = 1'b0;
      tick(4);
      reg_read(A_STATUS);
      reg_read(A_RESET_STATUS);
      reg_write_expect(A_FACET_COUNT, 32'd3, 2'b10);
      reg_write_expect(A_ERROR, 32'h0FFF_FFFF, 2'b10);
      reg_write_expect(A_PAGE_LINES, 32'd8, 2'b00);
      reg_read(A_CTRL);
      sync();
      stream_gap = 0;

      // The read is offered a clk_cfg cycle ahead of the release, since ready
      // rises a cycle after the valid.
      `WAIT_FOR(cyc % 2 == 1);
      id_read = axi_post(AX_READ, 12'h0, 32'h0, A_UNDERRUN_PIXELS + 12'hC, 0, 1'b0, 4'hF);
      tick(2);
      #(3.1);
      rst_core_n = 1'b1;
      send_page(14, 8, 8);
      axi_wait(id_read);
      $display("core register read accepted at clk_core edge %0d after rst_core_n rose",
               ax_accept_at[id_read] - core_release_at + 1);
      if (ax_accept_at[id_read] != core_release_at)
        stimulus_fault("core register read not accepted at the first clk_core edge after the core reset");
      if (ax_accept_at[id_read] <= core_release_at + 1 && ax_rresp[id_read] !== 2'b10)
        mismatch("core register read in the first cycle after the core reset must answer SLVERR");
      reg_read(A_CTRL);
      tick(10);
      read_counts();
      reg_read(A_FACET_COUNT);
      reg_read(A_RESET_STATUS);
      for (int b = 0; b < BEAMS; b++) begin
        require_exact(C_LINE_UNDER, b, 0, "LINE_UNDERRUNS");
        require_exact(C_UNDERRUN, b, 0, "UNDERRUN_PIXELS");
      end
      sync();

      wait_line_complete(7);
      first = cyc + 30;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + b, period, 3);
      wait_pages(1);
      finish_checks();
      for (int b = 0; b < BEAMS; b++)
        require_exact(C_UNDERRUN, b, count_total(C_UNDERRUN, b), "UNDERRUN_PIXELS");
      $display("underrun pixels after the core reset: %0d %0d %0d %0d",
               count_total(C_UNDERRUN, 0), count_total(C_UNDERRUN, 1), count_total(C_UNDERRUN, 2), count_total(C_UNDERRUN, 3));
      reset_mid_walk();
    endtask

    // A core reset while every walker is in mid-line, on a line whose every
    // column clips: no walk may go on after the reset, so ERROR stays 0.
    task reset_mid_walk();
      longint first;
      for (int b = 0; b < BEAMS; b++)
        reg_write(A_BEAM_CONSTANT + 12'(4 * b), 32'h001F_FFFF);
      reg_write(A_LINE_PIXELS, 32'd2048);
      reg_write(A_PAGE_LINES, 32'd8);
      send_page(16, 8, 128);
      wait_line_complete(7);
      first = cyc + 30;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + b, 3000, 1);
      `WAIT_FOR(live[3] && strobes[3] >= 100);
      for (int b = 0; b < BEAMS; b++)
        edges_clear(b);
      @(posedge clk_core);
      #(3.1);
      rst_core_n = 1'b0;
      tick(8);
      #(3.1);
      rst_core_n = 1'b1;
      `WAIT_FOR(!core_in_reset);
      tick(200);
      reg_read_need(A_ERROR, 32'h0FFF_FFFF, 32'h0, "ERROR must stay 0 after a core reset in mid-line");
      reg_read(A_STATUS);
      sync();
    endtask

    task test_cfg_reset();
      longint      first;
      int          period;
      int          id_held;
      int          id_first;
      logic [31:0] data;
      longint      underruns [BEAMS];
      allow_underrun = 1'b1;
      base_setup(128, 20, 8, 51);
      for (int b = 0; b < 3; b++)
        reg_write(A_BEAM_START_DELAY + 12'(4 * b), 32'd56);
      profile_entry(0, 0, 50000, 300);
      profile_entry(1, 64, 140000, -300);
      reg_write(A_CTRL, 32'h1);
      send_page(15, 12, 8);
      wait_line_complete(7);
      period = 260;
      first  = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + b, period, 40);

      `WAIT_FOR(scans_started[3] >= 3);
      tick(10);
      for (int i = 12; i < 20; i++)
        send_line(15, i, 8, 1'b0);
      `WAIT_FOR(scans_started[0] >= 4 && live[0] && strobes[0] >= 30 && live[3]);

      // configuration reset with a write response held open
      id_held = axi_post(AX_WRITE, A_IRQ_ENABLE, 32'h00F0_0000, 12'h0, 1000, 1'b0, 4'hF);
      `WAIT_FOR(ax_busy && ax_cur.id == id_held && ax_b_seen);
      @(posedge clk_core);
      #(3.1);
      rst_cfg_n = 1'b0;
      tick(7);
      id_first = axi_post(AX_READ, 12'h0, 32'h0, A_CTRL, 0, 1'b0, 4'hF);
      `WAIT_FOR(cyc % 2 == 0);
      #(3.1);
      rst_cfg_n = 1'b1;
      axi_wait(id_first);
      if (!ax_aborted[id_held] || ax_bresp.exists(id_held))
        mismatch("the held write response survived the configuration reset");
      if (ax_accept_at[id_first] <= cfg_release_at + 2)
        mismatch("read accepted in the first cycle after the configuration reset");
      reg_read(A_PULSE_CODE);
      reg_read(A_BD_MAX);
      reg_read(A_LINE_PIXELS);
      reg_read(A_IRQ_ENABLE);
      sync();
      if (irq !== 1'b0)
        mismatch("irq high after the configuration reset");
      drain_pins();
      tick(20);
      read_counts();
      for (int b = 0; b < BEAMS; b++) begin
        require_exact(C_LINE_UNDER, b, 1, "LINE_UNDERRUNS");
        underruns[b] = count_total(C_UNDERRUN, b);
      end

      // the page waits for RUN, and profile and beam constants stay locked
      load_pulse_codes(52);
      load_thresholds(8'h33);
      facet_entry(0, 8, 0);
      for (int b = 0; b < 3; b++)
        reg_write(A_BEAM_START_DELAY + 12'(4 * b), 32'd56);
      reg_write_expect(A_PROFILE + 12'h000, 32'd50000, 2'b10);
      reg_write_expect(A_BEAM_CONSTANT + 12'h4, 32'd1000, 2'b10);
      sync();
      `WAIT_FOR(bd_level[0]);
      tick(40);
      reg_write(A_CTRL, 32'h1);
      wait_pages(1);
      finish_checks();
      for (int b = 0; b < BEAMS; b++)
        if (count_total(C_UNDERRUN, b) < underruns[b])
          mismatch("underrun count lost in the configuration reset");
    endtask

    // Every word of every table is written, then all are read back, so a
    // word that aliases another or a bit that cannot take the pattern's
    // value shows. Two calls with complementary patterns set each bit both ways.
    function void table_sweep(logic [31:0] pattern);
      logic [11:0] words [$];
      for (int b = 0; b < BEAMS; b++) begin
        words.push_back(A_BEAM_CONSTANT + 12'(4 * b));
        words.push_back(A_BEAM_START_DELAY + 12'(4 * b));
      end
      for (int i = 0; i < 16; i++) begin
        words.push_back(A_PULSE_CODE + 12'(4 * i));
        words.push_back(A_LINEARITY + 12'(4 * i));
      end
      for (int i = 0; i < 64; i++)
        words.push_back(A_THRESHOLD + 12'(4 * i));
      for (int f = 0; f < 8; f++) begin
        words.push_back(A_FACET + 12'(8 * f));
        words.push_back(A_FACET + 12'(8 * f + 4));
      end
      for (int k = 0; k < segments; k++) begin
        words.push_back(A_PROFILE + 12'(8 * k));
        words.push_back(A_PROFILE + 12'(8 * k + 4));
      end
      foreach (words[i])
        reg_write(words[i], pattern ^ mix32(32'(words[i])));
      foreach (words[i])
        reg_read(words[i]);
    endfunction

    task test_registers();
      logic [31:0] data;
      logic [1:0]  resp;
      int          id;
      int          offset;
      int          results [$];
      int          offsets [$];
      longint      start;
      reg_kind_t   kind;
      int          index;
      logic [11:0] holes [$];
      int          address_lag [3];
      int          data_lag [3];

      // reset values of the whole map
      for (int a = 0; a < 'h0A0; a += 4)
        reg_read(12'(a));
      for (int a = 'h100; a < 'h140; a += 4)
        reg_read(12'(a));
      for (int a = 'h200; a < 'h2C0; a += 4)
        reg_read(12'(a));
      for (int a = 'h400; a < 'h500; a += 4)
        reg_read(12'(a));
      for (int a = 0; a < 8 * segments; a += 4)
        reg_read(A_PROFILE + 12'(a));

      // holes and the end of the profile
      holes = '{12'h070, 12'h07C, 12'h0A0, 12'h0FC, 12'h140, 12'h1FC, 12'h240, 12'h27C, 12'h2C0,
                12'h3FC, 12'h500, 12'h7FC, 12'hFFC};
      holes.push_back(A_PROFILE + 12'(8 * segments));
      holes.push_back(A_PROFILE + 12'(8 * segments + 4));
      foreach (holes[i]) begin
        reg_read(holes[i]);
        reg_write_expect(holes[i], 32'hFFFF_FFFF, 2'b10);
      end

      // every writable register with all ones, then a pattern
      for (int a = 0; a < 'h0A0; a += 4) begin
        kind = decode(12'(a), segments, index);
        if (kind == R_HOLE || read_only(kind) || kind == R_ERROR)
          continue;
        reg_write(12'(a), 32'hFFFF_FFFF);
        reg_read(12'(a));
        reg_write(12'(a), 32'hA5A5_5A5A);
        reg_read(12'(a));
      end
      for (int a = 'h100; a < 'h140; a += 4) begin
        reg_write(12'(a), 32'hFFFF_FFFF ^ 32'(a));
        reg_read(12'(a));
      end
      for (int a = 'h200; a < 'h240; a += 4) begin
        reg_write(12'(a), 32'h1234_5678 + 32'(a));
        reg_read(12'(a));
      end
      for (int a = 'h400; a < 'h500; a += 12) begin
        reg_write(12'(a & 'hFFC), 32'hFFFF_FFFF - 32'(a));
        reg_read(12'(a & 'hFFC));
      end
      for (int k = 0; k < segments; k += 5) begin
        profile_entry(k, 8 * k + 1, 32'h0015_5555 ^ 32'(k), 32'h0000_8001 + 32'(k));
        reg_read(A_PROFILE + 12'(8 * k));
        reg_read(A_PROFILE + 12'(8 * k + 4));
      end
      for (int f = 0; f < 8; f++) begin
        facet_entry(f, 32'hFFFF - f, 32'hFF_FFFF - f);
        reg_read(A_FACET + 12'(8 * f));
        reg_read(A_FACET + 12'(8 * f + 4));
      end

      // refused values change nothing
      reg_write_expect(A_PAGE_LINES, 32'hFFFF_0000, 2'b10);
      reg_write_expect(A_LINE_PIXELS, 32'd0, 2'b10);
      reg_write_expect(A_LINE_PIXELS, 32'd5136, 2'b10);
      reg_write_expect(A_LINE_PIXELS, 32'd100, 2'b10);
      reg_write_expect(A_LINE_PIXELS, 32'hFFFF_E000, 2'b10);
      reg_write_expect(A_NCO_INCREMENT, 32'h0100_0001, 2'b10);
      reg_write_expect(A_ZONE_PIXELS, 32'd15, 2'b10);
      for (int a = 0; a < 'h030; a += 4)
        reg_read(12'(a));
      reg_write_expect(A_LINE_PIXELS, 32'd5120, 2'b00);
      reg_write_expect(A_LINE_PIXELS, 32'd16, 2'b00);
      reg_write_expect(A_NCO_INCREMENT, 32'hFE00_0000, 2'b00);
      reg_write_expect(A_ZONE_PIXELS, 32'd16, 2'b00);
      reg_write_expect(A_PAGE_LINES, 32'h0001_0001, 2'b00);
      for (int a = 0; a < 'h030; a += 4)
        reg_read(12'(a));

      // one staging register per table, and word 0 reads the committed field
      facet_entry(5, 16'h1111, 24'h222222);
      reg_write(A_FACET + 12'h28, 32'h0000_3333);
      reg_read(A_FACET + 12'h28);
      reg_write(A_FACET + 12'h34, 32'h0044_4444);
      reg_read(A_FACET + 12'h30);
      reg_read(A_FACET + 12'h28);
      profile_entry(2, 40, 1000, 7);
      reg_write(A_PROFILE + 12'h010, 32'd2000);
      reg_read(A_PROFILE + 12'h010);
      reg_write(A_PROFILE + 12'h01C, 32'h0050_0003);
      reg_read(A_PROFILE + 12'h018);
      reg_read(A_PROFILE + 12'h010);

      // read responses held until rready, one of them an error
      id = axi_post(AX_READ, 12'h0, 32'h0, A_LINE_PIXELS, 6);
      axi_wait(id);
      id = axi_post(AX_READ, 12'h0, 32'h0, 12'h070, 3);
      axi_wait(id);

      // write strobes are ignored
      id = axi_post(AX_WRITE, A_BD_MIN, 32'h0001_2345, 12'h0, 0, 1'b0, 4'h0);
      axi_wait(id);
      reg_read(A_BD_MIN);

      // a write and a read offered together: the write goes first
      id = axi_post(AX_BOTH, A_IRQ_ENABLE, 32'h0000_0008, A_IRQ_ENABLE, 0, 1'b0, 4'hF);
      axi_wait(id);
      if (ax_rdata[id] != 32'h0000_0008)
        mismatch($sformatf("read offered with a write to IRQ_ENABLE: 0x8 expected, 0x%08h read", ax_rdata[id]));
      id = axi_post(AX_BOTH, A_THRESHOLD + 12'h40, 32'h0BAD_F00D, A_THRESHOLD + 12'h40, 0, 1'b0, 4'hF);
      axi_wait(id);
      if (ax_rdata[id] != 32'h0BAD_F00D)
        mismatch("read offered with a write to THRESHOLD did not return the new word");

      // a read waits while the write's response is held
      id = axi_post(AX_BOTH, A_IRQ_ENABLE, 32'h0100_0008, A_IRQ_ENABLE, 5);
      axi_wait(id);
      if (ax_rdata[id] != 32'h0100_0008)
        mismatch($sformatf("read behind a held write response: 0x01000008 expected, 0x%08h read", ax_rdata[id]));

      // a read offered ahead of the write, or with only its address or only
      // its data, goes first and returns the old word
      address_lag = '{1, 0, 2};
      data_lag    = '{1, 2, 0};
      for (int i = 0; i < 3; i++) begin
        id = axi_post(AX_BOTH, A_IRQ_ENABLE, 32'h0000_0008 | (32'(i + 2) << 24), A_IRQ_ENABLE, 0, 1'b0, 4'hF,
                      -1, 32'h0, 32'h0, "", address_lag[i], data_lag[i]);
        axi_wait(id);
        if (ax_rdata[id] != (32'h0000_0008 | (32'(i + 1) << 24)))
          mismatch($sformatf("read offered ahead of a write, lags %0d and %0d: old word expected, 0x%08h read",
                             address_lag[i], data_lag[i], ax_rdata[id]));
      end
      reg_read_need(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0400_0008, "IRQ_ENABLE written after the reads offered ahead of it");

      // write address and data offered in different cycles
      void'(axi_post(AX_WRITE, A_BEAM_START_DELAY + 12'h4, 32'h0000_0123, 12'h0, 0, 1'b0, 4'hF, -1, 32'h0, 32'h0, "", 0, 3));
      reg_read(A_BEAM_START_DELAY + 12'h4);
      void'(axi_post(AX_WRITE, A_BEAM_START_DELAY + 12'h4, 32'h0000_0321, 12'h0, 0, 1'b0, 4'hF, -1, 32'h0, 32'h0, "", 2, 0));
      reg_read(A_BEAM_START_DELAY + 12'h4);

      // Valids withdrawn before the handshake break the protocol. The slave
      // must take nothing and answer nothing, and serve the next request.
      void'(axi_post(AX_WRITE, A_BEAM_START_DELAY + 12'h4, 32'h0000_0555, 12'h0, 0, 1'b0, 4'hF, -1, 32'h0, 32'h0, "",
                     0, 0, 1'b1));
      void'(axi_post(AX_READ, 12'h0, 32'h0, A_BEAM_START_DELAY + 12'h4, 0, 1'b0, 4'hF, -1, 32'h0, 32'h0, "",
                     0, 0, 1'b1));
      reg_read_need(A_BEAM_START_DELAY + 12'h4, 32'hFFFF_FFFF, 32'h0000_0321, "BEAM_START_DELAY[1] kept after a withdrawn write");

      table_sweep(32'h5A3C_96E1);
      table_sweep(~32'h5A3C_96E1);

      // FACET_COUNT is a core register that reads back
      for (int b = 0; b < BEAMS; b++) begin
        reg_write(A_FACET_COUNT + 12'(4 * b), 32'(7 - b) | 32'hFFFF_FFF8);
        reg_read(A_FACET_COUNT + 12'(4 * b));
      end

      // a beat with no page open sets STREAM_NOPAGE and raises irq
      reg_write(A_CTRL, 32'h1);
      reg_write(A_PAGE_LINES, 32'd1);
      reg_write(A_LINE_PIXELS, 32'd16);
      reg_read(A_ERROR);
      push_beat(32'hDEAD_BEEF, 1'b1, 1'b0);
      wait_stream_empty();
      tick(8);
      expect_error(E_STREAM_NOPAGE);
      sync();
      if (irq !== 1'b1)
        mismatch("irq low with STREAM_NOPAGE set and enabled");
      reg_write(A_IRQ_ENABLE, 32'h0000_0001);
      sync();
      tick(6);
      if (irq !== 1'b0)
        mismatch("irq high with only a disabled flag set");
      reg_write(A_IRQ_ENABLE, 32'h0FFF_FFFF);
      sync();
      tick(6);
      if (irq !== 1'b1)
        mismatch("irq low with every flag enabled and STREAM_NOPAGE set");
      reg_write(A_ERROR, 32'h0000_0008);
      reg_read(A_ERROR);
      sync();
      tick(6);
      if (irq !== 1'b0)
        mismatch("irq high after ERROR was cleared");

      // W1C clear against one new event, swept across the clear
      for (offset = -8; offset <= 8; offset++) begin
        `WAIT_FOR(!ax_busy && axi_q.size() == 0 && stream_q.size() == 0 && !stream_presented);
        @(posedge clk_core);
        if (cyc % 2 == 0)
          @(posedge clk_core);
        start = cyc;
        while (cyc <= start + 18) begin
          if (cyc == start + 8 + offset)
            push_beat(32'hC1EA_0000 + 32'(offset + 8), 1'b1, 1'b0);
          if (cyc == start + 6)
            id = axi_post(AX_WRITE, A_ERROR, 32'h0000_0008, 12'h0, 0, 1'b0, 4'hF);
          @(posedge clk_core);
        end
        axi_wait(id);
        wait_stream_empty();
        tick(6);
        read_value(A_ERROR, data, resp);
        offsets.push_back(int'(last_beat_at - ax_accept_at[id]));
        results.push_back(int'(data[E_STREAM_NOPAGE]));
        if (data[E_STREAM_NOPAGE])
          reg_write(A_ERROR, 32'h0000_0008);
      end
      $write("W1C sweep (event cycle after the clear: flag)");
      foreach (results[i])
        $write(" %0d:%0d", offsets[i], results[i]);
      $write("\n");
      for (int i = 1; i < results.size(); i++)
        if (offsets[i] > offsets[i - 1] && results[i] < results[i - 1])
          mismatch($sformatf("STREAM_NOPAGE lost: event %0d cycles after the clear reads 0 where %0d read 1",
                             offsets[i], offsets[i - 1]));
      if (results[0] != 0 || results[results.size() - 1] != 1)
        mismatch("W1C sweep: an event well before the clear must be cleared, one well after must stay");

      // core registers answer SLVERR through the core reset
      reg_write(A_FACET_COUNT + 12'h8, 32'd2);
      sync();
      @(posedge clk_core);
      #(3.1);
      rst_core_n = 1'b0;
      tick(8);
      reg_read_need(A_RESET_STATUS, 32'hFFFF_FFFF, 32'h1, "RESET_STATUS must be 1 during the core reset");
      for (int a = 'h008; a < 'h070; a += 4) begin
        kind = decode(12'(a), segments, index);
        if (!core_owned(kind))
          continue;
        reg_read_want(12'(a), 2'b10);
      end
      reg_write_expect(A_FACET_COUNT + 12'h8, 32'd5, 2'b10);
      reg_write_expect(A_ERROR, 32'h0FFF_FFFF, 2'b10);
      reg_write_expect(A_BD_MIN, 32'd77, 2'b00);
      reg_read(A_BD_MIN);
      sync();
      `WAIT_FOR(cyc % 2 == 1);
      id = axi_post(AX_READ, 12'h0, 32'h0, A_FACET_COUNT + 12'h8, 0, 1'b0, 4'hF);
      tick(2);
      #(3.1);
      rst_core_n = 1'b1;
      axi_wait(id);
      if (ax_accept_at[id] != core_release_at)
        stimulus_fault("FACET_COUNT read not accepted at the first clk_core edge after the core reset");
      if (ax_accept_at[id] <= core_release_at + 1 && ax_rresp[id] !== 2'b10)
        mismatch("FACET_COUNT read in the first cycle after the core reset: SLVERR required");
      tick(8);
      reg_read_need(A_FACET_COUNT + 12'h8, 32'hFFFF_FFFF, 32'h0, "FACET_COUNT must read 0 after the core reset");
      reg_read(A_RESET_STATUS);
      reg_read(A_BD_MIN);
      reg_read(A_STATUS);
      reg_read(A_ERROR);
    endtask

    // Steep sawtooth profiles, with a step of up to 4 lines at every segment start
    task test_steep();
      longint first;
      allow_underrun = 1'b1;
      base_setup(256, 8, 64, 61);
      for (int k = 0; k < 16; k++)
        profile_entry(k, 16 * k, 0, 16383);
      reg_write(A_CTRL, 32'h1);
      send_page(16, 8, 16);
      wait_line_complete(7);
      first = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first, 380, 2);
      wait_pages(1);
      tick(30);
      for (int k = 0; k < 16; k++)
        profile_entry(k, 16 * k, 262000 - 4000 * k, (k % 2 == 0) ? -16383 : -8000);
      send_page(17, 8, 16);
      wait_line_complete(7);
      first = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first, 380, 2);
      wait_pages(2);
      finish_checks();

      // the same profiles with the beams a word and more apart, so that they
      // read different banks in the same cycles
      for (int page = 0; page < 2; page++) begin
        tick(30);
        for (int k = 0; k < 16; k++)
          if (page == 0)
            profile_entry(k, 16 * k, 0, 16383);
          else
            profile_entry(k, 16 * k, 262000 - 4000 * k, (k % 2 == 0) ? -16383 : -8000);
        send_page(18 + page, 8, 16);
        wait_line_complete(7);
        first = cyc + 20;
        for (int b = 0; b < BEAMS; b++)
          edges(b, first + 21 * b, 440, 2);
        wait_pages(3 + page);
      end
      finish_checks();
      $display("underrun pixels per beam: %0d %0d %0d %0d",
               count_total(C_UNDERRUN, 0), count_total(C_UNDERRUN, 1), count_total(C_UNDERRUN, 2), count_total(C_UNDERRUN, 3));
    endtask

    // Every beam in turn: the least start delay, so that each line starts
    // with underruns, an early edge after each accepted one, and edges that
    // cut every line while the output FIFO still holds words.
    task test_beams();
      longint first;
      int     period;
      allow_underrun = 1'b1;
      base_setup(128, 16, 8, 73);
      profile_entry(0, 0, 90000, 150);
      reg_write(A_BD_MIN, 32'd60);
      reg_write(A_CTRL, 32'h1);
      send_page(19, 16, 8);
      wait_line_complete(7);
      period = 110;
      first  = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        for (int i = 0; i < 6; i++) begin
          edge_at(b, first + 3 * b + longint'(i) * period, 4);
          edge_at(b, first + 3 * b + longint'(i) * period + 25, 4);
        end
      wait_pages(1);
      finish_checks();
      for (int b = 0; b < BEAMS; b++) begin
        expect_error(E_BD_EARLY + b);
        expect_error(E_LINE_CUT + b);
        require_exact(C_DISCARDED, b, count_total(C_DISCARDED, b), "DISCARDED_PIXELS");
        require_exact(C_UNDERRUN, b, count_total(C_UNDERRUN, b), "UNDERRUN_PIXELS");
        if (count_total(C_UNDERRUN, b) == 0)
          stimulus_fault($sformatf("beam %0d: no underrun at a start delay of 8", b));
      end
      sync();
      $display("underrun pixels per beam: %0d %0d %0d %0d",
               count_total(C_UNDERRUN, 0), count_total(C_UNDERRUN, 1), count_total(C_UNDERRUN, 2), count_total(C_UNDERRUN, 3));
      late_words();
    endtask

    // Lines at the least start delay that run to their last strobe, each
    // followed by a line at a start delay of 64. The words of the lost
    // strobes arrive after them, and every later pixel must keep its column.
    task late_words();
      longint first;
      int     period;
      longint counted [BEAMS];
      longint lost;
      period = 240;
      facet_entry(1, 64, 0);
      reg_write(A_CTRL, 32'h11);
      for (int b = 0; b < BEAMS; b++)
        reg_write(A_FACET_COUNT + 12'(4 * b), 32'd0);
      send_page(20, 16, 8);
      wait_line_complete(7);
      first = cyc + 20;
      for (int b = 0; b < BEAMS; b++) begin
        edges(b, first, period, 4);
        counted[b] = count_total(C_UNDERRUN, b);
      end
      for (int k = 0; k < 4; k++) begin
        `WAIT_FOR(cyc >= first + longint'(k) * period + 220);
        for (int b = 0; b < BEAMS; b++) begin
          lost = count_total(C_UNDERRUN, b) - counted[b];
          counted[b] = count_total(C_UNDERRUN, b);
          if (k % 2 == 0 && lost <= 16)
            stimulus_fault($sformatf("beam %0d line %0d: %0d pixels lost at a start delay of 8, more than 16 wanted", b, 4 * k + b, lost));
          if (k % 2 == 1 && lost != 0)
            mismatch($sformatf("beam %0d line %0d: %0d pixels lost after a line with underruns", b, 4 * k + b, lost));
          // the count after each line, odd or even
          reg_read(A_UNDERRUN_PIXELS + 12'(4 * b));
        end
      end
      wait_pages(2);
      finish_checks();
      for (int b = 0; b < BEAMS; b++)
        require_exact(C_UNDERRUN, b, count_total(C_UNDERRUN, b), "UNDERRUN_PIXELS");
      sync();
    endtask

    // Page starts, the held first beat of the next page, pages whose stream
    // ends early, and scans that all four beams print or blank together.
    task test_scans();
      longint first;
      int     blanked [BEAMS];
      int     leader  [3];
      allow_underrun = 1'b0;
      leader = '{0, 1, 3};
      base_setup(64, 18, 64, 83);
      profile_entry(0, 0, 20000, 3000);
      reg_write(A_CTRL, 32'h1);

      // the next page's first beat waits behind the last scans of 18 lines
      send_page(41, 18, 4);
      `WAIT_FOR(pg_id >= 1);
      tick(8);
      reg_write(A_PAGE_LINES, 32'd12);
      send_page(42, 12, 4);
      wait_line_complete(7);
      first = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + b, 200, 5);
      `WAIT_FOR(wr_held);
      if (pg_id != 1 || scans_started[0] > 3)
        stimulus_fault("the second page's first beat must arrive before the first page's last scans");
      wait_pages(1);
      reg_read(A_ERROR);

      // beam 3 starts the page late and follows the other beams' decisions.
      // Beam 0 is first to take scan 2, in the cycle after beam 3 ends scan 0
      // (D + 65 cycles after its edge).
      wait_line_complete(11);
      first = cyc + 20;
      for (int b = 0; b < 3; b++)
        edges(b, first + b, 200, 2);
      edge_at(0, first + 450 + 64 + 65, 4);
      edge_at(1, first + 601, 4);
      edge_at(2, first + 602, 4);
      edges(3, first + 450, 200, 3);
      wait_pages(2);
      wait_edges_done();

      // edges before lines 0 to 7 are complete start nothing
      reg_write(A_PAGE_LINES, 32'd8);
      stream_gap = 25;
      send_page(43, 8, 4);
      `WAIT_FOR(pg_id >= 3);
      first = cyc + 30;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + 5 * b, 150, 8);
      wait_pages(3);
      if (lines_printed[0] != 10)
        mismatch($sformatf("beam 0: 10 printed scans expected over three pages, %0d modelled", lines_printed[0]));
      stream_gap = 0;
      wait_edges_done();

      // line 15 completes after beam 0 blanks scan 2 and before beam 1 starts it
      reg_write(A_PAGE_LINES, 32'd16);
      send_page(44, 12, 4);
      wait_line_complete(7);
      first = cyc + 20;
      edges(0, first, 200, 4);
      for (int b = 1; b < BEAMS; b++)
        edges(b, first + 40 + 20 * b, 200, 4);
      `WAIT_FOR(cyc >= first + 406);
      for (int i = 12; i < 16; i++)
        send_line(44, i, 4, 1'b0);
      wait_pages(4);
      wait_edges_done();

      // the next page's first beat comes in mid-line 13 of 24
      reg_write(A_PAGE_LINES, 32'd24);
      sync();
      tick(2);
      for (int i = 0; i < 13; i++)
        send_line(45, i, 4, i == 0);
      push_beat(pixel_word(45, 13, 0), 1'b0, 1'b0);
      push_beat(pixel_word(45, 13, 1), 1'b0, 1'b0);
      `WAIT_FOR(pg_id >= 5);
      tick(8);
      reg_write(A_PAGE_LINES, 32'd8);
      send_page(46, 8, 4);
      wait_line_complete(7);
      first = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + b, 200, 6);
      wait_pages(6);
      tick(8);
      expect_error(E_STREAM_TUSER);
      clear_errors();
      wait_edges_done();

      // 12 of 40 lines while beam 2 lags: the other beams blank past scan 3,
      // then line 12 and the next page's first beat come at the line boundary.
      // Beam 0 is first to take scan 3, in the cycle after beam 2 ends scan 1
      // (its edge plus D + 65 cycles), which moves the oldest scan.
      reg_write(A_PAGE_LINES, 32'd40);
      send_page(47, 12, 4);
      `WAIT_FOR(pg_id >= 7);
      tick(8);
      reg_write(A_PAGE_LINES, 32'd4);
      wait_line_complete(7);
      first = cyc + 20;
      foreach (leader[i]) begin
        edges(leader[i], first + leader[i], 160, 3);
        edge_at(leader[i], first + 980 + leader[i], 4);
      end
      edge_at(0, first + 660 + 64 + 65, 4);
      edge_at(1, first + 821, 4);
      edge_at(3, first + 823, 4);
      edges(2, first + 500, 160, 4);
      `WAIT_FOR(scans_ended[0] >= 5);
      tick(10);
      send_line(47, 12, 4, 1'b0);
      send_page(48, 4, 4);
      wait_pages(7);
      wait_line_complete(3);
      first = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + b, 200, 1);
      wait_pages(8);
      finish_checks();
      expect_error(E_STREAM_TUSER);

      // scan 2 of the fourth page and scans 2 to 4 of the seventh (beam 2: 2 and 3)
      blanked = '{4, 4, 3, 4};
      for (int b = 0; b < BEAMS; b++) begin
        require_exact(C_LINE_UNDER, b, blanked[b], "LINE_UNDERRUNS");
        if (count_total(C_LINE_UNDER, b) != blanked[b])
          mismatch($sformatf("beam %0d: %0d blanked scans expected, %0d modelled", b, blanked[b], count_total(C_LINE_UNDER, b)));
      end
      sync();
      long_page();
    endtask

    // A page of 65,535 lines of which only lines 0 to 7 are written. After
    // scan 0 prints, every beam skips scans by timeouts until more than 8,192
    // scans have started, so the scan counts use their top bits. Edges then
    // start four scans, each beam first to start one of them, and each is
    // blanked, its lines being far from written. The next page's first beat
    // ends the page at the lines started.
    task long_page();
      longint first;
      wait_edges_done();
      reg_write(A_BD_MIN, 32'd0);
      reg_write(A_BD_MAX, 32'h000F_FFFF);
      reg_write(A_PAGE_LINES, 32'd65535);
      send_page(49, 8, 4);
      wait_line_complete(7);
      first = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + b, 200, 1);
      `WAIT_FOR(scans_ended[0] >= 1 && scans_ended[1] >= 1 && scans_ended[2] >= 1 && scans_ended[3] >= 1);
      tick(20);
      reg_write(A_BD_MAX, 32'd3);
      `WAIT_FOR(scans_started[0] >= 8200 && scans_started[1] >= 8200 && scans_started[2] >= 8200 && scans_started[3] >= 8200);
      reg_write(A_BD_MAX, 32'h000F_FFFF);
      sync();
      tick(20);
      // each beam in turn is first to start one of four scans
      first = cyc + 20;
      for (int j = 0; j < BEAMS; j++)
        for (int b = 0; b < BEAMS; b++)
          edge_at(b, first + 200 * j + (b - j + BEAMS) % BEAMS, 4);
      `WAIT_FOR(cyc >= first + 800);
      for (int b = 0; b < BEAMS; b++)
        reg_read(A_LINE_UNDERRUNS + 12'(4 * b));
      reg_read(A_STATUS);
      reg_write(A_PAGE_LINES, 32'd4);
      send_page(50, 4, 4);
      `WAIT_FOR(pg_id >= 10);
      wait_line_complete(3);
      first = cyc + 20;
      for (int b = 0; b < BEAMS; b++)
        edges(b, first + b, 200, 1);
      wait_pages(10);
      finish_checks();
      expect_error(E_STREAM_TUSER);
      sync();
    endtask

  endclass

  // ==========================================================================
  // Main
  // ==========================================================================

  runs run;

  initial begin
    rst_core_n     = 1'b0;
    rst_cfg_n      = 1'b0;
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = 32'h0;
    s_axis_tlast   = 1'b0;
    s_axis_tuser   = 1'b0;
    beam_detect    = 4'h0;
    s_axil_awaddr  = 12'h0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = 32'h0;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    s_axil_araddr  = 12'h0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    scan_en        = 1'b0;
    scan_in        = 16'h0;
    test_mode      = 1'b0;
    init_state();

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload":  cycle_limit = 40000;
      "registers": cycle_limit = 20000;
      "beam_detect": cycle_limit = 25000;
      "scans":     cycle_limit = 80000;
      default:     cycle_limit = 12000;
    endcase

    run = new;
    run.reset_all();
    $display("run %s, clk_core period %0.3f ns", test_name, period_ns);
    run.reg_read(A_ID);
    run.probe_segments();

    case (test_name)
      "workload":    run.test_workload();
      "pages":       run.test_pages();
      "stream":      run.test_stream();
      "tables":      run.test_tables();
      "clip":        run.test_clip();
      "beam_detect": run.test_beam_detect();
      "core_reset":  run.test_core_reset();
      "cfg_reset":   run.test_cfg_reset();
      "registers":   run.test_registers();
      "steep":       run.test_steep();
      "beams":       run.test_beams();
      "scans":       run.test_scans();
      default:       mismatch($sformatf("no run named %s", test_name));
    endcase

    run.sync();
    run.tick(4);
    $display("FIGURE cycles %0d", cyc);
    if (mismatches == 0 && stimulus_faults == 0) begin
      $display("BENCH PASS");
    end else begin
      if (ready_moves > 0)
        $display("ready stability: %0d changes of a ready output between clk_cfg edges", ready_moves);
      $display("%0d mismatches, %0d stimulus faults", mismatches, stimulus_faults);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
