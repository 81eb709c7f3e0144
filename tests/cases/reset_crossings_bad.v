// ============================================================================
// reset_crossings_bad.v : netlist with known reset faults
// ============================================================================

// The configuration synchroniser asserts from its pin (reach fault), a core
// flop takes rst_core_n straight to its clear (reach fault), and ctrl_run_q,
// cleared asynchronously in clk_cfg, feeds a clk_core flop (crossing fault).
// The core synchroniser and run_seen_q are built as the check wants them.
module solano_lvp(s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tuser, s_axis_tready, ldi_strobe, ldi_phase, ldi_code,
    beam_detect, s_axil_awaddr, s_axil_awvalid, s_axil_awready, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_wready,
    s_axil_bresp, s_axil_bvalid, s_axil_bready, s_axil_araddr, s_axil_arvalid, s_axil_arready, s_axil_rdata, s_axil_rresp,
    s_axil_rvalid, s_axil_rready, irq, clk_core, clk_cfg, rst_core_n, rst_cfg_n, scan_en,
    scan_in, scan_out, test_mode);
  input [31:0] s_axis_tdata;
  input s_axis_tvalid;
  input s_axis_tlast;
  input s_axis_tuser;
  output s_axis_tready;
  output [3:0] ldi_strobe;
  output [19:0] ldi_phase;
  output [31:0] ldi_code;
  input [3:0] beam_detect;
  input [11:0] s_axil_awaddr;
  input s_axil_awvalid;
  output s_axil_awready;
  input [31:0] s_axil_wdata;
  input [3:0] s_axil_wstrb;
  input s_axil_wvalid;
  output s_axil_wready;
  output [1:0] s_axil_bresp;
  output s_axil_bvalid;
  input s_axil_bready;
  input [11:0] s_axil_araddr;
  input s_axil_arvalid;
  output s_axil_arready;
  output [31:0] s_axil_rdata;
  output [1:0] s_axil_rresp;
  output s_axil_rvalid;
  input s_axil_rready;
  output irq;
  input clk_core;
  input clk_cfg;
  input rst_core_n;
  input rst_cfg_n;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input test_mode;
    wire core_first;
  wire core_second;
  wire core_rst_n;
  wire cfg_first;
  wire cfg_second;
  wire cfg_rst_n;
  wire ctrl_run;
  wire start_d;
  wire start;
  wire seen_d;
  wire seen;
  wire bad;

  // Core synchroniser, synchronous on both edges
  sky130_fd_sc_hd__dfxtp_1 \u_core_reset_sync.first_q$_DFF_P_  (.CLK(clk_core), .D(rst_core_n), .Q(core_first));
  sky130_fd_sc_hd__dfxtp_1 \u_core_reset_sync.second_q$_DFF_P_  (.CLK(clk_core), .D(core_first), .Q(core_second));
  sky130_fd_sc_hd__mux2_1 u_core_bypass (.A0(core_second), .A1(rst_core_n), .S(test_mode), .X(core_rst_n));

  // Configuration synchroniser, asynchronous assertion
  sky130_fd_sc_hd__dfrtp_1 \u_cfg_reset_sync.first_q$_DFF_PN0_  (.CLK(clk_cfg), .D(1'b1), .Q(cfg_first), .RESET_B(rst_cfg_n));
  sky130_fd_sc_hd__dfrtp_1 \u_cfg_reset_sync.second_q$_DFF_PN0_  (.CLK(clk_cfg), .D(cfg_first), .Q(cfg_second), .RESET_B(rst_cfg_n));
  sky130_fd_sc_hd__mux2_1 u_cfg_bypass (.A0(cfg_second), .A1(rst_cfg_n), .S(test_mode), .X(cfg_rst_n));

  // Control level into the core
  sky130_fd_sc_hd__dfrtp_1 \u_regs.ctrl_run_q$_DFFE_PN0P_  (.CLK(clk_cfg), .D(s_axil_wdata[0]), .Q(ctrl_run), .RESET_B(cfg_rst_n));
  sky130_fd_sc_hd__and2_1 u_start_gate (.A(ctrl_run), .B(s_axis_tvalid), .X(start_d));
  sky130_fd_sc_hd__dfrtp_1 \u_writer.start_q$_DFF_PN0_  (.CLK(clk_core), .D(start_d), .Q(start), .RESET_B(core_rst_n));

  // Same level taken with a synchronous reset
  sky130_fd_sc_hd__and2_1 u_seen_gate (.A(start), .B(core_rst_n), .X(seen_d));
  sky130_fd_sc_hd__dfxtp_1 \u_regs.run_seen_q$_DFF_P_  (.CLK(clk_core), .D(seen_d), .Q(seen));

  // Raw port on a clear pin
  sky130_fd_sc_hd__dfrtp_1 \u_writer.bad_q$_DFF_PN0_  (.CLK(clk_core), .D(seen), .Q(bad), .RESET_B(rst_core_n));

  assign irq = bad;

endmodule
