// ============================================================================
// lvp_sram.sv : 512 x 32 two-port SRAM macro wrapper
// ============================================================================

module lvp_sram (
    input  logic        clk,
    input  logic        write_en,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        read_en,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data
);

    // Port 0 only writes and port 1 only reads
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~write_en),
        .web0   (~write_en),
        .wmask0 (4'hF),
        .addr0  (write_addr),
        .din0   (write_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (~read_en),
        .addr1  (read_addr),
        .dout1  (read_data)
    );

endmodule
