// ============================================================================
// lvp_table_word.sv : table register word behind its own clock gate
// ============================================================================

module lvp_table_word #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             enable,
    input  logic             test_enable,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic gclk;

    lvp_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gclk        (gclk)
    );

    // Reset comes through d with the gate open
    always_ff @(posedge gclk) begin
        q <= d;
    end

endmodule
