# ============================================================================
# ready_bench.patch : bench of the registered ready outputs
# ============================================================================
--- a/tb/solano_lvp_tb.sv
+++ b/tb/solano_lvp_tb.sv
@@ -69,6 +69,9 @@
     logic [3:0]  wstrb;
     logic [11:0] raddr;
     int          hold;
+    int          aw_lag;
+    int          w_lag;
+    bit          withdraw;
     bit          raw;
     int          want;
     logic [31:0] need_mask;
@@ -169,6 +172,7 @@
   longint cycle_limit;
   int     mismatches;
   int     stimulus_faults;
+  int     ready_moves;
   bit     allow_underrun;
   bit     ready_required;
   bit     trace;
@@ -478,6 +482,8 @@
   bit          ax_busy;
   axi_req_t    ax_cur;
   bit          ax_w_pending;
+  bit          ax_addr_done;
+  bit          ax_data_done;
   bit          ax_r_pending;
   bit          ax_b_wait;
   bit          ax_r_wait;
@@ -499,10 +505,26 @@
   bit          ax_aborted [int];
   longint      ax_accept_at [int];
 
+  // expected handshake of the slave
+  bit          slave_write_ready;
+  bit          slave_read_ready;
+  bit          slave_read_pending;
+  realtime     cfg_rise_at;
+
   // ==========================================================================
   // Clocks and the sampling grid
   // ==========================================================================
 
+  // The register master changes its inputs between clk_cfg edges, so a ready
+  // output that moves at any other time than a rising edge follows them
+  // through logic.
+  always @(s_axil_awready, s_axil_wready, s_axil_arready)
+    if (cyc + 1 >= judge_from && $realtime != cfg_rise_at) begin
+      ready_moves++;
+      mismatch($sformatf("ready stability: awready %b wready %b arready %b changed at %0.3f ns, between clk_cfg edges",
+                         s_axil_awready, s_axil_wready, s_axil_arready, $realtime));
+    end
+
   // Both clocks come from one loop, so clk_cfg rises with every second
   // clk_core edge. Outputs are sampled just before each rising edge and
   // inputs change at the falling edge of clk_core.
@@ -517,6 +539,8 @@
       sample_step();
       #(SAMPLE_LEAD);
       cyc      = cyc + 1;
+      if (!cyc[0])
+        cfg_rise_at = $realtime;
       clk_core = 1'b1;
       clk_cfg  = ~cyc[0];
       #(period_ns / 2.0);
@@ -564,6 +588,7 @@
   function automatic void init_state();
     mismatches      = 0;
     stimulus_faults = 0;
+    ready_moves     = 0;
     allow_underrun  = 1'b0;
     ready_required  = 1'b0;
     segments        = 48;
@@ -696,9 +721,11 @@
 
     axi_q.delete();
     ax_busy      = 1'b0;
-    ax_cur       = '{kind: AX_READ, waddr: 12'h0, wdata: 32'h0, wstrb: 4'hF, raddr: 12'h0, hold: 0, raw: 1'b0,
-                     want: -1, need_mask: 32'h0, need_value: 32'h0, note: "", id: 0};
+    ax_cur       = '{kind: AX_READ, waddr: 12'h0, wdata: 32'h0, wstrb: 4'hF, raddr: 12'h0, hold: 0, aw_lag: 0,
+                     w_lag: 0, withdraw: 1'b0, raw: 1'b0, want: -1, need_mask: 32'h0, need_value: 32'h0, note: "", id: 0};
     ax_w_pending = 1'b0;
+    ax_addr_done = 1'b0;
+    ax_data_done = 1'b0;
     ax_r_pending = 1'b0;
     ax_b_wait    = 1'b0;
     ax_r_wait    = 1'b0;
@@ -719,6 +746,10 @@
     ax_bresp.delete();
     ax_aborted.delete();
     ax_accept_at.delete();
+    slave_write_ready  = 1'b0;
+    slave_read_ready   = 1'b0;
+    slave_read_pending = 1'b0;
+    cfg_rise_at        = 0.0;
   endfunction
 
   // ==========================================================================
@@ -1502,6 +1533,8 @@
       ax_cur       = axi_q.pop_front();
       ax_busy      = 1'b1;
       ax_w_pending = (ax_cur.kind != AX_READ);
+      ax_addr_done = 1'b0;
+      ax_data_done = 1'b0;
       ax_r_pending = (ax_cur.kind != AX_WRITE);
       ax_b_wait    = 1'b0;
       ax_r_wait    = 1'b0;
