// ============================================================================
// reset_synchronizer.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module reset_synchronizer (
    input  logic clk,
    input  logic async_rst_n,
    input  logic test_mode,
    input  logic test_rst_n,
    output logic rst_n
);

    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // The bypass sits after both flops so that scan shift through them never
    // reaches the domain's reset net.
    sg13g2_mux2_1 u_test_mux (
        .A0 (stage2_q),
        .A1 (test_rst_n),
        .S  (test_mode),
        .X  (rst_n)
    );

endmodule
