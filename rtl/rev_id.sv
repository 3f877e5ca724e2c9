// ============================================================================
// rev_id.sv
// Revision field of the ID register: base layers and metal revision
// ============================================================================

// The 16 bits leave this module as nets of their own. Synthesis keeps the
// module as a boundary, so they are not folded into the read multiplexer as
// constants, and the flow drives each one from a tie cell of an abutting
// tiehi and tielo pair, so that a metal revision flips a bit by a change to
// Metal1 and Metal2 only.
module rev_id (
    output logic [15:0] revision
);

    localparam logic [7:0] BASE_REVISION  = 8'h02;
`ifdef CRU_ECO_REHEARSAL
    // The metal-only ECO rehearsal's revision
    localparam logic [7:0] METAL_REVISION = 8'h01;
`else
    localparam logic [7:0] METAL_REVISION = 8'h00;
`endif

    assign revision = {BASE_REVISION, METAL_REVISION};

endmodule
