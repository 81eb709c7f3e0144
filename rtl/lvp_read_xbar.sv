// ============================================================================
// lvp_read_xbar.sv : bank capture data to the four beams
// ============================================================================

module lvp_read_xbar (
  input  logic [255:0] bank_data,
  input  logic [3:0]   rsp_valid,
  input  logic [11:0]  rsp_bank,
  input  logic [23:0]  rsp_tag,
  output logic [3:0]   beam_valid,
  output logic [127:0] beam_data,
  output logic [23:0]  beam_tag
);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      beam_data[32*b +: 32] = bank_data[32*rsp_bank[3*b +: 3] +: 32];
    end
  end

  assign beam_valid = rsp_valid;
  assign beam_tag   = rsp_tag;

endmodule
