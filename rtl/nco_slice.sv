// ============================================================================
// nco_slice.sv
// Tributary NCO, word request and output serializer
// ============================================================================

module nco_slice #(
    parameter int ACC_WIDTH = 32,
    parameter int CHANNEL   = 0
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,
    input  logic                 ch_type,
    input  logic                 ch_active,
    input  logic                 bcast_valid,
    input  logic [3:0]           bcast_chan,
    input  logic [ACC_WIDTH-1:0] bcast_word,
    input  logic                 rd_valid,
    input  logic                 rd_chan,
    input  logic [31:0]          rd_data,
    output logic                 rd_req,
    output logic                 bit_pulse,
    output logic [ACC_WIDTH-1:0] word,
    output logic                 trib_clk,
    output logic                 trib_data
);

    // ========================================================================
    // Constants
    // ========================================================================

    localparam longint unsigned E1_EXACT = ((64'd1 << (ACC_WIDTH + 8)) + 64'd6250) / 64'd12500;
    localparam longint unsigned T1_EXACT = ((64'd193 << ACC_WIDTH) + 64'd6250) / 64'd12500;

    localparam logic [ACC_WIDTH-1:0] E1_NOMINAL = ACC_WIDTH'(E1_EXACT);
    localparam logic [ACC_WIDTH-1:0] T1_NOMINAL = ACC_WIDTH'(T1_EXACT);

    localparam logic [3:0] CHANNEL_ID = 4'(CHANNEL);

    // ========================================================================
    // Clock gates
    // ========================================================================

    // Both gates are held open while reset is asserted, so the gated
    // registers see clock edges in reset. A simulation that starts with
    // rst_n already low has no reset edge for them otherwise.
    logic in_reset_q;
    logic wrap;
    logic take_read;
    logic serial_clk;
    logic pending_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_reset_q <= 1'b1;
        else
            in_reset_q <= 1'b0;
    end

    clock_gate u_serial_gate (
        .clk         (clk),
        .enable      (wrap || take_read || in_reset_q),
        .test_enable (test_mode),
        .gated_clk   (serial_clk)
    );

    clock_gate u_pending_gate (
        .clk         (clk),
        .enable      ((bcast_valid && bcast_chan == CHANNEL_ID) || in_reset_q),
        .test_enable (test_mode),
        .gated_clk   (pending_clk)
    );

    // ========================================================================
    // Phase accumulator and frequency word
    // ========================================================================

    logic [ACC_WIDTH-1:0] phase_q;
    logic [ACC_WIDTH-1:0] pending_word_q;
    logic [ACC_WIDTH:0]   phase_sum;

    assign phase_sum = {1'b0, phase_q} + {1'b0, word};
    assign wrap      = phase_sum[ACC_WIDTH];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= '0;
        end else begin
            phase_q <= phase_sum[ACC_WIDTH-1:0];
        end
    end

    always_ff @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_word_q <= E1_NOMINAL;
        end else begin
            if (bcast_valid && bcast_chan == CHANNEL_ID)
                pending_word_q <= bcast_word;
        end
    end

    // A new word and a channel reset take effect only at a wrap
    always_ff @(posedge serial_clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= E1_NOMINAL;
        end else begin
            if (wrap && !ch_active)
                word <= ch_type ? T1_NOMINAL : E1_NOMINAL;
            else if (wrap)
                word <= pending_word_q;
        end
    end

    // ========================================================================
    // Word request
    // ========================================================================

    // In the last bit of a word, the first cycle in which phase + 8 * word
    // reaches 2^N is exactly 8 cycles before the wrap, because a bit lasts at
    // least 16 cycles and the word does not change before that wrap.
    logic [4:0]           bit_count_q;
    logic [ACC_WIDTH+2:0] phase_ahead;
    logic                 last_bit;
    logic                 wrap_near;
    logic                 request_open_q;

    assign last_bit    = (bit_count_q == 5'd31);
    assign phase_ahead = {3'b000, phase_q} + {word, 3'b000};
    assign wrap_near   = last_bit && (phase_ahead[ACC_WIDTH+2:ACC_WIDTH] != 3'b000);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_req         <= 1'b0;
            request_open_q <= 1'b0;
        end else begin
            rd_req <= wrap_near && !request_open_q;
            if (wrap)
                request_open_q <= 1'b0;
            else if (wrap_near)
                request_open_q <= 1'b1;
        end
    end

    // ========================================================================
    // Serializer
    // ========================================================================

    logic [31:0] shift_q;
    logic        arrived_q;
    logic        real_q;
    logic        boundary;
    logic        real_next;

    assign take_read = rd_valid && (rd_chan == CHANNEL_ID[0]);
    assign boundary  = wrap && last_bit;
    assign real_next = ch_active && (boundary ? arrived_q : real_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_pulse <= 1'b0;
        end else begin
            bit_pulse <= wrap && real_next;
        end
    end

    // The read word lands in the shift register during the last bit of the
    // word before, when no bit of that word is left in it. A boundary with
    // no word sends all ones.
    always_ff @(posedge serial_clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_q     <= '0;
            arrived_q   <= 1'b0;
            real_q      <= 1'b0;
            bit_count_q <= '0;
        end else begin
            if (take_read) begin
                shift_q   <= rd_data;
                arrived_q <= 1'b1;
            end else if (wrap) begin
                shift_q   <= shift_q << 1;
                if (boundary || !ch_active)
                    arrived_q <= 1'b0;
            end
            if (wrap) begin
                real_q      <= real_next;
                bit_count_q <= ch_active ? bit_count_q + 5'd1 : 5'd0;
            end
        end
    end

    // ========================================================================
    // Output registers beside the pads
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trib_clk <= 1'b0;
        end else begin
            trib_clk <= phase_sum[ACC_WIDTH-1];
        end
    end

    always_ff @(posedge serial_clk or negedge rst_n) begin
        if (!rst_n) begin
            trib_data <= 1'b0;
        end else begin
            if (wrap)
                trib_data <= real_next ? shift_q[31] : 1'b1;
        end
    end

    // ========================================================================
    // Read latency assertions
    // ========================================================================

    // The word must reach its boundary at most 3 cycles after it is taken
    // here (6 after the macro pins), and never after the boundary it was
    // requested for.
    logic [1:0] arrival_age_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_age_q <= '0;
        end else begin
            if (take_read)
                arrival_age_q <= '0;
            else if (arrived_q && arrival_age_q != 2'd3)
                arrival_age_q <= arrival_age_q + 2'd1;
            assert (!(arrived_q && arrival_age_q == 2'd3));
            if (take_read)
                assert (request_open_q && last_bit && !wrap);
        end
    end

endmodule
