// ============================================================================
// cru_tb.sv
// Chip testbench that plays generated cases
// ============================================================================

`timescale 1ns/1ps

module cru_tb;

    localparam int CHANNELS     = 16;
    localparam int CASE_WORDS   = 65536;
    localparam int CONTAINER    = 530;
    localparam int MAGIC        = 32'h43525501;

    // Case layout
    localparam int FRAME_WORDS  = 9;
    localparam int OP_WORDS     = 6;
    localparam int WINDOW_WORDS = 6;
    localparam int ACTION_WORDS = 4;

    // SPI operation kinds and flags
    localparam int OP_WRITE     = 0;
    localparam int OP_READ      = 1;
    localparam int OP_WRITE_CUT = 2;
    localparam int OP_READ_CUT  = 3;
    localparam int FLAG_BYTES   = 1 << 8;
    localparam int FLAG_BIST    = 1 << 9;
    localparam int FLAG_SAME    = 1 << 10;
    localparam int FLAG_DELTA   = 1 << 11;
    localparam int FLAG_PRODUCT = 1 << 12;
    localparam int FLAG_ECO     = 1 << 13;

    // Actions
    localparam int ACT_RESET    = 1;
    localparam int ACT_IRQ      = 2;
    localparam int ACT_BIST_PIN = 3;
    localparam int ACT_RATE     = 4;
    localparam int ACT_TEST     = 5;

    // Window flags
    localparam int WIN_AIS      = 1;
    localparam int WIN_MUST     = 2;

    localparam int BIST_LIMIT   = 12000;
    localparam int RATE_BITS    = 64;

    // Build under test
`ifdef CRU_ECO_REHEARSAL
    localparam bit REHEARSAL    = 1'b1;
