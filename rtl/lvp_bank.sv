// ============================================================================
// lvp_bank.sv : ring bank with write stage and read capture
// ============================================================================

module lvp_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_valid,
  input  logic [2:0]  wr_bank,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  localparam logic [2:0] BANK_INDEX = 3'(BANK);

  logic        write_en_q;
  logic [8:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic        read_en_q;
  logic [8:0]  read_addr_q;
  logic        capture_en_q;
  logic [31:0] read_data;
  logic [31:0] capture_q;

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en_q   <= 1'b0;
      write_addr_q <= '0;
      write_data_q <= '0;
    end else begin
      write_en_q   <= wr_valid && (wr_bank == BANK_INDEX);
      write_addr_q <= wr_addr;
      write_data_q <= wr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read address register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en_q    <= 1'b0;
      read_addr_q  <= '0;
      capture_en_q <= 1'b0;
    end else begin
      read_en_q    <= rd_en;
      read_addr_q  <= rd_addr;
      capture_en_q <= read_en_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  lvp_sram u_sram (
    .clk        (clk),
    .write_en   (write_en_q),
    .write_addr (write_addr_q),
    .write_data (write_data_q),
    .read_en    (read_en_q),
    .read_addr  (read_addr_q),
    .read_data  (read_data)
  );

  // ---------------------------------------------------------------------------
  // Capture register
  // ---------------------------------------------------------------------------

  // Load only after a read, because dout1 is not defined between reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= '0;
    end else if (capture_en_q) begin
      capture_q <= read_data;
    end
  end

  assign rd_data = capture_q;

endmodule
