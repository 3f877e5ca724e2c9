// ============================================================================
// gate_share.sv
// Enabled share of every clock gate in a run
// ============================================================================

// Bound into every clock_gate, it counts the edges of the gate's input clock
// after the core reset is released, and those with the enable high.
module gate_share (
    input logic clk,
    input logic enable
);

    longint unsigned edges;
    longint unsigned enabled;

    initial begin
        edges   = 0;
        enabled = 0;
    end

    always @(posedge clk) begin
        if (cru_tb.dut.u_core.core_rst_n) begin
            edges   <= edges + 1;
            enabled <= enabled + 64'(enable);
        end
    end

    final begin
        $display("GATE %m edges %0d enabled %0d share %.5f", edges, enabled,
                 edges == 0 ? 0.0 : real'(enabled) / real'(edges));
    end

endmodule

bind clock_gate gate_share u_share (.clk(clk), .enable(enable));
