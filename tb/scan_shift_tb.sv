// ============================================================================
// scan_shift_tb.sv
// Scan shift through all four chains of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS     = 4;
    localparam int  MAX_BITS   = 16384;
    localparam time PERIOD     = 40ns;
    localparam time INPUT_TIME = 5ns;
    localparam time SAMPLE     = 32ns;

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

    wire [CHAINS-1:0] scan_out = {trib_data[0], trib_data[4], trib_data[8], trib_data[12]};

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    int unsigned length [CHAINS];
    int unsigned pattern_bits;
    int unsigned cycles;
    int unsigned seed;
    string       kind;

    logic pattern [CHAINS][MAX_BITS];
    logic sampled [CHAINS][MAX_BITS];

    initial begin
        int unsigned longest;
        int unsigned value;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("FAIL  no +length%0d", chain);
                $finish;
            end
            length[chain] = value;
            if (value > longest) longest = value;
        end
        if (!$value$plusargs("pattern=%s", kind)) kind = "random";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        pattern_bits = longest + 16;
        cycles = pattern_bits + longest + 1;
        if (cycles > MAX_BITS) begin
            $display("FAIL  chains of %0d flops exceed the bench's %0d bits", longest, MAX_BITS);
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------
    // Chain c starts its alternating pattern at c[0] and its random pattern
    // from its own seed, so a swapped pair of chains cannot pass.
    function automatic int unsigned next_random(int unsigned state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    task automatic make_patterns();
        int unsigned state;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = seed * 2654435761 + chain * 40503 + 1;
            for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
                state = next_random(state);
                if (kind == "alternating")
                    pattern[chain][bit_index] = (bit_index + chain) % 2;
                else
                    pattern[chain][bit_index] = state[16];
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Clock and functional inputs
    // ------------------------------------------------------------------------
    initial begin
        core_clk = 1'b0;
        forever #(PERIOD / 2) core_clk = ~core_clk;
    end

    // Test mode must keep every other input away from the chains, so these
    // toggle at random throughout the shift.
    logic noise;
    initial begin
        int unsigned state;
        noise = 1'b0;
        modem_clk = 1'b0;
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        modem_sof = 1'b0;
        modem_valid = 1'b0;
        modem_data[7:4] = 4'h0;
        state = 12345;
        wait (noise);
        forever begin
            #7ns;
            state = next_random(state);
            modem_clk = state[3];
            spi_sclk = state[7];
            spi_cs_n = state[11];
            spi_mosi = state[13];
            modem_sof = state[17];
            modem_valid = state[19];
            modem_data[7:4] = state[27:24];
        end
    end

    // ------------------------------------------------------------------------
    // Reset, shift and compare
    // ------------------------------------------------------------------------
    initial begin
        int unsigned mismatches;
        int unsigned unknown;
        int unsigned failures;

        #1;
        make_patterns();
        test_mode = 1'b1;
        scan_en = 1'b0;
        rst_n = 1'b0;
        modem_data[3:0] = 4'h0;

        // Reset in test mode, released together with scan_en before an edge
        repeat (10) @(posedge core_clk);
        #(INPUT_TIME);
        rst_n = 1'b1;
        scan_en = 1'b1;
        noise = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) modem_data[chain] = pattern[chain][0];
        #(SAMPLE - INPUT_TIME);
        for (int chain = 0; chain < CHAINS; chain++) sampled[chain][0] = scan_out[chain];

        for (int cycle = 1; cycle < cycles; cycle++) begin
            @(posedge core_clk);
            #(INPUT_TIME);
            for (int chain = 0; chain < CHAINS; chain++)
                modem_data[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
            #(SAMPLE - INPUT_TIME);
            for (int chain = 0; chain < CHAINS; chain++) sampled[chain][cycle] = scan_out[chain];
        end

        // Bit b of the pattern leaves after length + b edges
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches = 0;
            for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
                if (sampled[chain][length[chain] + bit_index] !== pattern[chain][bit_index]) begin
                    if (mismatches < 3)
                        $display("chain %0d bit %0d: expected %b, got %b", chain, bit_index,
                                 pattern[chain][bit_index], sampled[chain][length[chain] + bit_index]);
                    mismatches++;
                end
            end
            $display("chain %0d length %0d: %0d %s bits, %0d mismatches", chain, length[chain],
                     pattern_bits, kind, mismatches);
            if (mismatches) failures++;

            // Unloaded reset state, position 1 next to the scan input
            unknown = 0;
            for (int cycle = 0; cycle < length[chain]; cycle++) begin
                if (sampled[chain][cycle] !== 1'b0 && sampled[chain][cycle] !== 1'b1) begin
                    $display("reset unknown chain %0d position %0d", chain, length[chain] - cycle);
                    unknown++;
                end
            end
            $display("chain %0d reset state: %0d unknown of %0d", chain, unknown, length[chain]);
        end

        $display("scan-shift %s: %s", kind, failures ? "FAIL" : "PASS");
        $finish;
    end

endmodule
