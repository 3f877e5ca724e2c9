// ============================================================================
// four_state_tb.sv
// Control outputs known from an unknown start through reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

    localparam time CORE_PERIOD  = 10ns;
    localparam time MODEM_PERIOD = 40ns;
    localparam time RESET_LOW    = 100ns;
    localparam time SETTLE       = 20ns;

    // Every control output is 0 in reset except irq_n
    localparam logic [35:0] RESET_VALUES = 36'h2;

    // ------------------------------------------------------------------------
    // Chip pins
    // ------------------------------------------------------------------------
    logic        core_clk;
    logic        rst_n;
    logic        modem_clk;
    logic        modem_sof;
    logic        modem_valid;
    logic [7:0]  modem_data;
    logic        spi_sclk;
    logic        spi_cs_n;
    logic        spi_mosi;
    logic        test_mode;
    logic        scan_en;
    wire         spi_miso;
    wire         irq_n;
    wire         bist_done;
    wire         bist_fail;
    wire  [15:0] trib_clk;
    wire  [15:0] trib_data;

    cru_chip dut (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .modem_clk   (modem_clk),
        .modem_sof   (modem_sof),
        .modem_valid (modem_valid),
        .modem_data  (modem_data),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .irq_n       (irq_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail),
        .trib_clk    (trib_clk),
        .trib_data   (trib_data)
    );

    // Control outputs, bit i named by output_name(i)
    wire [35:0] outputs = {trib_data, trib_clk, bist_fail, bist_done, irq_n, spi_miso};

    function automatic string output_name(int index);
        if (index == 0) return "spi_miso";
        if (index == 1) return "irq_n";
        if (index == 2) return "bist_done";
        if (index == 3) return "bist_fail";
        if (index < 20) return $sformatf("trib_clk[%0d]", index - 4);
        return $sformatf("trib_data[%0d]", index - 20);
    endfunction

    // ------------------------------------------------------------------------
    // Clocks and inputs
    // ------------------------------------------------------------------------
    initial begin
        core_clk = 1'b0;
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    initial begin
        modem_clk = 1'b0;
        forever #(MODEM_PERIOD / 2) modem_clk = ~modem_clk;
    end

    initial begin
        test_mode = 1'b0;
        scan_en = 1'b0;
        modem_sof = 1'b0;
        modem_valid = 1'b0;
        modem_data = 8'h00;
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Reset and checks
    // ------------------------------------------------------------------------
    int unsigned cycles;
    int          first_unknown [36];
    int unsigned wrong_in_reset;
    int unsigned wrong_after;

    initial begin
        int unsigned failures;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 400;
        for (int index = 0; index < 36; index++) first_unknown[index] = -1;
        wrong_in_reset = 0;
        wrong_after = 0;

        // Every register starts unknown, so rst_n is low from the first instant
        rst_n = 1'b0;
        #(SETTLE);
        if (outputs !== RESET_VALUES) begin
            $display("in reset: outputs %b, expected %b", outputs, RESET_VALUES);
            wrong_in_reset++;
        end
        #(RESET_LOW - SETTLE);
        @(negedge core_clk);
        rst_n = 1'b1;

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge core_clk);
            for (int index = 0; index < 36; index++) begin
                if (outputs[index] !== 1'b0 && outputs[index] !== 1'b1 && first_unknown[index] < 0)
                    first_unknown[index] = cycle;
            end
            // Without a transfer, an enabled interrupt or a BIST run
            if (spi_miso !== 1'b0 || irq_n !== 1'b1 || bist_done !== 1'b0 || bist_fail !== 1'b0) begin
                if (wrong_after < 3)
                    $display("cycle %0d: spi_miso %b, irq_n %b, bist_done %b, bist_fail %b", cycle,
                             spi_miso, irq_n, bist_done, bist_fail);
                wrong_after++;
            end
        end

        failures = 0;
        for (int index = 0; index < 36; index++) begin
            if (first_unknown[index] >= 0) begin
                $display("unknown %s from cycle %0d", output_name(index), first_unknown[index]);
                failures++;
            end
        end
        $display("four-state: %0d cycles after reset, %0d unknown outputs, %0d wrong in reset, %0d wrong after",
                 cycles, failures, wrong_in_reset, wrong_after);
        $display("four-state: %s", failures || wrong_in_reset || wrong_after ? "FAIL" : "PASS");
        $finish;
    end

endmodule
