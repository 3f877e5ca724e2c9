// ============================================================================
// dpll.sv
// Shared PI loop filter and per-channel DPLL state
// ============================================================================

module dpll #(
    parameter int ACC_WIDTH = 32
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,
    input  logic [15:0]          ch_type,
    input  logic [15:0]          ch_active,
    input  logic                 in_frame,
    input  logic [4:0]           kp,
    input  logic [4:0]           ki,
    input  logic [7:0]           leak,
    input  logic [13:0]          start_fill,
    input  logic [13:0]          fill_bits,
    input  logic                 fill_track,
    input  logic                 just_valid,
    input  logic [3:0]           just_chan,
    input  logic                 just_dir,
    output logic [3:0]           fill_chan,
    output logic                 bcast_valid,
    output logic [3:0]           bcast_chan,
    output logic [ACC_WIDTH-1:0] bcast_word
);

    // ========================================================================
    // Widths and constants
    // ========================================================================

    // Integrator in units of 2^-16 word, always within [WMIN, WMAX] << 16
    localparam int INTEG_WIDTH = ACC_WIDTH + 13;

    // Phase error in units of 2^-16 bit. A fill error below 2^14 bits plus
    // a leak clamped to 2^30 stays below 2^31 in magnitude.
    localparam int ERROR_WIDTH = 32;

    // The proportional term saturates at this width, because any larger
    // value saturates the word anyway.
    localparam int PROP_WIDTH = ACC_WIDTH + 14;
    localparam int SUM_WIDTH  = ACC_WIDTH + 15;

    localparam longint unsigned E1_EXACT = ((64'd1 << (ACC_WIDTH + 8)) + 64'd6250) / 64'd12500;
    localparam longint unsigned T1_EXACT = ((64'd193 << ACC_WIDTH) + 64'd6250) / 64'd12500;

    localparam logic [ACC_WIDTH-1:0] E1_NOMINAL = ACC_WIDTH'(E1_EXACT);
    localparam logic [ACC_WIDTH-1:0] T1_NOMINAL = ACC_WIDTH'(T1_EXACT);
    localparam logic [ACC_WIDTH-1:0] WORD_MIN   = ACC_WIDTH'(1) << (ACC_WIDTH - 7);
    localparam logic [ACC_WIDTH-1:0] WORD_MAX   = ACC_WIDTH'(1) << (ACC_WIDTH - 4);

    localparam logic [INTEG_WIDTH-1:0] INTEG_MIN = INTEG_WIDTH'(WORD_MIN) << 16;
    localparam logic [INTEG_WIDTH-1:0] INTEG_MAX = INTEG_WIDTH'(WORD_MAX) << 16;
    localparam logic [INTEG_WIDTH-1:0] INTEG_E1  = INTEG_WIDTH'(E1_NOMINAL) << 16;
    localparam logic [INTEG_WIDTH-1:0] INTEG_T1  = INTEG_WIDTH'(T1_NOMINAL) << 16;

    localparam logic signed [ERROR_WIDTH-1:0] LEAK_LIMIT = 32'sd1 <<< 30;

    localparam logic signed [PROP_WIDTH-1:0] PROP_MAX = {1'b0, {(PROP_WIDTH - 1){1'b1}}};
    localparam logic signed [PROP_WIDTH-1:0] PROP_MIN = {1'b1, {(PROP_WIDTH - 1){1'b0}}};

    localparam logic [1:0] MODE_RESET = 2'd0;
    localparam logic [1:0] MODE_HOLD  = 2'd1;
    localparam logic [1:0] MODE_COAST = 2'd2;
    localparam logic [1:0] MODE_TRACK = 2'd3;

    // ========================================================================
    // Visit schedule
    // ========================================================================

    logic [5:0] slot_q;
    logic [5:0] slot_ahead;
    logic [3:0] chan;
    logic [1:0] phase;

    assign chan       = slot_q[5:2];
    assign phase      = slot_q[1:0];
    assign slot_ahead = slot_q + 6'd2;

    // fill_chan leads the visit by one cycle, so the fill is valid in the
    // first cycle of the visit whether es_ctrl returns it directly or registered.
    // select_q is its one-hot copy, which selects the next channel's state in
    // the last cycle of a visit.
    logic [15:0] select_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_q    <= '0;
            fill_chan <= '0;
            select_q  <= 16'd1;
        end else begin
            slot_q    <= slot_q + 6'd1;
            fill_chan <= slot_ahead[5:2];
            select_q  <= 16'd1 << slot_ahead[5:2];
        end
    end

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

    // ========================================================================
    // Justification events waiting for their visit
    // ========================================================================

    logic [15:0] pending_q;
    logic [15:0] pending_dir_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q     <= '0;
            pending_dir_q <= '0;
        end else begin
            for (int c = 0; c < 16; c++) begin
                if (just_valid && just_chan == 4'(c)) begin
                    pending_q[c]     <= 1'b1;
                    pending_dir_q[c] <= just_dir;
                end else if (phase == 2'd0 && chan == 4'(c)) begin
                    pending_q[c]     <= 1'b0;
                end
            end
        end
    end

    // ========================================================================
    // Per-channel state, written in the last cycle of its own visit
    // ========================================================================

    logic [INTEG_WIDTH-1:0]        integ_state     [16];
    logic signed [ERROR_WIDTH-1:0] leak_state      [16];
    logic [13:0]                   last_fill_state [16];

    logic [INTEG_WIDTH-1:0]        c_integ;
    logic signed [ERROR_WIDTH-1:0] b_leak;
    logic [13:0]                   a_fill;

    for (genvar c = 0; c < 16; c++) begin : gen_channel
        logic                          state_clk;
        logic [INTEG_WIDTH-1:0]        integ_q;
        logic signed [ERROR_WIDTH-1:0] leak_q;
        logic [13:0]                   last_fill_q;

        clock_gate u_state_gate (
            .clk         (clk),
            .enable      (slot_q == {4'(c), 2'd3} || in_reset_q),
            .test_enable (test_mode),
            .gated_clk   (state_clk)
        );

        always_ff @(posedge state_clk or negedge rst_n) begin
            if (!rst_n) begin
                integ_q     <= INTEG_E1;
                leak_q      <= '0;
                last_fill_q <= '0;
            end else begin
                integ_q     <= c_integ;
                leak_q      <= b_leak;
                last_fill_q <= a_fill;
            end
        end

        assign integ_state[c]     = integ_q;
        assign leak_state[c]      = leak_q;
        assign last_fill_state[c] = last_fill_q;
    end

    // ========================================================================
    // Stage clocks
    // ========================================================================

    logic fetch_clk;
    logic stage_a_clk;
    logic stage_b_clk;
    logic stage_c_clk;

    clock_gate u_fetch_gate (
        .clk         (clk),
        .enable      (phase == 2'd3 || phase == 2'd0),
        .test_enable (test_mode),
        .gated_clk   (fetch_clk)
    );

    clock_gate u_stage_a_gate (
        .clk         (clk),
        .enable      (phase == 2'd0),
        .test_enable (test_mode),
        .gated_clk   (stage_a_clk)
    );

    clock_gate u_stage_b_gate (
        .clk         (clk),
        .enable      (phase == 2'd1 || in_reset_q),
        .test_enable (test_mode),
        .gated_clk   (stage_b_clk)
    );

    clock_gate u_stage_c_gate (
        .clk         (clk),
        .enable      (phase == 2'd2 || in_reset_q),
        .test_enable (test_mode),
        .gated_clk   (stage_c_clk)
    );

    // ========================================================================
    // Cycle before the visit: read the channel's stored state
    // ========================================================================

    // The state is read in the last cycle of the previous visit and held in
    // stage A, which keeps the slot decode and the 16:1 read out of the
    // justification and clamp in cycle 0. The channel's own state is next
    // written in the last cycle of its visit, so the early read sees the
    // same values.
    logic [INTEG_WIDTH-1:0]        fetch_integ;
    logic signed [ERROR_WIDTH-1:0] fetch_leak;
    logic [13:0]                   fetch_last_fill;

    always_comb begin
        fetch_integ     = '0;
        fetch_leak      = '0;
        fetch_last_fill = '0;
        for (int c = 0; c < 16; c++) begin
            fetch_integ     = fetch_integ | (integ_state[c] & {INTEG_WIDTH{select_q[c]}});
            fetch_leak      = fetch_leak | (leak_state[c] & {ERROR_WIDTH{select_q[c]}});
            fetch_last_fill = fetch_last_fill | (last_fill_state[c] & {14{select_q[c]}});
        end
    end

    // ========================================================================
    // Cycle 0: classify, apply justification
    // ========================================================================

    logic [1:0]                    mode;
    logic signed [ERROR_WIDTH-1:0] leak_raised;
    logic signed [ERROR_WIDTH-1:0] leak_lowered;
    logic [13:0]                   minuend;
    logic [13:0]                   subtrahend;

    logic [1:0]                    a_mode;
    logic [INTEG_WIDTH-1:0]        a_integ;
    logic signed [ERROR_WIDTH-1:0] a_leak;
    logic [13:0]                   a_last_fill;
    logic signed [14:0]            a_difference;

    always_comb begin
        if (!ch_active[chan])
            mode = MODE_RESET;
        else if (!fill_track)
            mode = MODE_HOLD;
        else if (!in_frame)
            mode = MODE_COAST;
        else
            mode = MODE_TRACK;
    end

    // One bit is 65,536 units. A carried S1 lowers the leak and a dropped
    // stuff bit raises it. Both results are formed from the stored leak alone,
    // so the pending event and the mode only choose between them.
    function automatic logic signed [ERROR_WIDTH-1:0] clamp_leak(
        input logic signed [ERROR_WIDTH:0] value
    );
        if (value > LEAK_LIMIT)
            return LEAK_LIMIT;
        else if (value < -LEAK_LIMIT)
            return -LEAK_LIMIT;
        else
            return value[ERROR_WIDTH-1:0];
    endfunction

    assign leak_raised  = clamp_leak(a_leak + 33'sd65536);
    assign leak_lowered = clamp_leak(a_leak - 33'sd65536);

    // Tracking needs fill - start_fill, coasting needs last_fill - fill
    assign minuend    = (mode == MODE_TRACK) ? fill_bits : a_last_fill;
    assign subtrahend = (mode == MODE_TRACK) ? start_fill : fill_bits;

    // Without a pending event, or when not tracking, the leak is kept. A
    // stored leak is always within the clamp, so this equals a zero step.
    always_ff @(posedge fetch_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_integ     <= INTEG_E1;
            a_leak      <= '0;
            a_last_fill <= '0;
        end else if (phase == 2'd3) begin
            a_integ     <= fetch_integ;
            a_leak      <= fetch_leak;
            a_last_fill <= fetch_last_fill;
        end else begin
            if (mode == MODE_TRACK && pending_q[chan])
                a_leak  <= pending_dir_q[chan] ? leak_raised : leak_lowered;
            if (mode == MODE_RESET)
                a_integ <= ch_type[chan] ? INTEG_T1 : INTEG_E1;
        end
    end

    always_ff @(posedge stage_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_mode       <= MODE_RESET;
            a_difference <= '0;
            a_fill       <= '0;
        end else begin
            a_mode       <= mode;
            a_difference <= $signed({1'b0, minuend}) - $signed({1'b0, subtrahend});
            a_fill       <= fill_bits;
        end
    end

    // ========================================================================
    // Cycle 1: phase error, integral step, leak update
    // ========================================================================

    logic signed [16:0]            error_high;
    logic signed [ERROR_WIDTH-1:0] error;
    logic signed [ERROR_WIDTH-1:0] error_track;
    logic signed [ERROR_WIDTH:0]   decay_sum;
    logic signed [ERROR_WIDTH-1:0] decayed;
    logic signed [ERROR_WIDTH-1:0] coasted;
    logic signed [ERROR_WIDTH-1:0] leak_next;

    // The low 16 bits of the fill term are zero
    assign error_high  = a_difference + $signed(a_leak[31:16]);
    assign error       = {error_high[15:0], a_leak[15:0]};
    assign error_track = (a_mode == MODE_TRACK) ? error : '0;

    // Move toward zero by the leak rate, never past it
    assign decay_sum = a_leak[31] ? (a_leak + $signed({25'd0, leak})) : (a_leak - $signed({25'd0, leak}));

    always_comb begin
        if (a_leak[31] ? (decay_sum > 0) : (decay_sum < 0))
            decayed = '0;
        else
            decayed = decay_sum[ERROR_WIDTH-1:0];
    end

    // Out of frame the leak absorbs every fill change
    always_comb begin
        if (error > LEAK_LIMIT)
            coasted = LEAK_LIMIT;
        else if (error < -LEAK_LIMIT)
            coasted = -LEAK_LIMIT;
        else
            coasted = error;
    end

    always_comb begin
        case (a_mode)
            MODE_TRACK: leak_next = decayed;
            MODE_COAST: leak_next = coasted;
            default:    leak_next = '0;
        endcase
    end

    logic signed [ERROR_WIDTH-1:0] b_error;
    logic signed [ERROR_WIDTH-1:0] b_step;

    always_ff @(posedge stage_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            b_error <= '0;
            b_step  <= '0;
            b_leak  <= '0;
        end else begin
            b_error <= error_track;
            b_step  <= error_track >>> ki;
            b_leak  <= leak_next;
        end
    end

    // ========================================================================
    // Cycle 2: integrator, proportional term
    // ========================================================================

    logic signed [INTEG_WIDTH:0]  integ_sum;
    logic [INTEG_WIDTH-1:0]       integ_next;
    logic signed [PROP_WIDTH-1:0] prop_stage [6];
    logic [5:0]                   prop_overflow;
    logic signed [PROP_WIDTH-1:0] prop_next;

    assign integ_sum = $signed({1'b0, a_integ}) + b_step;

    always_comb begin
        if (integ_sum < $signed({1'b0, INTEG_MIN}))
            integ_next = INTEG_MIN;
        else if (integ_sum > $signed({1'b0, INTEG_MAX}))
            integ_next = INTEG_MAX;
        else
            integ_next = integ_sum[INTEG_WIDTH-1:0];
    end

    // Saturating left shift: a stage overflows when the bits it pushes out
    // and the new sign bit differ from the old sign
    assign prop_stage[0]    = {{(PROP_WIDTH - ERROR_WIDTH){b_error[ERROR_WIDTH-1]}}, b_error};
    assign prop_overflow[0] = 1'b0;

    for (genvar k = 0; k < 5; k++) begin : gen_prop_shift
        localparam int STEP = 1 << k;

        logic [STEP:0] top;

        assign top                = prop_stage[k][PROP_WIDTH-1 -: STEP + 1];
        assign prop_stage[k+1]    = kp[k] ? (prop_stage[k] <<< STEP) : prop_stage[k];
        assign prop_overflow[k+1] = prop_overflow[k] || (kp[k] && !((&top) || !(|top)));
    end

    always_comb begin
        if (!prop_overflow[5])
            prop_next = prop_stage[5];
        else if (b_error[ERROR_WIDTH-1])
            prop_next = PROP_MIN;
        else
            prop_next = PROP_MAX;
    end

    logic signed [PROP_WIDTH-1:0] c_prop;

    always_ff @(posedge stage_c_clk or negedge rst_n) begin
        if (!rst_n) begin
            c_integ <= INTEG_E1;
            c_prop  <= '0;
        end else begin
            c_integ <= integ_next;
            c_prop  <= prop_next;
        end
    end

    // ========================================================================
    // Cycle 3: frequency word and broadcast
    // ========================================================================

    logic signed [SUM_WIDTH-1:0]    word_sum;
    logic signed [SUM_WIDTH-17:0]   word_floor;
    logic [ACC_WIDTH-1:0]           word;

    assign word_sum   = $signed({2'b00, c_integ}) + c_prop;
    assign word_floor = word_sum[SUM_WIDTH-1:16];

    always_comb begin
        if (word_floor < $signed({1'b0, WORD_MIN}))
            word = WORD_MIN;
        else if (word_floor > $signed({1'b0, WORD_MAX}))
            word = WORD_MAX;
        else
            word = {1'b0, word_floor[ACC_WIDTH-2:0]};
    end

    logic broadcast_clk;

    clock_gate u_broadcast_gate (
        .clk         (clk),
        .enable      (phase == 2'd3 || in_reset_q),
        .test_enable (test_mode),
        .gated_clk   (broadcast_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bcast_valid <= 1'b0;
        end else begin
            bcast_valid <= (phase == 2'd3) && (a_mode == MODE_RESET || a_mode == MODE_TRACK);
        end
    end

    always_ff @(posedge broadcast_clk or negedge rst_n) begin
        if (!rst_n) begin
            bcast_chan <= '0;
            bcast_word <= E1_NOMINAL;
        end else if (phase == 2'd3) begin
            bcast_chan <= chan;
            bcast_word <= word;
        end
    end

endmodule
