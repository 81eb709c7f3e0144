// ============================================================================
// lvp_table_port.sv : round-robin shared table read port
// ============================================================================

module lvp_table_port #(
    parameter int INDEX_WIDTH = 4,
    parameter int DATA_WIDTH  = 32
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic [3:0]               request,
    input  logic [4*INDEX_WIDTH-1:0] index,
    output logic [INDEX_WIDTH-1:0]   pick,
    input  logic [DATA_WIDTH-1:0]    entry,
    output logic [3:0]               valid,
    output logic [DATA_WIDTH-1:0]    data
);

    logic [1:0]            last_q;
    logic [3:0]            valid_q;
    logic [DATA_WIDTH-1:0] data_q;
    logic [3:0]            eligible;
    logic [1:0]            winner;
    logic [1:0]            candidate;
    logic                  granted;

    // A requester still holds its request in its answer cycle, so it is
    // passed over until the next cycle.
    assign eligible = request & ~valid_q;
    assign granted  = |eligible;

    // Round robin, starting after the last winner
    always_comb begin
        winner = last_q;
        for (int offset = 4; offset > 0; offset--) begin
            candidate = last_q + 2'(offset);
            if (eligible[candidate]) begin
                winner = candidate;
            end
        end
    end

    assign pick = index[INDEX_WIDTH*winner +: INDEX_WIDTH];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_q  <= 2'd0;
            valid_q <= 4'd0;
            data_q  <= '0;
        end else begin
            if (granted) begin
                last_q <= winner;
            end
            valid_q <= granted ? 4'd1 << winner : 4'd0;
            data_q  <= entry;
        end
    end

    assign valid = valid_q;
    assign data  = data_q;

endmodule
