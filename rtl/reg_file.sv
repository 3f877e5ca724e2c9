// ============================================================================
// reg_file.sv
// SPI register map, counters and interrupt
// ============================================================================

module reg_file #(
    parameter int ACC_WIDTH = 32
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     test_mode,

    // Access from the SPI slave
    input  logic                     acc_valid,
    input  logic                     acc_write,
    input  logic [6:0]               acc_addr,
    input  logic [31:0]              acc_wdata,
    output logic [31:0]              acc_rdata,

    // Configuration
    output logic                     modem_reset,
    output logic [15:0]              ch_active,
    output logic [15:0]              ch_type,
    output logic [13:0]              start_fill,
    output logic [4:0]               kp,
    output logic [4:0]               ki,
    output logic [7:0]               leak,
    output logic                     bist_start,
    output logic [7:0]               bist_inject,

    // Status and events
    input  logic                     in_frame,
    input  logic                     ev_align_error,
    input  logic                     ev_just_error,
    input  logic                     ev_lof,
    input  logic                     byte_valid,
    input  logic [15:0]              slip,
    input  logic [15:0]              run,
    input  logic [15:0]              track,
    output logic [3:0]               reg_fill_chan,
    input  logic [13:0]              reg_fill_bits,
    input  logic [16*ACC_WIDTH-1:0]  nco_words,
    input  logic                     bist_done,
    input  logic                     bist_fail,
    input  logic                     bist_busy,
    input  logic [7:0]               bist_fail_banks,
    input  logic [15:0]              bist_cycles,
    input  logic                     bist_done_pulse,
    output logic                     irq_n
);

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------
    localparam logic [6:0]  ADDR_ID           = 7'h00;
    localparam logic [6:0]  ADDR_CONTROL      = 7'h01;
    localparam logic [6:0]  ADDR_CH_ENABLE    = 7'h02;
    localparam logic [6:0]  ADDR_CH_RESET     = 7'h03;
    localparam logic [6:0]  ADDR_CH_TYPE      = 7'h04;
    localparam logic [6:0]  ADDR_START_FILL   = 7'h05;
    localparam logic [6:0]  ADDR_LOOP         = 7'h06;
    localparam logic [6:0]  ADDR_STATUS       = 7'h07;
    localparam logic [6:0]  ADDR_IRQ_STATUS   = 7'h08;
    localparam logic [6:0]  ADDR_IRQ_ENABLE   = 7'h09;
    localparam logic [6:0]  ADDR_BIST_CONTROL = 7'h0A;
    localparam logic [6:0]  ADDR_BIST_STATUS  = 7'h0B;
    localparam logic [6:0]  ADDR_BIST_CYCLES  = 7'h0C;
    localparam logic [6:0]  ADDR_MODEM_BYTES  = 7'h0D;
    localparam logic [6:0]  ADDR_ALIGN_ERRORS = 7'h0E;
    localparam logic [6:0]  ADDR_JUST_ERRORS  = 7'h0F;
    localparam logic [2:0]  PAGE_SLIP_COUNT   = 3'h1;
    localparam logic [2:0]  PAGE_FREQ         = 3'h2;
    localparam logic [6:0]  ADDR_FREQ_HI      = 7'h30;
    localparam logic [2:0]  PAGE_FILL         = 3'h4;

    localparam logic [15:0] ID_PART           = 16'h4352;

    // ID[15:8] base revision, ID[7:0] metal revision
    logic [15:0] revision;

    rev_id u_rev (
        .revision (revision)
    );

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------
    logic       write_strobe;
    logic       read_strobe;
    logic [3:0] channel;
    logic [2:0] page;

    assign write_strobe = acc_valid & acc_write;
    assign read_strobe  = acc_valid & ~acc_write;
    assign channel      = acc_addr[3:0];
    assign page         = acc_addr[6:4];

    // ------------------------------------------------------------------------
    // Reset hold for the gates
    // ------------------------------------------------------------------------
    // Every gate below is held open while reset is asserted, so the gated
    // registers see clock edges in reset. A simulation that starts with
    // rst_n already low has no reset edge for them otherwise.
    logic in_reset_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_reset_q <= 1'b1;
        else
            in_reset_q <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------
    logic        modem_reset_q;
    logic [15:0] ch_enable_q;
    logic [15:0] ch_reset_q;
    logic [15:0] ch_type_q;
    logic [7:0]  start_fill_q;
    logic [4:0]  kp_q;
    logic [4:0]  ki_q;
    logic [7:0]  leak_q;
    logic [17:0] irq_enable_q;
    logic [7:0]  bist_inject_q;
    logic        bist_start_q;
    logic        config_clk;

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (write_strobe | in_reset_q),
        .test_enable (test_mode),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            modem_reset_q <= 1'b0;
            ch_enable_q   <= 16'hFFFF;
            ch_reset_q    <= '0;
            ch_type_q     <= '0;
            start_fill_q  <= 8'd128;
            kp_q          <= 5'd10;
            ki_q          <= 5'd20;
            leak_q        <= 8'd5;
            irq_enable_q  <= '0;
            bist_inject_q <= '0;
        end else if (write_strobe) begin
            case (acc_addr)
                ADDR_CONTROL: begin
                    modem_reset_q <= acc_wdata[0];
                end
                ADDR_CH_ENABLE: begin
                    ch_enable_q <= acc_wdata[15:0];
                end
                ADDR_CH_RESET: begin
                    ch_reset_q <= acc_wdata[15:0];
                end
                ADDR_CH_TYPE: begin
                    ch_type_q <= acc_wdata[15:0];
                end
                ADDR_START_FILL: begin
                    start_fill_q <= acc_wdata[7:0];
                end
                ADDR_LOOP: begin
                    kp_q   <= acc_wdata[4:0];
                    ki_q   <= acc_wdata[12:8];
                    leak_q <= acc_wdata[23:16];
                end
                ADDR_IRQ_ENABLE: begin
                    irq_enable_q <= acc_wdata[17:0];
                end
                ADDR_BIST_CONTROL: begin
                    bist_inject_q <= acc_wdata[15:8];
                end
                default: begin
                end
            endcase
        end
    end