@@ -1510,13 +1543,18 @@
       ax_start     = e;
       ax_hold_left = 0;
     end
-    s_axil_awvalid = ax_busy && ax_w_pending;
-    s_axil_wvalid  = ax_busy && ax_w_pending;
+    s_axil_awvalid = ax_busy && ax_w_pending && !ax_addr_done && e >= ax_start + 2 * ax_cur.aw_lag;
+    s_axil_wvalid  = ax_busy && ax_w_pending && !ax_data_done && e >= ax_start + 2 * ax_cur.w_lag;
     s_axil_awaddr  = ax_cur.waddr;
     s_axil_wdata   = ax_cur.wdata;
     s_axil_wstrb   = ax_cur.wstrb;
     s_axil_arvalid = ax_busy && ax_r_pending;
     s_axil_araddr  = ax_cur.raddr;
+    if (ax_busy && ax_cur.withdraw && e > ax_start) begin
+      s_axil_awvalid = 1'b0;
+      s_axil_wvalid  = 1'b0;
+      s_axil_arvalid = 1'b0;
+    end
     s_axil_rready  = 1'b1;
     s_axil_bready  = 1'b1;
     if (ax_busy && ax_cur.hold > 0 && ax_cur.kind != AX_READ && (!ax_b_seen || ax_hold_left > 0)) begin
@@ -1536,6 +1574,32 @@
     ax_done = ax_cur.id;
   endfunction
 
+  // Ready rises for one cycle at the edge that ends an idle cycle with no
+  // ready up, for a write when awvalid and wvalid are both high, else for a
+  // read with arvalid high. The slave is first idle at clk_cfg edge 4 after
+  // rst_cfg_n rises (cfg_release_at + 6).
+  function automatic void handshake_check(longint e);
+    bit write_valid;
+    bit idle;
+    bit offer;
+    if (cfg_in_reset) begin
+      slave_write_ready  = 1'b0;
+      slave_read_ready   = 1'b0;
+      slave_read_pending = 1'b0;
+      return;
+    end
+    if (s_axil_awready !== slave_write_ready || s_axil_wready !== slave_write_ready || s_axil_arready !== slave_read_ready)
+      mismatch($sformatf("handshake at cycle %0d: awready %b wready %b arready %b seen, %b %b %b expected", e,
+                         s_axil_awready, s_axil_wready, s_axil_arready, slave_write_ready, slave_write_ready, slave_read_ready));
+
+    write_valid = s_axil_awvalid && s_axil_wvalid;
+    idle        = e >= cfg_release_at + 6 && s_axil_bvalid !== 1'b1 && s_axil_rvalid !== 1'b1 && !slave_read_pending;
+    offer       = idle && !slave_write_ready && !slave_read_ready;
+    slave_read_pending = idle && slave_read_ready && s_axil_arvalid;
+    slave_write_ready  = offer && write_valid;
+    slave_read_ready   = offer && !write_valid && s_axil_arvalid;
+  endfunction
+
   function automatic void axi_sample(longint e);
     if (cfg_in_reset || e <= cfg_release_at + 2) begin
       if (s_axil_awready || s_axil_wready || s_axil_arready)
@@ -1543,27 +1607,30 @@
       if (s_axil_bvalid || s_axil_rvalid)
         mismatch($sformatf("AXI4-Lite response valid at cycle %0d, in or just after the configuration reset", e));
     end
+    handshake_check(e);
     if (!ax_busy) begin
       if (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1)
         mismatch($sformatf("AXI4-Lite response at cycle %0d with no transaction open", e));
       return;
     end
 
