// ============================================================================
// deframer.sv
// Frame alignment, descrambling and tributary bit extraction
// ============================================================================

module deframer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        soft_reset,
    input  logic        byte_valid,
    input  logic        byte_sof,
    input  logic [7:0]  byte_data,
    input  logic [15:0] ch_type,
    output logic        wr_valid,
    output logic [3:0]  wr_chan,
    output logic [3:0]  wr_count,
    output logic [8:0]  wr_bits,
    output logic [1:0]  wr_just,
    output logic        in_frame,
    output logic        ev_align_error,
    output logic        ev_just_error,
    output logic        ev_lof
);

    // ========================================================================
    // Constants
    // ========================================================================

    localparam logic [9:0]  LAST_POSITION  = 10'd530;
    localparam logic [14:0] TIMEOUT_CYCLES = 15'd18750;
    localparam logic [7:0]  ALIGN_FIRST    = 8'hF6;
    localparam logic [7:0]  ALIGN_SECOND   = 8'h28;
    localparam logic [6:0]  LFSR_SEED      = 7'h7F;

    // ========================================================================
    // Byte classes
    // ========================================================================

    logic       take_sof;
    logic       take_align;
    logic       take_control;
    logic       take_scrambled;
    logic       take_data;
    logic [7:0] plain;

    // Position of the next byte that has no sof
    logic [9:0] position_q;

    // The decode of that position lags by one cycle. Bytes are at least
    // three cycles apart, so it is current whenever a byte arrives.
    logic       next_align_q;
    logic       next_control_q;
    logic       next_scrambled_q;
    logic       next_data_q;
    logic [3:0] next_chan_q;
    logic [3:0] next_count_q;
    logic [1:0] next_just_q;
    logic       next_s1_first_q;
    logic       next_s1_q;
    logic [8:0] next_mask_q;

    assign take_sof       = byte_valid && byte_sof;
    assign take_align     = byte_valid && !byte_sof && next_align_q;
    assign take_control   = byte_valid && !byte_sof && next_control_q;
    assign take_scrambled = byte_valid && !byte_sof && next_scrambled_q;
    assign take_data      = byte_valid && !byte_sof && next_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_q <= LAST_POSITION;
        end else if (soft_reset) begin
            position_q <= LAST_POSITION;
        end else if (take_sof) begin
            position_q <= 10'd1;
        end else if (byte_valid && position_q != LAST_POSITION) begin
            position_q <= position_q + 10'd1;
        end
    end

    // ========================================================================
    // Descrambler
    // ========================================================================

    logic [6:0] lfsr_q;
    logic [6:0] lfsr_next;
    logic [7:0] keystream;

    // Eight steps of x^7 + x^6 + 1 per byte, first bit in time at bit 7
    always_comb begin
        logic [6:0] state;
        state = lfsr_q;
        for (int i = 7; i >= 0; i--) begin
            keystream[i] = state[6] ^ state[5];
            state        = {state[5:0], keystream[i]};
        end
        lfsr_next = state;
    end

    assign plain = byte_data ^ keystream;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lfsr_q <= LFSR_SEED;
        end else if (soft_reset || take_sof) begin
            lfsr_q <= LFSR_SEED;
        end else if (take_scrambled) begin
            lfsr_q <= lfsr_next;
        end
    end

    // ========================================================================
    // Justification control
    // ========================================================================

    logic [15:0] c1_q;
    logic [15:0] c2_q;
    logic [15:0] s1_q;
    logic        c1_vote;
    logic        c2_vote;
    logic        in_reset_q;
    logic        control_clk;

    assign c1_vote = (plain[7] && plain[6]) || (plain[7] && plain[5]) || (plain[6] && plain[5]);
    assign c2_vote = (plain[4] && plain[3]) || (plain[4] && plain[2]) || (plain[3] && plain[2]);

    // The gate is held open while reset is asserted, so the flags see clock
    // edges in reset. A simulation that starts with rst_n already low has no
    // reset edge for them otherwise.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_reset_q <= 1'b1;
        else
            in_reset_q <= 1'b0;
    end

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (soft_reset || take_sof || take_control || in_reset_q),
        .test_enable (test_mode),
        .gated_clk   (control_clk)
    );

    // Both flags set is an error and counts as no justification
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            c1_q <= '0;
            c2_q <= '0;
            s1_q <= '0;
        end else if (soft_reset || take_sof) begin
            c1_q <= '0;
            c2_q <= '0;
            s1_q <= '0;
        end else if (take_control) begin
            c1_q[next_chan_q] <= c1_vote && !c2_vote;
            c2_q[next_chan_q] <= c2_vote && !c1_vote;
            s1_q[next_chan_q] <= plain[1];
        end
    end

    // ========================================================================
    // Position decode
    // ========================================================================

    logic [9:0] data_index;
    logic [4:0] round;
    logic [3:0] chan;
    logic       round_first;
    logic       round_last;
    logic       negative;
    logic       positive;
    logic       t1;
    logic [3:0] count;
    logic [1:0] just;
    logic [8:0] mask;

    assign data_index  = position_q - 10'd18;
    assign round       = data_index[8:4];
    assign chan        = data_index[3:0];
    assign round_first = (round == 5'd0);
    assign round_last  = (round == 5'd31);
    assign t1          = ch_type[chan];
    assign negative    = round_first && c1_q[chan];

    // E1 drops its stuff bit in round 31, T1 in round 24
    assign positive    = c2_q[chan] && (t1 ? (round == 5'd24) : round_last);

    always_comb begin
        count = 4'd8;
        mask  = 9'b1_1111_1110;
        if (negative) begin
            count = 4'd9;
            mask  = 9'b1_1111_1111;
        end else if (positive && !t1) begin
            count = 4'd7;
            mask  = 9'b1_1111_1100;
        end else if (t1 && round == 5'd24) begin
            count = positive ? 4'd0 : 4'd1;
            mask  = 9'b1_0000_0000;
        end else if (t1 && round > 5'd24) begin
            count = 4'd0;
            mask  = 9'b0_0000_0000;
        end
    end

    assign just = {positive, negative};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_align_q     <= 1'b0;
            next_control_q   <= 1'b0;
            next_scrambled_q <= 1'b0;
            next_data_q      <= 1'b0;
            next_chan_q      <= '0;
            next_count_q     <= '0;
            next_just_q      <= '0;
            next_s1_first_q  <= 1'b0;
            next_s1_q        <= 1'b0;
            next_mask_q      <= '0;
        end else begin
            next_align_q     <= (position_q == 10'd1);
            next_control_q   <= (position_q >= 10'd2) && (position_q < 10'd18);
            next_scrambled_q <= (position_q >= 10'd2) && (position_q < LAST_POSITION);
            // A T1 byte that loses its only bit to positive justification
            // still goes out with no bits, so its event reaches the DPLL.
            next_data_q      <= (position_q >= 10'd18) && (position_q < LAST_POSITION) && ((count != 4'd0) || (just != 2'b00));
            next_chan_q      <= chan;
            next_count_q     <= count;
            next_just_q      <= just;
            next_s1_first_q  <= negative;
            next_s1_q        <= s1_q[chan];
            next_mask_q      <= mask;
        end
    end

    // ========================================================================
    // Alignment
    // ========================================================================

    logic        first_good_q;
    logic        good_count_q;
    logic [1:0]  bad_count_q;
    logic        frame_active_q;
    logic [14:0] timer_q;
    logic        timeout;
    logic        word_good;
    logic        in_frame_next;
    logic        good_count_next;
    logic [1:0]  bad_count_next;
    logic        frame_active_next;

    assign word_good = first_good_q && (byte_data == ALIGN_SECOND);
    assign timeout   = !take_sof && (timer_q == TIMEOUT_CYCLES - 15'd1);

    always_comb begin
        in_frame_next     = in_frame;
        good_count_next   = good_count_q;
        bad_count_next    = bad_count_q;
        frame_active_next = frame_active_q;

        if (take_sof)
            frame_active_next = 1'b0;

        // Judge the alignment word
        if (take_align) begin
            if (word_good) begin
                bad_count_next  = 2'd0;
                good_count_next = !in_frame && !good_count_q;
                if (good_count_q)
                    in_frame_next = 1'b1;
            end else begin
                good_count_next = 1'b0;
                if (in_frame) begin
                    bad_count_next = bad_count_q + 2'd1;
                    if (bad_count_q == 2'd3)
                        in_frame_next = 1'b0;
                end
            end
            frame_active_next = in_frame_next;
        end

        // No sof within the timeout
        if (timeout) begin
            in_frame_next     = 1'b0;
            good_count_next   = 1'b0;
            bad_count_next    = 2'd0;
            frame_active_next = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_good_q   <= 1'b0;
            in_frame       <= 1'b0;
            good_count_q   <= 1'b0;
            bad_count_q    <= '0;
            frame_active_q <= 1'b0;
            timer_q        <= '0;
        end else if (soft_reset) begin
            first_good_q   <= 1'b0;
            in_frame       <= 1'b0;
            good_count_q   <= 1'b0;
            bad_count_q    <= '0;
            frame_active_q <= 1'b0;
            timer_q        <= '0;
        end else begin
            if (take_sof)
                first_good_q <= (byte_data == ALIGN_FIRST);
            in_frame       <= in_frame_next;
            good_count_q   <= good_count_next;
            bad_count_q    <= bad_count_next;
            frame_active_q <= frame_active_next;
            if (take_sof)
                timer_q <= 15'd1;
            else if (timer_q != TIMEOUT_CYCLES)
                timer_q <= timer_q + 15'd1;
        end
    end

    // ========================================================================
    // Output register
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid       <= 1'b0;
            wr_chan        <= '0;
            wr_count       <= '0;
            wr_bits        <= '0;
            wr_just        <= '0;
            ev_align_error <= 1'b0;
            ev_just_error  <= 1'b0;
            ev_lof         <= 1'b0;
        end else if (soft_reset) begin
            wr_valid       <= 1'b0;
            wr_chan        <= '0;
            wr_count       <= '0;
            wr_bits        <= '0;
            wr_just        <= '0;
            ev_align_error <= 1'b0;
            ev_just_error  <= 1'b0;
            ev_lof         <= 1'b0;
        end else begin
            wr_valid       <= take_data && frame_active_q;
            wr_chan        <= next_chan_q;
            wr_count       <= next_count_q;
            wr_bits        <= next_s1_first_q ? {next_s1_q, plain} : ({plain, 1'b0} & next_mask_q);
            wr_just        <= next_just_q;
            ev_align_error <= take_align && !word_good;
            ev_just_error  <= take_control && frame_active_q && c1_vote && c2_vote;
            ev_lof         <= in_frame && !in_frame_next;
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    logic [1:0] byte_history_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_history_q <= '0;
        end else begin
            byte_history_q <= {byte_history_q[0], byte_valid};
            assert (!(byte_valid && byte_history_q != 2'b00));
        end
    end

endmodule