`else
    localparam bit REHEARSAL    = 1'b0;
`endif

    // ------------------------------------------------------------------------
    // Chip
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
    logic        spi_miso;
    logic        irq_n;
    logic        test_mode;
    logic        scan_en;
    logic        bist_done;
    logic        bist_fail;
    logic [15:0] trib_clk;
    logic [15:0] trib_data;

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

    // ------------------------------------------------------------------------
    // Case and verdict
    // ------------------------------------------------------------------------
    logic [31:0] case_words [CASE_WORDS];
    string       test_name;
    string       build_name;
    int          errors;
    real         period_ns;
    longint      edge_count;
    longint      end_edge;
    bit          started;

    task automatic fail(input string text);
        errors++;
        if (errors <= 40) begin
            $display("ERROR: %s (%0t)", text, $time);
        end
    endtask

    function automatic logic [31:0] header(input int index);
        return case_words[index];
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // Core edge n rises at 5 + 10 n ns; the case counts edges the same way.
    initial begin
        core_clk = 1'b0;
        edge_count = -1;
        wait (started);
        forever begin
            #(period_ns / 2.0);
            core_clk = 1'b1;
            edge_count++;
            #(period_ns / 2.0);
            core_clk = 1'b0;
        end
    end

    // Sleeps over all but the last two edges, which keeps waiting processes
    // from waking at every edge of a long run
    task automatic wait_edge(input longint target, input string what);
        if (edge_count >= target) begin
            fail($sformatf("%s scheduled at edge %0d started late, at edge %0d", what, target, edge_count));
        end
        if (target - edge_count > 2) begin
            #(real'(target - edge_count - 2) * period_ns);
        end
        while (edge_count < target) begin
            @(posedge core_clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Pattern, scrambler key and encoder
    // ------------------------------------------------------------------------
    bit          pattern [32767];
    logic [7:0]  scrambler_key [CONTAINER - 2];
    longint      stream_pointer [CHANNELS];
    logic [7:0]  frame_bytes [CONTAINER];
    logic [31:0] channel_types;

    initial begin
        logic [14:0] state;
        logic [6:0]  scrambler;
        logic        bit_new;

        state = 15'h7FFF;
        for (int i = 0; i < 32767; i++) begin
            bit_new = state[14] ^ state[13];
            state = {state[13:0], bit_new};
            pattern[i] = bit_new;
        end
        scrambler = 7'h7F;
        for (int i = 0; i < CONTAINER - 2; i++) begin
            for (int b = 0; b < 8; b++) begin
                bit_new = scrambler[6] ^ scrambler[5];
                scrambler = {scrambler[5:0], bit_new};
                scrambler_key[i] = {scrambler_key[i][6:0], bit_new};
            end
        end
        for (int c = 0; c < CHANNELS; c++) begin
            stream_pointer[c] = 0;
        end
    end

    function automatic bit stream_bit(input int channel, input longint index);
        return pattern[(longint'(header(16 + channel)) + index) % 32767];
    endfunction

    // Builds one frame's container into frame_bytes and returns its checksum
    task automatic encode_frame(input int frame, output logic [31:0] checksum);
        int          base;
        logic [31:0] word0;
        logic [31:0] stuff;
        logic [7:0]  plain [CONTAINER];
        logic [7:0]  control;
        logic [5:0]  flip;
        int          length;
        int          count;
        bit          t1;
        logic [1:0]  code;

        base = header(2) + frame * FRAME_WORDS;
        word0 = case_words[base];
        stuff = case_words[base + 2];
        length = word0[15:0];
        for (int i = 0; i < CONTAINER; i++) begin
            plain[i] = 8'h00;
        end
        for (int c = 0; c < CHANNELS; c++) begin
            t1 = channel_types[c];
            code = stuff[2 * c +: 2];
            flip = case_words[base + 3 + c / 4][8 * (c % 4) +: 6];
            control = 8'h00;
            if (code == 2'd1) begin
                control |= 8'hE0;
            end
            if (code == 2'd2) begin
                control |= 8'h1C;
            end
            if (code == 2'd1) begin
                control[1] = stream_bit(c, stream_pointer[c]);
                stream_pointer[c]++;
            end else begin
                control[1] = 1'b1;
            end
            control ^= {flip, 2'b00};
            plain[2 + c] = control;
            for (int r = 0; r < 32; r++) begin
                if (t1) begin
                    count = (r < 24) ? 8 : (r == 24 && code != 2'd2) ? 1 : 0;
                end else begin
                    count = (r == 31 && code == 2'd2) ? 7 : 8;
                end
                for (int p = 0; p < count; p++) begin
                    plain[18 + 16 * r + c][7 - p] = stream_bit(c, stream_pointer[c]);
                    stream_pointer[c]++;
                end
            end
        end
        frame_bytes[0] = word0[31:24];
        frame_bytes[1] = word0[23:16];
        for (int i = 2; i < CONTAINER; i++) begin
            frame_bytes[i] = plain[i] ^ scrambler_key[i - 2];
        end
        checksum = 0;
        for (int i = 0; i < length; i++) begin
            checksum = {checksum[30:0], checksum[31]} ^ {24'h0, frame_bytes[i]};
        end
    endtask

    // ------------------------------------------------------------------------
    // Modem port
    // ------------------------------------------------------------------------
    // Modem edge m rises at 22 + 40 m ns; its byte is driven at the falling
    // edge 20 ns before. A stopped clock stays low for whole periods. The
    // periods of a burst (frame word 8: first period and count) carry two
    // filler bytes each, on edges 12 and 32 ns into the period. A long burst
    // overruns the FIFO.
    longint valid_clocks;
    bit     modem_done;

    initial begin : modem_port
        longint period;
        int     frame;
        longint frame_start;
        int     length;
        int     clocks;
        int     stop;
        logic [31:0] checksum;
        bit     run;
        bit     burst;
        logic [31:0] burst_word;
        longint burst_first;
        longint burst_last;

        modem_clk = 1'b0;
        modem_sof = 1'b0;
        modem_valid = 1'b0;
        modem_data = 8'h00;
        valid_clocks = 0;
        modem_done = 0;
        wait (started);
        #2;
        period = 0;
        frame = 0;
        frame_start = header(9);
        clocks = 0;
        stop = 0;
        length = 0;
        burst_first = -1;
        burst_last = -1;
        forever begin
            modem_clk = 1'b0;
            run = 1'b1;
            burst = 1'b0;
            modem_sof = 1'b0;
            modem_valid = 1'b0;
            modem_data = 8'h00;
            if (frame < int'(header(1)) && period >= frame_start) begin
                if (period == frame_start) begin
                    length = case_words[header(2) + frame * FRAME_WORDS][15:0];
                    clocks = case_words[header(2) + frame * FRAME_WORDS + 1][31:16];
                    stop = case_words[header(2) + frame * FRAME_WORDS + 1][15:0];
                    encode_frame(frame, checksum);
                    burst_word = case_words[header(2) + frame * FRAME_WORDS + 8];
                    burst_first = frame_start + burst_word[31:16];
                    burst_last = burst_first + burst_word[15:0] - 1;
                    if (burst_word != 0 && (burst_word[31:16] < length || burst_last >= frame_start + clocks)) begin
                        fail($sformatf("burst of frame %0d is outside its filler", frame));
                    end
                    if (checksum !== case_words[header(2) + frame * FRAME_WORDS + 7]) begin
                        fail($sformatf("testbench encoder differs from the model in frame %0d", frame));
                    end
                end
                if (period < frame_start + clocks) begin
                    modem_valid = 1'b1;
                    modem_sof = (period == frame_start);
                    modem_data = (period - frame_start < length) ? frame_bytes[period - frame_start] : 8'h00;
                    valid_clocks++;
                    if (period >= burst_first && period <= burst_last) begin
                        burst = 1'b1;
                        valid_clocks++;
                    end
                end else begin
                    run = 1'b0;
                end
                if (period + 1 == frame_start + clocks + stop) begin
                    frame++;
                    frame_start = period + 1;
                    if (frame == int'(header(1))) begin
                        modem_done = 1;
                    end
                end
            end
            if (burst) begin
                #10;
                modem_clk = 1'b1;
                #10;
                modem_clk = 1'b0;
                #10;
                modem_clk = 1'b1;
                #10;
            end else begin
                #20;
                if (run) begin
                    modem_clk = 1'b1;
                end
                #20;
            end
            period++;
        end
    end

    // ------------------------------------------------------------------------
    // SPI host
    // ------------------------------------------------------------------------
    // Mode 0 with spi_sclk at 10 MHz: MOSI changes on falling edges, MISO is
    // sampled just before each rising edge. MOSI is held high after the
    // address of a read and after the data of a write, which the chip ignores.
    logic [31:0] last_read [128];
    longint      bist_start_edge;
    bit          bist_measuring;
    bit          bist_printed;
    bit          ops_done;
    bit          show_reads;

    task automatic spi_transfer(input bit read, input logic [6:0] address, input logic [31:0] data,
                                input int edges, input int hold, input bit bist, output logic [31:0] value);
        logic [39:0] command;
        int          total;

        total = read ? 48 : 40;
        command = {read, address, read ? 32'hFFFF_FFFF : data};
        value = '0;
        spi_cs_n = 1'b0;
        spi_mosi = command[39];
        for (int k = 1; k <= edges; k++) begin
            #50;
            if (read && k >= 17 && k <= 48) begin
                value = {value[30:0], spi_miso};
            end else if (spi_miso !== 1'b0) begin
                fail($sformatf("spi_miso is %b outside data at SPI edge %0d of %s 0x%02x", spi_miso, k,
                               read ? "read" : "write", address));
            end
            spi_sclk = 1'b1;
            if (bist && k == 40) begin
                bist_start_edge = edge_count;
                bist_measuring = 1;
            end
            if (k == edges) begin
                break;
            end
            #50;
            spi_sclk = 1'b0;
            if (k < 40) begin
                spi_mosi = command[39 - k];
            end else begin
                spi_mosi = 1'b1;
            end
        end
        if (hold < 50) begin
            #(hold);
            spi_cs_n = 1'b1;
            #(50 - hold);
            spi_sclk = 1'b0;
        end else begin
            #50;
            spi_sclk = 1'b0;
            #(hold - 50);
            spi_cs_n = 1'b1;
        end
        spi_mosi = 1'b0;
    endtask

    initial begin : spi_operations
        int          base;
        longint      start;
        logic [31:0] control;
        int          kind;
        int          flags;
        logic [6:0]  address;
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] masked;
        int          hold;

        // spi_cs_n rises 2 ns into the run, while rst_n is low, so that its
        // asynchronous clear sees an edge from any start state
        spi_sclk = 1'b0;
        spi_cs_n = 1'b0;
        spi_mosi = 1'b0;
        bist_measuring = 0;
        bist_printed = 0;
        ops_done = 0;
        show_reads = $test$plusargs("show_reads");
        for (int i = 0; i < 128; i++) begin
            last_read[i] = 'x;
        end
        wait (started);
        #2;
        spi_cs_n = 1'b1;
        for (int op = 0; op < int'(header(3)); op++) begin
            base = header(4) + op * OP_WORDS;
            start = case_words[base];
            control = case_words[base + 1];
            address = control[6:0];
            kind = control[15:8];
            flags = control[31:16];
            data = case_words[base + 2];
            hold = (case_words[base + 5] == 0) ? 50 : case_words[base + 5];
            // Reads answered for the other build
            if ((flags & (REHEARSAL ? FLAG_PRODUCT : FLAG_ECO)) != 0) begin
                continue;
            end
            wait_edge(start, $sformatf("SPI operation %0d", op));
            #2;
            case (kind)
                OP_WRITE: begin
                    spi_transfer(0, address, data, 40 + control[23:16], hold, (flags & FLAG_BIST) != 0, value);
                end
                OP_WRITE_CUT: begin
                    spi_transfer(0, address, data, control[23:16], hold, 0, value);
                end
                OP_READ_CUT: begin
                    spi_transfer(1, address, 0, control[23:16], hold, 0, value);
                end
                default: begin
                    spi_transfer(1, address, 0, 48 + control[23:16], hold, 0, value);
                    masked = value & data;
                    if (flags & FLAG_DELTA) begin
                        // Counts against the previous read of the same address
                        if ($isunknown(last_read[address])) begin
                            fail($sformatf("read 0x%02x at edge %0d: no previous read to count from", address, start));
                        end
                        masked = (value - last_read[address]) & data;
                    end
                    if ((flags & FLAG_DELTA) && (masked < case_words[base + 3] || masked > case_words[base + 4])) begin
                        fail($sformatf("read 0x%02x at edge %0d: %0d more than the previous read, expected %0d..%0d",
                                       address, start, masked, case_words[base + 3], case_words[base + 4]));
                    end else if (!(flags & FLAG_DELTA)
                            && (masked < case_words[base + 3] || masked > case_words[base + 4])) begin
                        if (case_words[base + 3] == case_words[base + 4]) begin
                            fail($sformatf("read 0x%02x at edge %0d: 0x%08x, expected 0x%08x (mask 0x%08x)",
                                           address, start, value, case_words[base + 3], data));
                        end else begin
                            fail($sformatf("read 0x%02x at edge %0d: %0d, expected %0d..%0d (mask 0x%08x)",
                                           address, start, masked, case_words[base + 3], case_words[base + 4], data));
                        end
                    end
                    if ((flags & FLAG_SAME) && value !== last_read[address]) begin
                        fail($sformatf("read 0x%02x at edge %0d: 0x%08x, not held at 0x%08x", address, start, value,
                                       last_read[address]));
                    end
                    if (show_reads) begin
                        $display("read 0x%02x at edge %0d: 0x%08x (%0d)", address, start, value, value);
                    end
                    if (flags & FLAG_BYTES) begin
                        $display("modem bytes %0d over %0d modem clocks with modem_valid high", value, valid_clocks);
                        $display("FIGURE modem_bytes_per_clock %0.4f", real'(value) / real'(valid_clocks));
                        if (valid_clocks != longint'(header(12))) begin
                            fail($sformatf("testbench drove %0d valid modem clocks, case has %0d", valid_clocks,
                                           header(12)));
                        end
                    end
                    last_read[address] = value;
                end
            endcase
        end
        ops_done = 1;
    end

    // BIST duration from the end of the START write to bist_done
    always @(posedge bist_done) begin
        if (bist_measuring) begin
            bist_measuring = 0;
            if (!bist_printed) begin
                $display("FIGURE bist_cycles %0d", edge_count - bist_start_edge);
                bist_printed = 1;
            end
            if (edge_count - bist_start_edge > BIST_LIMIT) begin
                fail($sformatf("BIST took %0d cycles, limit %0d", edge_count - bist_start_edge, BIST_LIMIT));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Recovered clock rate: spacing of the last rises of each trib_clk
    // ------------------------------------------------------------------------
    longint rise_edge    [CHANNELS];
    int     rise_count   [CHANNELS];
    int     rise_spacing [CHANNELS][RATE_BITS];

    initial begin
        for (int c = 0; c < CHANNELS; c++) begin
            rise_edge[c] = -1;
            rise_count[c] = 0;
        end
    end

    task automatic check_rate(input logic [15:0] channels, input int low, input int high, input int bits);
        int spacing;

        if (bits < 1 || bits > RATE_BITS) begin
            fail($sformatf("clock rate check over %0d rises, at most %0d are kept", bits, RATE_BITS));
            return;
        end
        for (int c = 0; c < CHANNELS; c++) begin
            if (channels[c]) begin
                if (rise_count[c] < bits || edge_count - rise_edge[c] > high) begin
                    fail($sformatf("trib_clk[%0d] has %0d spacings, the last rise %0d cycles ago, at edge %0d",
                                   c, rise_count[c], edge_count - rise_edge[c], edge_count));
                    continue;
                end
                for (int k = 1; k <= bits; k++) begin
                    spacing = rise_spacing[c][(rise_count[c] - k) % RATE_BITS];
                    if (spacing < low || spacing > high) begin
                        fail($sformatf("trib_clk[%0d] rose %0d cycles after the rise before it, expected %0d..%0d",
                                       c, spacing, low, high));
                        break;
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Register read in test mode
    // ------------------------------------------------------------------------
    // In test mode spi_sclk is replaced by core_clk and the SPI domain is reset
    // by rst_n alone, so its bit counter starts at the first core edge after
    // rst_n rises and a read shifted at that rate returns the register on
    // spi_miso after edges 16 to 47. rst_n stays low for 100 cycles, more than
    // the 48 that a counter left out of reset would need to reach its end.
    task automatic test_mode_read(input logic [6:0] address, input logic [31:0] expected);
        logic [39:0] command;
        logic [31:0] value;

        command = {1'b1, address, 32'hFFFF_FFFF};
        value = '0;
        rst_n = 1'b0;
        spi_mosi = 1'b0;
        #10;
        test_mode = 1'b1;
        #990;
        rst_n = 1'b1;
        spi_mosi = command[39];
        for (int k = 1; k <= 48; k++) begin
            @(posedge core_clk);
            #(period_ns / 2.0);
            if (k >= 16 && k < 48) begin
                value = {value[30:0], spi_miso};
            end
            spi_mosi = (k < 40) ? command[39 - k] : 1'b1;
        end
        if (value !== expected) begin
            fail($sformatf("read 0x%02x in test mode: 0x%08x, expected 0x%08x", address, value, expected));
        end

        // Back to functional mode
        @(posedge core_clk);
        #1;
        rst_n = 1'b0;
        spi_mosi = 1'b0;
        #10;
        test_mode = 1'b0;
        #990;
        rst_n = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Actions at set edges
    // ------------------------------------------------------------------------
    initial begin : actions
        int base;
        int kind;
        int flags;
        int parameter_value;

        // rst_n falls 1 ns into the run, so that asynchronous resets see an
        // edge from any start state, and still rises at 1,002 ns.
        rst_n = 1'b1;
        test_mode = 1'b0;
        scan_en = 1'b0;
        wait (started);
        #1;
        rst_n = 1'b0;
        #1001;
        rst_n = 1'b1;
        for (int a = 0; a < int'(header(7)); a++) begin
            base = header(8) + a * ACTION_WORDS;
            kind = case_words[base + 1][15:0];
            flags = case_words[base + 1][31:16];
            parameter_value = case_words[base + 2];
            // Reads answered for the other build
            if ((flags & (REHEARSAL ? FLAG_PRODUCT : FLAG_ECO)) != 0) begin
                continue;
            end
            wait_edge(case_words[base], $sformatf("action %0d", a));
            #1;
            case (kind)
                ACT_RESET: begin
                    rst_n = 1'b0;
                    #(parameter_value);
                    rst_n = 1'b1;
                end
                ACT_IRQ: begin
                    if (irq_n !== parameter_value[0]) begin
                        fail($sformatf("irq_n is %b at edge %0d, expected %0d", irq_n, edge_count, parameter_value[0]));
                    end
                end
                ACT_BIST_PIN: begin
                    if ({bist_fail, bist_done} !== parameter_value[1:0]) begin
                        fail($sformatf("bist_fail, bist_done are %b%b at edge %0d, expected %b", bist_fail, bist_done,
                                       edge_count, parameter_value[1:0]));
                    end
                end
                ACT_RATE: begin
                    check_rate(parameter_value[15:0], parameter_value[23:16], parameter_value[31:24],
                               case_words[base + 3]);
                end
                ACT_TEST: begin
                    test_mode_read(parameter_value[6:0], case_words[base + 3]);
                end
                default: begin
                    fail($sformatf("unknown action %0d", kind));
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // East outputs: no pin changes in two consecutive core cycles
    // ------------------------------------------------------------------------
    logic [31:0] east_last;
    logic [31:0] east_changed;
    bit          east_armed;

    initial begin
        east_armed = 0;
        east_last = '0;
        east_changed = '0;
    end

    always @(negedge core_clk) begin
        logic [31:0] east;
        logic [31:0] changed;

        east = {trib_clk, trib_data};
        // In test mode four tributary data pins carry the scan chains'
        // outputs (frauenfeld-cru Interface Specification, section 7), so they are
        // judged in functional mode only.
        if (!rst_n || test_mode) begin
            east_armed = 0;
        end else if (!east_armed) begin
            east_armed = 1;
            east_changed = '0;
        end else begin
            changed = east ^ east_last;
            for (int c = 0; c < CHANNELS; c++) begin
                if (changed[16 + c] && east_changed[16 + c]) begin
                    fail($sformatf("trib_clk[%0d] changed in two consecutive cycles", c));
                end
                if (changed[c] && east_changed[c]) begin
                    fail($sformatf("trib_data[%0d] changed in two consecutive cycles", c));
                end
            end
            east_changed = changed;
        end
        east_last = east;
    end

    // ------------------------------------------------------------------------
    // Restart after rst_n: every NCO from phase 0 with the E1 word
    // ------------------------------------------------------------------------
    // 25 additions of 87,960,930 first reach 2^31, so each trib_clk first rises
    // 26 edges after the first core edge that follows rst_n, two of them spent
    // in the reset synchronizer; one edge either way is allowed for its release.
    longint restart_edge;
    longint first_rise [CHANNELS];

    initial begin
        restart_edge = -1;
    end

    always @(posedge rst_n) begin
        restart_edge = edge_count + 1;
        for (int c = 0; c < CHANNELS; c++) begin
            first_rise[c] = -1;
            rise_edge[c] = -1;
            rise_count[c] = 0;
        end
        while (edge_count < restart_edge + 200 && rst_n) begin
            @(posedge core_clk);
        end
        if (rst_n) begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (first_rise[c] != first_rise[0] || first_rise[c] < restart_edge + 25
                        || first_rise[c] > restart_edge + 27) begin
                    fail($sformatf("trib_clk[%0d] first rose at edge %0d after rst_n (edge %0d), trib_clk[0] at %0d",
                                   c, first_rise[c], restart_edge, first_rise[0]));
                end
            end
        end
    end

    // The rate history restarts with rst_n, which holds every trib_clk low
    for (genvar c = 0; c < CHANNELS; c++) begin : gen_restart
        always @(posedge trib_clk[c]) begin
            if (rst_n && first_rise[c] < 0) begin
                first_rise[c] = edge_count;
            end
            if (rise_edge[c] >= 0) begin
                rise_spacing[c][rise_count[c] % RATE_BITS] = int'(edge_count - rise_edge[c]);
                rise_count[c]++;
            end
            rise_edge[c] = edge_count;
        end
    end

    // ------------------------------------------------------------------------
    // Tributary receivers and their windows
    // ------------------------------------------------------------------------
    logic        checker_enable;
    logic [31:0] window_low  [CHANNELS];
    logic [31:0] window_high [CHANNELS];
    logic        window_open [CHANNELS];
    logic        window_ais  [CHANNELS];
    logic        tracking    [CHANNELS];
    int          bit_errors  [CHANNELS];
    int          tracked     [CHANNELS];
    int          syncs_good  [CHANNELS];
    int          syncs_bad   [CHANNELS];

    for (genvar c = 0; c < CHANNELS; c++) begin : gen_checker
        trib_checker #(
            .CHANNEL (c)
        ) u_checker (
            .trib_clk    (trib_clk[c]),
            .trib_data   (trib_data[c]),
            .enable      (checker_enable),
            .offset      (case_words[16 + c]),
            .window_open (window_open[c]),
            .window_low  (window_low[c]),
            .window_high (window_high[c]),
            .window_ais  (window_ais[c]),
            .tracking    (tracking[c]),
            .errors      (bit_errors[c]),
            .tracked     (tracked[c]),
            .syncs_good  (syncs_good[c]),
            .syncs_bad   (syncs_bad[c])
        );
    end

    longint window_close [CHANNELS];
    int     window_must  [CHANNELS];
    int     window_good  [CHANNELS];
    int     next_window;

    initial begin
        checker_enable = 1'b0;
        next_window = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            window_open[c] = 1'b0;
            window_low[c] = 0;
            window_high[c] = 0;
            window_ais[c] = 1'b0;
            window_close[c] = -1;
            window_must[c] = 0;
            window_good[c] = 0;
        end
    end

    always @(posedge core_clk) begin
        int base;
        int channel;

        if (started) begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (window_open[c] && edge_count >= window_close[c]) begin
                    window_open[c] = 1'b0;
                    if (window_must[c] && (syncs_good[c] == window_good[c] || !tracking[c])) begin
                        fail($sformatf("channel %0d did not resynchronize by edge %0d (stream bit %0d..%0d)", c,
                                       window_close[c], window_low[c], window_high[c]));
                    end
                end
            end
            while (next_window < int'(header(5))
                    && longint'(case_words[header(6) + next_window * WINDOW_WORDS + 1]) <= edge_count) begin
                base = header(6) + next_window * WINDOW_WORDS;
                channel = case_words[base];
                if (window_open[channel]) begin
                    fail($sformatf("windows of channel %0d overlap", channel));
                end
                window_open[channel] = 1'b1;
                window_close[channel] = case_words[base + 2];
                window_low[channel] = case_words[base + 3];
                window_high[channel] = case_words[base + 4];
                window_ais[channel] = case_words[base + 5][0];
                window_must[channel] = case_words[base + 5][1];
                window_good[channel] = syncs_good[channel];
                next_window++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        errors = 0;
        started = 0;
        for (int i = 0; i < CASE_WORDS; i++) begin
            case_words[i] = '0;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 10.0;
        end
        $readmemh({"tests/cases/", test_name, ".hex"}, case_words);
        if (case_words[0] !== MAGIC) begin
            $display("ERROR: no case tests/cases/%s.hex", test_name);
            $display("BENCH FAIL");
            $finish;
        end
        if (period_ns != 10.0) begin
            $display("ERROR: the cases are timed for a 10 ns core_clk, not %0.3f ns", period_ns);
            $display("BENCH FAIL");
            $finish;
        end
        if (REHEARSAL) begin
            build_name = "ECO rehearsal";
        end else begin
            build_name = "product";
        end
        channel_types = header(11);
        end_edge = header(10);
        $display("test %s: %0d frames, %0d SPI operations, %0d windows, %0d actions, %0d core cycles, %s build",
                 test_name, header(1), header(3), header(5), header(7), end_edge, build_name);
        started = 1;
        checker_enable = 1'b1;
        wait_edge(end_edge, "end of the case");
        #1;
        if (!ops_done) begin
            fail("SPI operations still running at the end of the case");
        end
        if (int'(header(1)) > 0 && !modem_done) begin
            fail("frames still being sent at the end of the case");
        end
        for (int c = 0; c < CHANNELS; c++) begin
            if (window_open[c] && window_must[c]) begin
                fail($sformatf("channel %0d window still open at the end", c));
            end
            if (int'(header(32 + c)) > 0 && (!tracking[c] || tracked[c] < int'(header(32 + c)))) begin
                fail($sformatf("channel %0d tracked %0d bits (tracking %0d), expected at least %0d", c, tracked[c],
                               tracking[c], header(32 + c)));
            end
            if (bit_errors[c] != 0 || syncs_bad[c] != 0) begin
                fail($sformatf("channel %0d: %0d bit errors, %0d bad resynchronizations", c, bit_errors[c],
                               syncs_bad[c]));
            end
        end
        for (int c = 0; c < CHANNELS; c++) begin
            $display("channel %0d: %0d bits checked, %0d resynchronizations", c, tracked[c], syncs_good[c]);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        wait (started);
        #(longint'(end_edge) * 10 + 2_000_000);
        $display("ERROR: watchdog expired at %0t", $time);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
