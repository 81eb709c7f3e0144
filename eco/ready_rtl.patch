# ============================================================================
# ready_rtl.patch : ready outputs of the register slave from registers
# ============================================================================
# No path then runs from a valid input to a ready output within one clk_cfg
# cycle, and every north output comes from a register.
--- a/rtl/lvp_regs.sv
+++ b/rtl/lvp_regs.sv
@@ -102,6 +102,8 @@
     // ------------------------------------------------------------------------
 
     logic        ready_q;
+    logic        write_ready_q;
+    logic        read_ready_q;
     logic        bvalid_q;
     logic        bresp_error_q;
     logic        read_pending_q;
@@ -112,20 +114,23 @@
     logic [31:0] rdata_q;
 
     logic        idle;
+    logic        offer;
     logic        write_valid;
     logic        write_accept;
     logic        read_accept;
 
     assign idle         = ready_q & ~bvalid_q & ~read_pending_q & ~rvalid_q;
+    assign offer        = idle & ~write_ready_q & ~read_ready_q;
     assign write_valid  = s_axil_awvalid & s_axil_wvalid;
-    assign write_accept = idle & write_valid;
-    assign read_accept  = idle & ~write_valid & s_axil_arvalid;
+    assign write_accept = idle & write_ready_q & write_valid;
+    assign read_accept  = idle & read_ready_q & s_axil_arvalid & ~write_accept;
 
-    // A write takes its address and data in the same cycle and goes ahead
-    // of a read offered in that cycle.
-    assign s_axil_awready = write_accept;
-    assign s_axil_wready  = write_accept;
-    assign s_axil_arready = idle & ~write_valid;
+    // The ready outputs come from registers, raised for one cycle in the
+    // cycle after the valids are seen. A write takes its address and data in
+    // the same cycle and goes ahead of a read offered in that cycle.
+    assign s_axil_awready = write_ready_q;
+    assign s_axil_wready  = write_ready_q;
+    assign s_axil_arready = read_ready_q;
 
     assign s_axil_bvalid  = bvalid_q;
     assign s_axil_bresp   = bresp_error_q ? RESP_SLVERR : RESP_OKAY;
@@ -206,6 +211,8 @@
     always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
         if (!rst_cfg_n) begin
             ready_q        <= 1'b0;
+            write_ready_q  <= 1'b0;
+            read_ready_q   <= 1'b0;
             bvalid_q       <= 1'b0;
             bresp_error_q  <= 1'b0;
             read_pending_q <= 1'b0;
@@ -214,7 +221,9 @@
             rvalid_q       <= 1'b0;
             rresp_error_q  <= 1'b0;
         end else begin
-            ready_q <= 1'b1;
+            ready_q       <= 1'b1;
+            write_ready_q <= offer & write_valid;
+            read_ready_q  <= offer & ~write_valid & s_axil_arvalid;
 
             if (write_accept) begin
                 bvalid_q      <= 1'b1;