-    if (ax_w_pending && s_axil_awvalid) begin
-      if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
-        ax_w_pending = 1'b0;
-        ax_b_wait    = 1'b1;
-        ax_w_at      = e;
-        ax_accept_at[ax_cur.id] = e;
-        ax_w_expect  = write_expect(ax_cur.waddr, ax_cur.wdata, e);
-        if (ax_w_expect == 0)
-          write_apply(ax_cur.waddr, ax_cur.wdata, e);
-      end else if (s_axil_awready !== s_axil_wready) begin
-        mismatch($sformatf("awready %b and wready %b differ at cycle %0d", s_axil_awready, s_axil_wready, e));
-      end
+    // Address and data are taken in their own handshakes, and the write
+    // counts as accepted at the later of the two.
+    if (s_axil_awvalid && s_axil_awready === 1'b1)
+      ax_addr_done = 1'b1;
+    if (s_axil_wvalid && s_axil_wready === 1'b1)
+      ax_data_done = 1'b1;
+    if (ax_w_pending && ax_addr_done && ax_data_done) begin
+      ax_w_pending = 1'b0;
+      ax_b_wait    = 1'b1;
+      ax_w_at      = e;
+      ax_accept_at[ax_cur.id] = e;
+      ax_w_expect  = write_expect(ax_cur.waddr, ax_cur.wdata, e);
+      if (ax_w_expect == 0)
+        write_apply(ax_cur.waddr, ax_cur.wdata, e);
     end
     if (ax_r_pending && s_axil_arvalid && s_axil_arready === 1'b1) begin
-      if (ax_w_pending)
+      if (ax_w_pending && ax_cur.aw_lag == 0 && ax_cur.w_lag == 0)
         mismatch($sformatf("read accepted at cycle %0d ahead of the write offered with it", e));
       ax_r_pending = 1'b0;
       ax_r_wait    = 1'b1;
@@ -1637,6 +1704,8 @@
 
     if (!ax_w_pending && !ax_r_pending && !ax_b_wait && !ax_r_wait)
       axi_finish();
+    else if (ax_cur.withdraw && e > ax_start)
+      axi_finish();
     else if (e - ax_start > 600 && !ax_b_seen) begin
       mismatch($sformatf("AXI4-Lite transaction to 0x%03h not answered after 300 cfg cycles",
                          ax_cur.kind == AX_READ ? ax_cur.raddr : ax_cur.waddr));
@@ -1923,7 +1992,7 @@
     function int axi_post(int kind, logic [11:0] waddr, logic [31:0] wdata, logic [11:0] raddr,
                           int hold = 0, bit raw = 1'b0, logic [3:0] wstrb = 4'hF, int want = -1,
                           logic [31:0] need_mask = 32'h0, logic [31:0] need_value = 32'h0,
-                          string text = "");
+                          string text = "", int aw_lag = 0, int w_lag = 0, bit withdraw = 1'b0);
       axi_req_t request;
       ax_next_id++;
       request.kind       = kind;
@@ -1932,6 +2001,9 @@
       request.wstrb      = wstrb;
       request.raddr      = raddr;
       request.hold       = hold;
+      request.aw_lag     = aw_lag;
+      request.w_lag      = w_lag;
+      request.withdraw   = withdraw;
       request.raw        = raw;
       request.want       = want;
       request.need_mask  = need_mask;
@@ -2695,14 +2767,20 @@
       reg_read(A_CTRL);
       sync();
       stream_gap = 0;
+
+      // The read is offered a clk_cfg cycle ahead of the release, since ready
+      // rises a cycle after the valid.
       `WAIT_FOR(cyc % 2 == 1);
+      id_read = axi_post(AX_READ, 12'h0, 32'h0, A_UNDERRUN_PIXELS + 12'hC, 0, 1'b0, 4'hF);
+      tick(2);
       #(3.1);
       rst_core_n = 1'b1;
-      id_read = axi_post(AX_READ, 12'h0, 32'h0, A_UNDERRUN_PIXELS + 12'hC, 0, 1'b0, 4'hF);
       send_page(14, 8, 8);
       axi_wait(id_read);
       $display("core register read accepted at clk_core edge %0d after rst_core_n rose",
                ax_accept_at[id_read] - core_release_at + 1);
+      if (ax_accept_at[id_read] != core_release_at)
+        stimulus_fault("core register read not accepted at the first clk_core edge after the core reset");
       if (ax_accept_at[id_read] <= core_release_at + 1 && ax_rresp[id_read] !== 2'b10)
         mismatch("core register read in the first cycle after the core reset must answer SLVERR");
       reg_read(A_CTRL);
@@ -2816,6 +2894,8 @@
       reg_kind_t   kind;
       int          index;
       logic [11:0] holes [$];
+      int          address_lag [3];
+      int          data_lag [3];
 
       // reset values of the whole map
       for (int a = 0; a < 'h0A0; a += 4)
@@ -2925,6 +3005,40 @@
       if (ax_rdata[id] != 32'h0BAD_F00D)
         mismatch("read offered with a write to THRESHOLD did not return the new word");
 
+      // a read waits while the write's response is held
+      id = axi_post(AX_BOTH, A_IRQ_ENABLE, 32'h0100_0008, A_IRQ_ENABLE, 5);
+      axi_wait(id);
+      if (ax_rdata[id] != 32'h0100_0008)
+        mismatch($sformatf("read behind a held write response: 0x01000008 expected, 0x%08h read", ax_rdata[id]));
+
+      // a read offered ahead of the write, or with only its address or only
+      // its data, goes first and returns the old word
+      address_lag = '{1, 0, 2};
+      data_lag    = '{1, 2, 0};
+      for (int i = 0; i < 3; i++) begin
+        id = axi_post(AX_BOTH, A_IRQ_ENABLE, 32'h0000_0008 | (32'(i + 2) << 24), A_IRQ_ENABLE, 0, 1'b0, 4'hF,
+                      -1, 32'h0, 32'h0, "", address_lag[i], data_lag[i]);
+        axi_wait(id);
+        if (ax_rdata[id] != (32'h0000_0008 | (32'(i + 1) << 24)))
+          mismatch($sformatf("read offered ahead of a write, lags %0d and %0d: old word expected, 0x%08h read",
+                             address_lag[i], data_lag[i], ax_rdata[id]));
+      end
+      reg_read_need(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0400_0008, "IRQ_ENABLE written after the reads offered ahead of it");
+
+      // write address and data offered in different cycles
+      void'(axi_post(AX_WRITE, A_BEAM_START_DELAY + 12'h4, 32'h0000_0123, 12'h0, 0, 1'b0, 4'hF, -1, 32'h0, 32'h0, "", 0, 3));
+      reg_read(A_BEAM_START_DELAY + 12'h4);
+      void'(axi_post(AX_WRITE, A_BEAM_START_DELAY + 12'h4, 32'h0000_0321, 12'h0, 0, 1'b0, 4'hF, -1, 32'h0, 32'h0, "", 2, 0));
+      reg_read(A_BEAM_START_DELAY + 12'h4);
+
+      // Valids withdrawn before the handshake break the protocol. The slave
+      // must take nothing and answer nothing, and serve the next request.
+      void'(axi_post(AX_WRITE, A_BEAM_START_DELAY + 12'h4, 32'h0000_0555, 12'h0, 0, 1'b0, 4'hF, -1, 32'h0, 32'h0, "",
+                     0, 0, 1'b1));
+      void'(axi_post(AX_READ, 12'h0, 32'h0, A_BEAM_START_DELAY + 12'h4, 0, 1'b0, 4'hF, -1, 32'h0, 32'h0, "",
+                     0, 0, 1'b1));
+      reg_read_need(A_BEAM_START_DELAY + 12'h4, 32'hFFFF_FFFF, 32'h0000_0321, "BEAM_START_DELAY[1] kept after a withdrawn write");
+
       // FACET_COUNT is a core register that reads back
       for (int b = 0; b < BEAMS; b++) begin
         reg_write(A_FACET_COUNT + 12'(4 * b), 32'(7 - b) | 32'hFFFF_FFF8);
@@ -2970,7 +3084,7 @@
         while (cyc <= start + 18) begin
           if (cyc == start + 8 + offset)
             push_beat(32'hC1EA_0000 + 32'(offset + 8), 1'b1, 1'b0);
-          if (cyc == start + 8)
+          if (cyc == start + 6)
             id = axi_post(AX_WRITE, A_ERROR, 32'h0000_0008, 12'h0, 0, 1'b0, 4'hF);
           @(posedge clk_core);
         end
@@ -3014,10 +3128,13 @@
       reg_read(A_BD_MIN);
       sync();
       `WAIT_FOR(cyc % 2 == 1);
+      id = axi_post(AX_READ, 12'h0, 32'h0, A_FACET_COUNT + 12'h8, 0, 1'b0, 4'hF);
+      tick(2);
       #(3.1);
       rst_core_n = 1'b1;
-      id = axi_post(AX_READ, 12'h0, 32'h0, A_FACET_COUNT + 12'h8, 0, 1'b0, 4'hF);
       axi_wait(id);
+      if (ax_accept_at[id] != core_release_at)
+        stimulus_fault("FACET_COUNT read not accepted at the first clk_core edge after the core reset");
       if (ax_accept_at[id] <= core_release_at + 1 && ax_rresp[id] !== 2'b10)
         mismatch("FACET_COUNT read in the first cycle after the core reset: SLVERR required");
       tick(8);
@@ -3327,6 +3444,8 @@
     if (mismatches == 0 && stimulus_faults == 0) begin
       $display("BENCH PASS");
     end else begin
+      if (ready_moves > 0)
+        $display("ready stability: %0d changes of a ready output between clk_cfg edges", ready_moves);
       $display("%0d mismatches, %0d stimulus faults", mismatches, stimulus_faults);
       $display("BENCH FAIL");
     end