`ifdef CRU_ECO_REHEARSAL
    // The metal-only ECO rehearsal's scratch bit, CONTROL[1]
    logic scratch_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch_q <= 1'b0;
        end else if (write_strobe & (acc_addr == ADDR_CONTROL)) begin
            scratch_q <= acc_wdata[1];
        end
    end
`else
    logic scratch_q;

    assign scratch_q = 1'b0;
`endif

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_start_q <= 1'b0;
        end else begin
            bist_start_q <= write_strobe & (acc_addr == ADDR_BIST_CONTROL) & acc_wdata[0];
        end
    end

    // Start fill clamp
    logic [7:0] start_fill_units;

    always_comb begin
        if (start_fill_q == 8'd0) begin
            start_fill_units = 8'd1;
        end else if (start_fill_q > 8'd253) begin
            start_fill_units = 8'd253;
        end else begin
            start_fill_units = start_fill_q;
        end
    end

    assign modem_reset = modem_reset_q;
    assign ch_active   = ch_enable_q & ~ch_reset_q;
    assign ch_type     = ch_type_q;
    assign start_fill  = {start_fill_units, 6'd0};
    assign kp          = kp_q;
    assign ki          = ki_q;
    assign leak        = leak_q;
    assign bist_start  = bist_start_q;
    assign bist_inject = bist_inject_q;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    // A clearing read returns the old value, and an event in the same cycle
    // is kept as the first count after it.
    function automatic logic [15:0] counter_next(
        input logic [15:0] count,
        input logic        increment,
        input logic        clear
    );
        if (clear) begin
            return {15'd0, increment};
        end else if (increment & ~(&count)) begin
            return count + 16'd1;
        end else begin
            return count;
        end
    endfunction

    logic [31:0] modem_bytes_q;
    logic [15:0] align_errors_q;
    logic [15:0] just_errors_q;
    logic [15:0] slip_count_q [16];
    logic        align_clear;
    logic        just_clear;
    logic        bytes_clk;
    logic        align_clk;
    logic        just_clk;

    assign align_clear = read_strobe & (acc_addr == ADDR_ALIGN_ERRORS);
    assign just_clear  = read_strobe & (acc_addr == ADDR_JUST_ERRORS);

    clock_gate u_bytes_gate (
        .clk         (clk),
        .enable      (byte_valid | in_reset_q),
        .test_enable (test_mode),
        .gated_clk   (bytes_clk)
    );

    clock_gate u_align_gate (
        .clk         (clk),
        .enable      (ev_align_error | align_clear | in_reset_q),
        .test_enable (test_mode),
        .gated_clk   (align_clk)
    );

    clock_gate u_just_gate (
        .clk         (clk),
        .enable      (ev_just_error | just_clear | in_reset_q),
        .test_enable (test_mode),
        .gated_clk   (just_clk)
    );

    always_ff @(posedge bytes_clk or negedge rst_n) begin
        if (!rst_n) begin
            modem_bytes_q <= '0;
        end else if (byte_valid) begin
            modem_bytes_q <= modem_bytes_q + 32'd1;
        end
    end

    always_ff @(posedge align_clk or negedge rst_n) begin
        if (!rst_n) begin
            align_errors_q <= '0;
        end else begin
            align_errors_q <= counter_next(align_errors_q, ev_align_error, align_clear);
        end
    end

    always_ff @(posedge just_clk or negedge rst_n) begin
        if (!rst_n) begin
            just_errors_q <= '0;
        end else begin
            just_errors_q <= counter_next(just_errors_q, ev_just_error, just_clear);
        end
    end

    for (genvar c = 0; c < 16; c++) begin : gen_slip_count
        logic slip_clear;
        logic slip_clk;

        assign slip_clear = read_strobe & (page == PAGE_SLIP_COUNT) & (channel == c);

        clock_gate u_slip_gate (
            .clk         (clk),
            .enable      (slip[c] | slip_clear | in_reset_q),
            .test_enable (test_mode),
            .gated_clk   (slip_clk)
        );

        always_ff @(posedge slip_clk or negedge rst_n) begin
            if (!rst_n) begin
                slip_count_q[c] <= '0;
            end else begin
                slip_count_q[c] <= counter_next(slip_count_q[c], slip[c], slip_clear);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------
    logic [17:0] irq_status_q;
    logic [17:0] irq_events;
    logic [17:0] irq_clear;
    logic        irq_n_q;
    logic        irq_write;
    logic        irq_clk;

    assign irq_events = {bist_done_pulse, ev_lof, slip};
    assign irq_write  = write_strobe & (acc_addr == ADDR_IRQ_STATUS);
    assign irq_clear  = irq_write ? acc_wdata[17:0] : 18'd0;

    clock_gate u_irq_gate (
        .clk         (clk),
        .enable      ((|irq_events) | irq_write | in_reset_q),
        .test_enable (test_mode),
        .gated_clk   (irq_clk)
    );

    always_ff @(posedge irq_clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status_q <= '0;
        end else begin
            irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_n_q <= 1'b1;
        end else begin
            irq_n_q <= ~(|(irq_status_q & irq_enable_q));
        end
    end

    assign irq_n = irq_n_q;

    // ------------------------------------------------------------------------
    // Frequency words
    // ------------------------------------------------------------------------
    // The slice words come from the far east edge, so the channel selected by
    // the address is registered every cycle. The address is stable from the
    // cycle before acc_valid, so the register holds the addressed word.
    logic [ACC_WIDTH-1:0] nco_word [16];
    logic [ACC_WIDTH-1:0] freq_word_q;
    logic [31:0]          freq_low;
    logic [31:0]          freq_hi;

    for (genvar c = 0; c < 16; c++) begin : gen_nco_word
        assign nco_word[c] = nco_words[c*ACC_WIDTH +: ACC_WIDTH];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freq_word_q <= '0;
        end else begin
            freq_word_q <= nco_word[channel];
        end
    end

    if (ACC_WIDTH > 32) begin : gen_freq_hi
        logic [ACC_WIDTH-33:0] freq_hi_q;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                freq_hi_q <= '0;
            end else if (read_strobe & (page == PAGE_FREQ)) begin
                freq_hi_q <= freq_word_q[ACC_WIDTH-1:32];
            end
        end

        assign freq_low = freq_word_q[31:0];
        assign freq_hi  = 32'(freq_hi_q);
    end else begin : gen_no_freq_hi
        assign freq_low = 32'(freq_word_q);
        assign freq_hi  = '0;
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    assign reg_fill_chan = channel;

    always_comb begin
        acc_rdata = '0;
        case (page)
            3'h0: begin
                case (acc_addr[3:0])
                    ADDR_ID[3:0]:           acc_rdata = {ID_PART, revision};
                    ADDR_CONTROL[3:0]:      acc_rdata = {30'd0, scratch_q, modem_reset_q};
                    ADDR_CH_ENABLE[3:0]:    acc_rdata = {16'd0, ch_enable_q};
                    ADDR_CH_RESET[3:0]:     acc_rdata = {16'd0, ch_reset_q};
                    ADDR_CH_TYPE[3:0]:      acc_rdata = {16'd0, ch_type_q};
                    ADDR_START_FILL[3:0]:   acc_rdata = {24'd0, start_fill_q};
                    ADDR_LOOP[3:0]:         acc_rdata = {8'd0, leak_q, 3'd0, ki_q, 3'd0, kp_q};
                    ADDR_STATUS[3:0]:       acc_rdata = {run, 14'd0, bist_busy, in_frame};
                    ADDR_IRQ_STATUS[3:0]:   acc_rdata = {14'd0, irq_status_q};
                    ADDR_IRQ_ENABLE[3:0]:   acc_rdata = {14'd0, irq_enable_q};
                    ADDR_BIST_CONTROL[3:0]: acc_rdata = {16'd0, bist_inject_q, 8'd0};
                    ADDR_BIST_STATUS[3:0]:  acc_rdata = {16'd0, bist_fail_banks, 5'd0, bist_busy, bist_fail, bist_done};
                    ADDR_BIST_CYCLES[3:0]:  acc_rdata = {16'd0, bist_cycles};
                    ADDR_MODEM_BYTES[3:0]:  acc_rdata = modem_bytes_q;
                    ADDR_ALIGN_ERRORS[3:0]: acc_rdata = {16'd0, align_errors_q};
                    ADDR_JUST_ERRORS[3:0]:  acc_rdata = {16'd0, just_errors_q};
                    default:                acc_rdata = '0;
                endcase
            end
            PAGE_SLIP_COUNT: begin
                acc_rdata = {16'd0, slip_count_q[channel]};
            end
            PAGE_FREQ: begin
                acc_rdata = freq_low;
            end
            3'h3: begin
                if (acc_addr == ADDR_FREQ_HI) begin
                    acc_rdata = freq_hi;
                end
            end
            PAGE_FILL: begin
                acc_rdata = {14'd0, track[channel], run[channel], 2'd0, reg_fill_bits};
            end
            default: begin
                acc_rdata = '0;
            end
        endcase
    end

endmodule
