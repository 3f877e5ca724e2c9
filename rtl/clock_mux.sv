// ============================================================================
// clock_mux.sv
// Test clock multiplexer
// ============================================================================

module clock_mux (
    input  logic clk_func,
    input  logic clk_test,
    input  logic select,
    output logic clk_out
);

    // X = S ? A1 : A0
    sg13g2_mux2_1 u_mux (
        .A0 (clk_func),
        .A1 (clk_test),
        .S  (select),
        .X  (clk_out)
    );

endmodule
