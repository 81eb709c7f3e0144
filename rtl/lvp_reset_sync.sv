// ============================================================================
// lvp_reset_sync.sv : reset synchroniser with test bypass
// ============================================================================

module lvp_reset_sync #(
    parameter bit STATUS = 1'b0,
    parameter bit COUNTS = 1'b0
) (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out,
    output logic rst_n_status,
    output logic rst_n_counts
);

    logic first_q;
    logic second_q;

    // Assertion and release both take two edges. The pin never clears a flop
    // directly, so every register it resets changes at a clock edge.
    always_ff @(posedge clk) begin
        first_q  <= rst_n_in;
        second_q <= first_q;
    end

    // Scan drives the reset pin straight to the registers
    assign rst_n_out = test_mode ? rst_n_in : second_q;

    // A reader in the other clock domain takes the reset from a bypass of its
    // own, so that its paths start beside the synchroniser and not at the far
    // end of the reset's distribution tree. The copy is a kit cell, which
    // synthesis keeps apart from the first bypass.
    if (STATUS) begin : g_status
        sky130_fd_sc_hd__mux2_1 u_status_bypass (
            .A0 (second_q),
            .A1 (rst_n_in),
            .S  (test_mode),
            .X  (rst_n_status)
        );
    end else begin : g_shared
        assign rst_n_status = rst_n_out;
    end

    // The register block's error flags and event counts clear synchronously
    // through their data inputs, beside adders, so they too take the reset
    // from a bypass of their own. At the end of the distribution tree the
    // clear reached the strip's discarded-pixel counts after 9.3 ns of trunk
    // and missed setup by up to 0.52 ns (run 100).
    if (COUNTS) begin : g_counts
        sky130_fd_sc_hd__mux2_1 u_counts_bypass (
            .A0 (second_q),
            .A1 (rst_n_in),
            .S  (test_mode),
            .X  (rst_n_counts)
        );
    end else begin : g_counts_shared
        assign rst_n_counts = rst_n_out;
    end

endmodule
