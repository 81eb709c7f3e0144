// ============================================================================
// lvp_fourstate_tb.sv : control outputs after each reset, from all X
// ============================================================================
`timescale 1ns/1ps

module lvp_fourstate_tb;

  localparam real PERIOD_NS = 13.333;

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
  // Clocks
  // ==========================================================================

  int cycle;

  initial begin
    clk_core = 1'b0;
    clk_cfg  = 1'b0;
    cycle    = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      cycle++;
      clk_core = 1'b1;
      clk_cfg  = cycle[0];
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A domain's outputs are judged once its synchronised reset has fallen, two
  // edges of its own clock after the port. The core domain reads the
  // configuration registers, which take their reset values at the third
  // clk_cfg edge, so after its release it is judged only once the
  // configuration domain has been reset too.
  bit core_judged;
  bit cfg_judged;
  bit core_reset_seen;
  int faults;
  int checks;

  function automatic void judge(string name, logic value);
    checks++;
    if (value !== 1'b0 && value !== 1'b1) begin
      faults++;
      if (faults <= 20)
        $display("cycle %0d: %s is %b", cycle, name, value);
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_judged) begin
      judge("s_axis_tready", s_axis_tready);
      for (int b = 0; b < 4; b++)
        judge($sformatf("ldi_strobe[%0d]", b), ldi_strobe[b]);
    end
    if (cfg_judged) begin
      judge("s_axil_awready", s_axil_awready);
      judge("s_axil_wready", s_axil_wready);
      judge("s_axil_arready", s_axil_arready);
      judge("s_axil_bvalid", s_axil_bvalid);
      judge("s_axil_rvalid", s_axil_rvalid);
      judge("irq", irq);
    end
  end

  // ==========================================================================
  // Resets, one at a time
  // ==========================================================================

  task automatic pulse_core();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (2) @(negedge clk_core);
    core_judged     = 1'b1;
    core_reset_seen = 1'b1;
    $display("cycle %0d: core reset has acted", cycle);
    repeat (6) @(negedge clk_core);
    rst_core_n  = 1'b1;
    core_judged = cfg_judged;
    repeat (24) @(negedge clk_core);
  endtask

  task automatic pulse_cfg();
    @(negedge clk_core);
    rst_cfg_n = 1'b0;
    repeat (8) @(negedge clk_core);
    cfg_judged  = 1'b1;
    core_judged = core_reset_seen;
    $display("cycle %0d: configuration reset has acted", cycle);
    repeat (8) @(negedge clk_core);
    rst_cfg_n = 1'b1;
    repeat (24) @(negedge clk_core);
  endtask

  initial begin
    core_judged     = 1'b0;
    cfg_judged      = 1'b0;
    core_reset_seen = 1'b0;
    faults          = 0;
    checks          = 0;
    rst_core_n      = 1'b1;
    rst_cfg_n       = 1'b1;
    s_axis_tdata    = 32'h0;
    s_axis_tvalid   = 1'b0;
    s_axis_tlast    = 1'b0;
    s_axis_tuser    = 1'b0;
    beam_detect     = 4'h0;
    s_axil_awaddr   = 12'h0;
    s_axil_awvalid  = 1'b0;
    s_axil_wdata    = 32'h0;
    s_axil_wstrb    = 4'h0;
    s_axil_wvalid   = 1'b0;
    s_axil_bready   = 1'b1;
    s_axil_araddr   = 12'h0;
    s_axil_arvalid  = 1'b0;
    s_axil_rready   = 1'b1;
    scan_en         = 1'b0;
    scan_in         = 16'h0;
    test_mode       = 1'b0;

    // no reset yet: every register is unknown
    repeat (6) @(negedge clk_core);
    $display("cycle %0d: before any reset, tready %b strobe %b ready %b%b%b valid %b%b irq %b", cycle,
             s_axis_tready, ldi_strobe, s_axil_awready, s_axil_wready, s_axil_arready,
             s_axil_bvalid, s_axil_rvalid, irq);

    pulse_core();
    pulse_cfg();
    pulse_core();
    pulse_cfg();

    $display("%0d checks, %0d unknown", checks, faults);
    if (checks > 0 && faults == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
