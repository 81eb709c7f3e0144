// ============================================================================
// lvp_revision.sv : metal revision field of the ID register
// ============================================================================
// Each bit of the field is taken from a tie cell of its own, low or high as
// VALUE gives. Both outputs of every tie cell stand in the layout, so a
// metal-only change sets a bit by moving its connection from LO to HI in
// met1, without a new cell (specification, section 15).

module lvp_revision #(
    parameter logic [3:0] VALUE = 4'h0
) (
    output logic [3:0] revision
);

    for (genvar b = 0; b < 4; b++) begin : g_bit
        logic high;
        logic low;

        sky130_fd_sc_hd__conb_1 u_tie (
            .HI (high),
            .LO (low)
        );

        assign revision[b] = VALUE[b] ? high : low;
    end

endmodule
