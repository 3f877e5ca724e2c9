// ============================================================================
// es_bank.sv
// Elastic store bank: pin registers, read capture, BIST collar
// ============================================================================

module es_bank #(
    parameter int BANK = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Access from es_ctrl
    input  logic        acc_men,
    input  logic        acc_wen,
    input  logic        acc_ren,
    input  logic [9:0]  acc_addr,
    input  logic [31:0] acc_din,
    input  logic [31:0] acc_bm,
    input  logic        acc_rd_chan,
    input  logic        acc_write_pending,

    // Read data to the slices
    output logic        rd_valid,
    output logic        rd_chan,
    output logic [31:0] rd_data,

    // BIST command bus
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [9:0]  bist_addr,
    input  logic [1:0]  bist_data_code,
    input  logic [1:0]  bist_mask_code,
    input  logic        bist_cmp,
    input  logic [1:0]  bist_exp_code,
    input  logic        bist_clear,
    input  logic        bist_inject,
    output logic        bist_bank_fail
);

    logic [31:0] sram_dout;

    // ------------------------------------------------------------------------
    // Reset hold for the gates
    // ------------------------------------------------------------------------
    // The data, mask and capture gates are held open while reset is
    // asserted, so their registers see clock edges in reset. A simulation
    // that starts with rst_n already low has no reset edge for them otherwise.
    logic in_reset_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_reset_q <= 1'b1;
        else
            in_reset_q <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------
    logic        pin_men_q;
    logic        pin_wen_q;
    logic        pin_ren_q;
    logic [9:0]  pin_addr_q;
    logic [31:0] pin_din_q;
    logic [31:0] pin_bm_q;
    logic        issue_chan_q;
    logic        write_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_men_q    <= 1'b0;
            pin_wen_q    <= 1'b0;
            pin_ren_q    <= 1'b0;
            pin_addr_q   <= '0;
            issue_chan_q <= 1'b0;
        end else begin
            pin_men_q    <= acc_men;
            pin_wen_q    <= acc_wen;
            pin_ren_q    <= acc_ren;
            pin_addr_q   <= acc_addr;
            issue_chan_q <= acc_rd_chan;
        end
    end

    // Write data and mask load only while an entry for this bank is valid,
    // which holds in the cycle before every write. The enable comes from
    // es_ctrl's entry flops with little slack, so each gate drives one byte.
    assign write_enable = acc_write_pending | in_reset_q;

    for (genvar k = 0; k < 4; k++) begin : gen_write_byte
        logic data_clk;
        logic mask_clk;

        clock_gate u_data_gate (
            .clk         (clk),
            .enable      (write_enable),
            .test_enable (test_mode),
            .gated_clk   (data_clk)
        );

        clock_gate u_mask_gate (
            .clk         (clk),
            .enable      (write_enable),
            .test_enable (test_mode),
            .gated_clk   (mask_clk)
        );

        always_ff @(posedge data_clk or negedge rst_n) begin
            if (!rst_n) begin
                pin_din_q[8*k +: 8] <= '0;
            end else begin
                pin_din_q[8*k +: 8] <= acc_din[8*k +: 8];
            end
        end

        always_ff @(posedge mask_clk or negedge rst_n) begin
            if (!rst_n) begin
                pin_bm_q[8*k +: 8] <= '0;
            end else begin
                pin_bm_q[8*k +: 8] <= acc_bm[8*k +: 8];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------
    // Nothing but the flop sits on the macro output. The macro holds A_DOUT
    // between reads, so capture_q loads only at the edge that finds
    // sampled_q high, which is the edge at which rd_valid rises.
    logic        sampled_q;
    logic        sampled_chan_q;
    logic        rd_valid_q;
    logic        rd_chan_q;
    logic [31:0] capture_q;
    logic        capture_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sampled_q      <= 1'b0;
            sampled_chan_q <= 1'b0;
            rd_valid_q     <= 1'b0;
            rd_chan_q      <= 1'b0;
        end else begin
            sampled_q      <= pin_men_q & pin_ren_q & ~pin_wen_q;
            sampled_chan_q <= issue_chan_q;
            rd_valid_q     <= sampled_q;
            rd_chan_q      <= sampled_chan_q;
        end
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (sampled_q | in_reset_q),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_q <= '0;
        end else begin
            capture_q <= sram_dout;
        end
    end

    assign rd_valid = rd_valid_q;
    assign rd_chan  = rd_chan_q;
    assign rd_data  = capture_q;

    // ------------------------------------------------------------------------
    // BIST collar clock
    // ------------------------------------------------------------------------
    // bist_en_q keeps the clock running for the edge that drops it, which is
    // also the edge that stores the compare of the last read.
    logic bist_en_q;
    logic collar_enable;
    logic collar_clk;

    assign collar_enable = bist_en | bist_en_q | bist_clear;

    clock_gate u_collar_gate (
        .clk         (clk),
        .enable      (collar_enable),
        .test_enable (test_mode),
        .gated_clk   (collar_clk)
    );

    // ------------------------------------------------------------------------
    // BIST pin registers
    // ------------------------------------------------------------------------
    // Every pattern repeats with a period of two bits, so data and mask are
    // held as one odd and one even bit and fanned out to the 32 pins.
    logic       bist_men_q;
    logic       bist_wen_q;
    logic       bist_ren_q;
    logic [9:0] bist_addr_q;
    logic [1:0] bist_din_q;
    logic [1:0] bist_bm_q;

    always_ff @(posedge collar_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_q   <= 1'b0;
            bist_men_q  <= 1'b0;
            bist_wen_q  <= 1'b0;
            bist_ren_q  <= 1'b0;
            bist_addr_q <= '0;
            bist_din_q  <= '0;
            bist_bm_q   <= '0;
        end else begin
            bist_en_q   <= bist_en;
            bist_men_q  <= bist_men;
            bist_wen_q  <= bist_wen;
            bist_ren_q  <= bist_ren;
            bist_addr_q <= bist_addr;
            bist_din_q  <= {bist_data_code[0], ^bist_data_code};
            bist_bm_q   <= {bist_mask_code[0], ^bist_mask_code};
        end
    end

    // ------------------------------------------------------------------------
    // Expected data and compare
    // ------------------------------------------------------------------------
    logic [2:0]  check_q;
    logic [1:0]  expect_q [3];
    logic [31:0] bist_dout_q;
    logic [1:0]  expect_bits;
    logic        mismatch;
    logic        fail_q;

    always_ff @(posedge collar_clk or negedge rst_n) begin
        if (!rst_n) begin
            check_q     <= '0;
            expect_q[0] <= '0;
            expect_q[1] <= '0;
            expect_q[2] <= '0;
            bist_dout_q <= '0;
        end else begin
            check_q     <= {check_q[1:0], bist_cmp};
            expect_q[0] <= {bist_exp_code[0], ^bist_exp_code};
            expect_q[1] <= expect_q[0];
            expect_q[2] <= expect_q[1];
            bist_dout_q <= sram_dout;
        end
    end

    assign expect_bits = expect_q[2] ^ {2{bist_inject}};
    assign mismatch    = check_q[2] & (|(bist_dout_q ^ {16{expect_bits}}));

    always_ff @(posedge collar_clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_q <= 1'b0;
        end else if (bist_clear) begin
            fail_q <= 1'b0;
        end else if (mismatch) begin
            fail_q <= 1'b1;
        end
    end

    assign bist_bank_fail = fail_q;

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------
    // Test mode parks the macro on its idle BIST port, so the functional pins
    // need no gate of their own.
    sram_1024x32 u_sram (
        .clk       (clk),
        .men       (pin_men_q),
        .wen       (pin_wen_q),
        .ren       (pin_ren_q),
        .addr      (pin_addr_q),
        .din       (pin_din_q),
        .bm        (pin_bm_q),
        .dout      (sram_dout),
        .bist_en   (bist_en_q | test_mode),
        .bist_men  (bist_men_q & ~test_mode),
        .bist_wen  (bist_wen_q),
        .bist_ren  (bist_ren_q),
        .bist_addr (bist_addr_q),
        .bist_din  ({16{bist_din_q}}),
        .bist_bm   ({16{bist_bm_q}})
    );

endmodule
