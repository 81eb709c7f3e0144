// ============================================================================
// lvp_read_sched.sv : bank read arbitration for the four beams
// ============================================================================

module lvp_read_sched (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  req_valid,
  input  logic [11:0] req_bank,
  input  logic [35:0] req_addr,
  input  logic [23:0] req_tag,
  output logic [3:0]  req_grant,

  output logic [7:0]  rd_en,
  output logic [71:0] rd_addr,

  output logic [3:0]  rsp_valid,
  output logic [11:0] rsp_bank,
  output logic [23:0] rsp_tag
);

  localparam int BEAMS = 4;
  localparam int BANKS = 8;
  localparam int DEPTH = 3;

  logic [1:0]  first_q [BANKS];
  logic [1:0]  first   [BEAMS];
  logic [3:0]  match   [BEAMS];
  logic [3:0]  ahead   [BEAMS];
  logic [3:0]  winner;

  logic [3:0]  grant_q [DEPTH];
  logic [11:0] bank_q  [DEPTH];
  logic [23:0] tag_q   [DEPTH];

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // A beam wins its bank when no other requester of that bank stands ahead of
  // it in the bank's round-robin order. Every requester of the winner's
  // address shares the read.
  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      first[b] = first_q[req_bank[3*b +: 3]];
      for (int c = 0; c < BEAMS; c++) begin
        match[b][c] = req_valid[b]
                   && req_valid[c]
                   && (req_bank[3*b +: 3] == req_bank[3*c +: 3]);
        ahead[b][c] = match[b][c]
                   && (2'(c - 32'(first[b])) < 2'(b - 32'(first[b])));
      end
      winner[b] = req_valid[b] && (ahead[b] == 4'b0);
    end

    for (int b = 0; b < BEAMS; b++) begin
      req_grant[b] = 1'b0;
      for (int c = 0; c < BEAMS; c++) begin
        if (winner[c] && match[b][c] && (req_addr[9*b +: 9] == req_addr[9*c +: 9])) begin
          req_grant[b] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank reads
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      rd_en[k]         = 1'b0;
      rd_addr[9*k +: 9] = '0;
      for (int b = 0; b < BEAMS; b++) begin
        if (winner[b] && (req_bank[3*b +: 3] == 3'(k))) begin
          rd_en[k]          = 1'b1;
          rd_addr[9*k +: 9] = rd_addr[9*k +: 9] | req_addr[9*b +: 9];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < BANKS; k++) begin
        first_q[k] <= '0;
      end
    end else begin
      for (int b = 0; b < BEAMS; b++) begin
        if (winner[b]) begin
          first_q[req_bank[3*b +: 3]] <= 2'(b + 1);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response pipeline
  // ---------------------------------------------------------------------------

  // Three stages match the bank's address register, macro and capture register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < DEPTH; s++) begin
        grant_q[s] <= '0;
        bank_q[s]  <= '0;
        tag_q[s]   <= '0;
      end
    end else begin
      grant_q[0] <= req_grant;
      bank_q[0]  <= req_bank;
      tag_q[0]   <= req_tag;
      for (int s = 1; s < DEPTH; s++) begin
        grant_q[s] <= grant_q[s-1];
        bank_q[s]  <= bank_q[s-1];
        tag_q[s]   <= tag_q[s-1];
      end
    end
  end

  assign rsp_valid = grant_q[DEPTH-1];
  assign rsp_bank  = bank_q[DEPTH-1];
  assign rsp_tag   = tag_q[DEPTH-1];

endmodule
