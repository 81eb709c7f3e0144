// ============================================================================
// lvp_reset_sync.sv : reset synchroniser with test bypass
// ============================================================================

module lvp_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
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

endmodule
