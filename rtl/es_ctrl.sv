// ============================================================================
// es_ctrl.sv
// Elastic store write placement, read pointers and arbitration
// ============================================================================

module es_ctrl (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // Deframer
    input  logic         wr_valid,
    input  logic [3:0]   wr_chan,
    input  logic [3:0]   wr_count,
    input  logic [8:0]   wr_bits,
    input  logic [1:0]   wr_just,

    // Configuration
    input  logic [15:0]  ch_active,
    input  logic [13:0]  start_fill,

    // Slices
    input  logic [15:0]  rd_req,
    input  logic [15:0]  bit_pulse,

    // BIST
    input  logic         bist_hold,
    output logic         store_idle,

    // Bank pin register inputs
    output logic [7:0]   acc_men,
    output logic [7:0]   acc_wen,
    output logic [7:0]   acc_ren,
    output logic [79:0]  acc_addr,
    output logic [255:0] acc_din,
    output logic [255:0] acc_bm,
    output logic [7:0]   acc_rd_chan,
    output logic [7:0]   acc_write_pending,

    // DPLL, with fill_bits and fill_track registered one cycle after
    // fill_chan, and a byte's justification event two cycles after its
    // placement
    input  logic [3:0]   fill_chan,
    output logic [13:0]  fill_bits,
    output logic         fill_track,
    output logic         just_valid,
    output logic [3:0]   just_chan,
    output logic         just_dir,

    // Register file, with reg_fill_bits registered like fill_bits
    output logic [15:0]  slip,
    input  logic [3:0]   reg_fill_chan,
    output logic [13:0]  reg_fill_bits,
    output logic [15:0]  run,
    output logic [15:0]  track
);

    localparam int CHANNELS = 16;
    localparam int BANKS    = 8;

    // Right rotation by a bit offset
    function automatic logic [31:0] rotate_right(
        input logic [31:0] value,
        input logic [4:0]  amount
    );
        logic [31:0] stage [6];
        stage[0] = value;
        stage[1] = amount[0] ? {stage[0][0],    stage[0][31:1]}  : stage[0];
        stage[2] = amount[1] ? {stage[1][1:0],  stage[1][31:2]}  : stage[1];
        stage[3] = amount[2] ? {stage[2][3:0],  stage[2][31:4]}  : stage[2];
        stage[4] = amount[3] ? {stage[3][7:0],  stage[3][31:8]}  : stage[3];
        stage[5] = amount[4] ? {stage[4][15:0], stage[4][31:16]} : stage[4];
        return stage[5];
    endfunction

    // ------------------------------------------------------------------------
    // Channel state
    // ------------------------------------------------------------------------
    // rd_ptr is not stored. While a channel tracks, the last word read is
    // next_word - 1, so rd_ptr = 32 * next_word - unsent, where unsent counts
    // the bits of that word not yet started.
    logic [13:0] wr_ptr_q    [CHANNELS];
    logic [8:0]  next_word_q [CHANNELS];
    logic [5:0]  unsent_q    [CHANNELS];
    logic [15:0] run_q;
    logic [15:0] track_q;
    logic [15:0] empty_q;
    logic [15:0] ready_q;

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
    // Control inputs and store idle
    // ------------------------------------------------------------------------
    // A channel's refill cause (disabled, in reset or held for BIST) is
    // registered here, so that the read grant sees only local registers
    // besides rd_req.
    logic        hold_q;
    logic [15:0] cause_q;
    logic        access_q;
    logic [2:0]  idle_count_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_q       <= 1'b0;
            cause_q      <= '1;
            access_q     <= 1'b0;
            idle_count_q <= '0;
        end else begin
            hold_q   <= bist_hold;
            cause_q  <= ~ch_active | {16{bist_hold}};
            access_q <= |acc_men;
            if (!hold_q || access_q) begin
                idle_count_q <= '0;
            end else if (idle_count_q != 3'd4) begin
                idle_count_q <= idle_count_q + 3'd1;
            end
        end
    end

    assign store_idle = hold_q & (idle_count_q == 3'd4);

    // ------------------------------------------------------------------------
    // Placement
    // ------------------------------------------------------------------------
    logic [13:0] place_ptr;
    logic [5:0]  place_end;
    logic        place_write;
    logic [31:0] place_bits;
    logic [31:0] place_mask;
    logic [31:0] place_bits_rotated;
    logic [31:0] place_mask_rotated;

    assign place_ptr   = wr_ptr_q[wr_chan];
    assign place_end   = {1'b0, place_ptr[4:0]} + {2'd0, wr_count};
    assign place_write = ~cause_q[wr_chan] & (wr_count != 4'd0);

    // Bits and mask left-aligned, then rotated to the bit offset. The part
    // that wraps round to the top belongs to the next word.
    assign place_bits = {wr_bits, 23'd0};

    always_comb begin
        place_mask = '0;
        for (int k = 0; k < 9; k++) begin
            place_mask[31-k] = (wr_count > 4'(k));
        end
    end

    assign place_bits_rotated = rotate_right(place_bits, place_ptr[4:0]);
    assign place_mask_rotated = rotate_right(place_mask, place_ptr[4:0]);

    // ------------------------------------------------------------------------
    // Write pointer update
    // ------------------------------------------------------------------------
    // The pointer moves in the cycle after placement, which keeps the adder
    // out of the placement path. A channel's next byte comes at least three
    // cycles later.
    logic        advance_valid_q;
    logic [3:0]  advance_chan_q;
    logic [13:0] advance_ptr_q;
    logic [3:0]  advance_count_q;
    logic [13:0] advance_next_ptr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            advance_valid_q <= 1'b0;
            advance_chan_q  <= '0;
            advance_ptr_q   <= '0;
            advance_count_q <= '0;
        end else begin
            advance_valid_q <= wr_valid;
            advance_chan_q  <= wr_chan;
            advance_ptr_q   <= place_ptr;
            advance_count_q <= wr_count;
        end
    end

    assign advance_next_ptr = advance_ptr_q + {10'd0, advance_count_q};

    for (genvar c = 0; c < CHANNELS; c++) begin : gen_pointer
        logic pointer_clk;

        clock_gate u_pointer_gate (
            .clk         (clk),
            .enable      ((advance_valid_q && advance_chan_q == 4'(c)) || in_reset_q),
            .test_enable (test_mode),
            .gated_clk   (pointer_clk)
        );

        always_ff @(posedge pointer_clk or negedge rst_n) begin
            if (!rst_n) begin
                wr_ptr_q[c] <= '0;
            end else if (advance_valid_q && advance_chan_q == 4'(c)) begin
                wr_ptr_q[c] <= advance_next_ptr;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write entries
    // ------------------------------------------------------------------------
    // Two entries, loaded in turn, form the write queue of every bank. Bytes
    // arrive at least three cycles apart and each leaves within five, so an
    // entry is always free again when its turn comes. An issue changes only
    // the valid and second flags, which keeps the read grant's fanout small.
    logic [31:0] place_first;
    logic [1:0]  entry_valid_q;
    logic [1:0]  entry_straddle_q;
    logic [1:0]  entry_second_q;
    logic [3:0]  entry_chan_q     [2];
    logic [8:0]  entry_word_q     [2];
    logic [31:0] entry_data_q     [2];
    logic [31:0] entry_first_q    [2];
    logic [31:0] entry_rest_q     [2];
    logic [2:0]  entry_age_q      [2];
    logic        slot_q;
    logic [1:0]  entry_issue;
    logic [8:0]  entry_word       [2];
    logic [31:0] entry_bm         [2];
    logic [31:0] entry_din        [2];

    // Bits from the offset down go to the first word, the wrapped rest to
    // the second.
    assign place_first = 32'hFFFF_FFFF >> place_ptr[4:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_q <= 1'b0;
            for (int k = 0; k < 2; k++) begin
                entry_valid_q[k]  <= 1'b0;
                entry_second_q[k] <= 1'b0;
            end
        end else begin
            if (wr_valid) begin
                slot_q <= ~slot_q;
            end
            for (int k = 0; k < 2; k++) begin
                if (wr_valid && slot_q == 1'(k)) begin
                    entry_valid_q[k]  <= place_write;
                    entry_second_q[k] <= 1'b0;
                end else if (entry_issue[k]) begin
                    if (entry_straddle_q[k] && !entry_second_q[k]) begin
                        entry_second_q[k] <= 1'b1;
                    end else begin
                        entry_valid_q[k] <= 1'b0;
                    end
                end
            end
        end
    end

    // Entry contents, loaded only with a byte
    for (genvar k = 0; k < 2; k++) begin : gen_entry
        logic entry_clk;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      ((wr_valid && slot_q == 1'(k)) || in_reset_q),
            .test_enable (test_mode),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_straddle_q[k] <= 1'b0;
                entry_chan_q[k]     <= '0;
                entry_word_q[k]     <= '0;
                entry_data_q[k]     <= '0;
                entry_first_q[k]    <= '0;
                entry_rest_q[k]     <= '0;
            end else if (wr_valid && slot_q == 1'(k)) begin
                entry_straddle_q[k] <= (place_end > 6'd32);
                entry_chan_q[k]     <= wr_chan;
                entry_word_q[k]     <= place_ptr[13:5];
                entry_data_q[k]     <= place_bits_rotated;
                entry_first_q[k]    <= place_mask_rotated & place_first;
                entry_rest_q[k]     <= place_mask_rotated & ~place_first;
            end
        end
    end

    // Current write of each entry
    always_comb begin
        for (int k = 0; k < 2; k++) begin
            entry_word[k] = entry_word_q[k] + {8'd0, entry_second_q[k]};
            entry_bm[k]   = entry_second_q[k] ? entry_rest_q[k] : entry_first_q[k];
            entry_din[k]  = entry_data_q[k] & entry_bm[k];
        end
    end

    // Byte age for the latency assertion, counted from the FIFO output
    // register. Nothing else reads it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_age_q[0] <= '0;
            entry_age_q[1] <= '0;
        end else begin
            for (int k = 0; k < 2; k++) begin
                if (wr_valid && slot_q == 1'(k)) begin
                    entry_age_q[k] <= 3'd2;
                end else if (entry_age_q[k] != 3'd7) begin
                    entry_age_q[k] <= entry_age_q[k] + 3'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Channel flags and fill
    // ------------------------------------------------------------------------
    // gap is (wr_ptr - 32 * next_word) in words. The empty and refill-exit
    // checks use flags registered one cycle earlier. A flag is cleared in the
    // cycle after next_word is rewritten, where it would still describe the
    // old word.
    //
    // The fill is 32 * gap + low, with low = wr_ptr[4:0] + unsent below 64.
    // Modulo 16,384 it reaches 16,320 exactly when gap is 510, 511 with
    // low < 32, or 509 with low >= 32.
    //
    // A byte of a held channel is not written, but wr_ptr_q shows it only
    // two cycles after it is placed: its pointer update is registered first
    // (advance_*_q). The refill word of a held channel therefore counts a
    // byte being placed and a byte whose update is registered, so that
    // next_word lies beyond every byte that was not written.
    logic [8:0]  gap         [CHANNELS];
    logic [5:0]  low         [CHANNELS];
    logic [8:0]  refill_word [CHANNELS];
    logic [8:0]  cause_word  [CHANNELS];
    logic [8:0]  place_word_next;
    logic [8:0]  advance_word_next;
    logic [15:0] empty_now;
    logic [15:0] ready_now;
    logic [15:0] full_now;

    assign place_word_next   = place_ptr[13:5] + (place_end[5] ? 9'd2 : 9'd1);
    assign advance_word_next = advance_next_ptr[13:5] + 9'd1;

    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            gap[c]         = wr_ptr_q[c][13:5] - next_word_q[c];
            low[c]         = {1'b0, wr_ptr_q[c][4:0]} + unsent_q[c];
            refill_word[c] = wr_ptr_q[c][13:5] + 9'd1;
            if (wr_valid && wr_chan == 4'(c))
                cause_word[c] = place_word_next;
            else if (advance_valid_q && advance_chan_q == 4'(c))
                cause_word[c] = advance_word_next;
            else
                cause_word[c] = refill_word[c];
            empty_now[c]   = (gap[c][8:1] == 8'h00) | (gap[c][8:1] == 8'hFF);
            ready_now[c]   = (gap[c][8:1] >= start_fill[13:6]) & (gap[c][8:1] != 8'hFF);
            full_now[c]    = (gap[c] == 9'd510)
                           | ((gap[c] == 9'd511) & ~low[c][5])
                           | ((gap[c] == 9'd509) & low[c][5]);
        end
    end

    // ------------------------------------------------------------------------
    // Bank arbitration
    // ------------------------------------------------------------------------
    // Reads go first, the even channel ahead of the odd one, which then reads
    // in the next cycle. Writes of a bank are taken oldest entry first.
    logic [15:0] read_ok;
    logic [15:0] read_go;
    logic [15:0] slip_empty;
    logic [7:0]  pend_q;
    logic [7:0]  read_even;
    logic [7:0]  read_odd;
    logic [7:0]  odd_req;
    logic [7:0]  odd_take;
    logic [7:0]  bank_read;
    logic [7:0]  bank_write;
    logic [7:0]  candidate [2];
    logic [7:0]  pick      [2];
    logic [8:0]  read_word [BANKS];
    logic [8:0]  read_word_next [BANKS];

    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            read_ok[c] = run_q[c] & ~cause_q[c] & ~empty_q[c];
        end

        for (int b = 0; b < BANKS; b++) begin
            read_even[b] = rd_req[2*b] & read_ok[2*b];
            odd_req[b]   = rd_req[2*b+1] | pend_q[b];
            odd_take[b]  = odd_req[b] & ~read_even[b];
            read_odd[b]  = odd_take[b] & read_ok[2*b+1];
            bank_read[b] = read_even[b] | read_odd[b];

            read_go[2*b]      = read_even[b];
            read_go[2*b+1]    = read_odd[b];
            slip_empty[2*b]   = rd_req[2*b] & run_q[2*b] & ~cause_q[2*b] & empty_q[2*b];
            slip_empty[2*b+1] = odd_take[b] & run_q[2*b+1] & ~cause_q[2*b+1] & empty_q[2*b+1];

            read_word[b]      = read_odd[b] ? next_word_q[2*b+1] : next_word_q[2*b];
            read_word_next[b] = read_word[b] + 9'd1;
        end

        for (int k = 0; k < 2; k++) begin
            for (int b = 0; b < BANKS; b++) begin
                candidate[k][b] = entry_valid_q[k] & (entry_chan_q[k][3:1] == 3'(b));
            end
        end

        // The entry due to be loaded next is the older one.
        pick[0] = candidate[0] & (~candidate[1] | {BANKS{~slot_q}});
        pick[1] = candidate[1] & (~candidate[0] | {BANKS{slot_q}});

        bank_write = (pick[0] | pick[1]) & ~bank_read;

        for (int k = 0; k < 2; k++) begin
            entry_issue[k] = |(pick[k] & ~bank_read);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_q <= '0;
        end else begin
            pend_q <= odd_req & read_even;
        end
    end

    // Pin register inputs
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            acc_men[b]     = bank_read[b] | bank_write[b];
            acc_wen[b]     = bank_write[b];
            acc_ren[b]     = bank_read[b];
            acc_rd_chan[b] = read_odd[b];

            // The address does not wait for the odd channel's grant: when the
            // even channel reads, its word is taken either way.
            if (read_even[b]) begin
                acc_addr[b*10 +: 10] = {1'b0, next_word_q[2*b]};
            end else if (odd_req[b] && read_ok[2*b+1]) begin
                acc_addr[b*10 +: 10] = {1'b1, next_word_q[2*b+1]};
            end else if (pick[1][b]) begin
                acc_addr[b*10 +: 10] = {entry_chan_q[1][0], entry_word[1]};
            end else begin
                acc_addr[b*10 +: 10] = {entry_chan_q[0][0], entry_word[0]};
            end

            if (pick[1][b]) begin
                acc_din[b*32 +: 32] = entry_din[1];
                acc_bm[b*32 +: 32]  = entry_bm[1];
            end else begin
                acc_din[b*32 +: 32] = entry_din[0];
                acc_bm[b*32 +: 32]  = entry_bm[0];
            end
        end
    end

    // Opens the data and mask gates of the banks
    assign acc_write_pending = candidate[0] | candidate[1];

    // ------------------------------------------------------------------------
    // Full check
    // ------------------------------------------------------------------------
    // Made in the cycle after the pointer has moved. The resync word is
    // formed with the pointer update, a cycle ahead, which keeps the
    // subtraction and the wire from the register file out of the next_word
    // path. Because start_fill is a multiple of 64, only the word part needs
    // subtracting. A write to START_FILL reaches this reload one cycle later
    // than the refill check, which is harmless for static configuration.
    logic        check_valid_q;
    logic [3:0]  check_chan_q;
    logic [8:0]  resync_word_q;
    logic [15:0] full_slip;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid_q <= 1'b0;
            check_chan_q  <= '0;
            resync_word_q <= '0;
        end else begin
            check_valid_q <= advance_valid_q;
            check_chan_q  <= advance_chan_q;
            resync_word_q <= advance_next_ptr[13:5] - start_fill[13:5];
        end
    end

    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            full_slip[c] = check_valid_q & (check_chan_q == 4'(c)) & full_now[c] & track_q[c] & ~cause_q[c];
        end
    end

    // ------------------------------------------------------------------------
    // Read side state
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q   <= '0;
            track_q <= '0;
            empty_q <= '0;
            ready_q <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (cause_q[c] || slip_empty[c]) begin
                    run_q[c]   <= 1'b0;
                    track_q[c] <= 1'b0;
                end else begin
                    if (!run_q[c] && ready_q[c]) begin
                        run_q[c] <= 1'b1;
                    end
                    if (full_slip[c]) begin
                        track_q[c] <= 1'b0;
                    end else if (read_go[c]) begin
                        track_q[c] <= 1'b1;
                    end
                end

                empty_q[c] <= empty_now[c] & ~full_slip[c];
                ready_q[c] <= ready_now[c] & ~cause_q[c] & ~slip_empty[c] & ~full_slip[c];
            end
        end
    end

    // Next word and unsent count, each on the OR of its causes
    for (genvar c = 0; c < CHANNELS; c++) begin : gen_read
        logic next_word_clk;
        logic unsent_clk;

        clock_gate u_next_word_gate (
            .clk         (clk),
            .enable      (cause_q[c] || slip_empty[c] || full_slip[c] || read_go[c] || in_reset_q),
            .test_enable (test_mode),
            .gated_clk   (next_word_clk)
        );

        clock_gate u_unsent_gate (
            .clk         (clk),
            .enable      (read_go[c] || bit_pulse[c] || in_reset_q),
            .test_enable (test_mode),
            .gated_clk   (unsent_clk)
        );

        always_ff @(posedge next_word_clk or negedge rst_n) begin
            if (!rst_n) begin
                next_word_q[c] <= 9'd1;
            end else if (cause_q[c]) begin
                next_word_q[c] <= cause_word[c];
            end else if (slip_empty[c]) begin
                next_word_q[c] <= refill_word[c];
            end else if (full_slip[c]) begin
                next_word_q[c] <= resync_word_q;
            end else if (read_go[c]) begin
                next_word_q[c] <= read_word_next[c/2];
            end
        end

        always_ff @(posedge unsent_clk or negedge rst_n) begin
            if (!rst_n) begin
                unsent_q[c] <= 6'd32;
            end else if (read_go[c]) begin
                unsent_q[c] <= 6'd32;
            end else if (bit_pulse[c]) begin
                unsent_q[c] <= unsent_q[c] - 6'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    logic [8:0]  fill_gap;
    logic [5:0]  fill_low;
    logic [8:0]  reg_fill_gap;
    logic [5:0]  reg_fill_low;
    logic [13:0] fill_bits_q;
    logic        fill_track_q;
    logic [13:0] reg_fill_bits_q;
    logic [15:0] slip_q;
    logic        just_valid_q;
    logic [3:0]  just_chan_q;
    logic        just_dir_q;
    logic        just_valid_d_q;
    logic [3:0]  just_chan_d_q;
    logic        just_dir_d_q;

    assign fill_gap     = gap[fill_chan];
    assign fill_low     = low[fill_chan];
    assign reg_fill_gap = gap[reg_fill_chan];
    assign reg_fill_low = low[reg_fill_chan];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_bits_q     <= '0;
            fill_track_q    <= 1'b0;
            reg_fill_bits_q <= '0;
            slip_q          <= '0;
            just_valid_q    <= 1'b0;
            just_chan_q     <= '0;
            just_dir_q      <= 1'b0;
            just_valid_d_q  <= 1'b0;
            just_chan_d_q   <= '0;
            just_dir_d_q    <= 1'b0;
        end else begin
            fill_bits_q     <= {fill_gap + {8'd0, fill_low[5]}, fill_low[4:0]};
            fill_track_q    <= track_q[fill_chan];
            reg_fill_bits_q <= {reg_fill_gap + {8'd0, reg_fill_low[5]}, reg_fill_low[4:0]};
            slip_q          <= slip_empty | full_slip;
            just_valid_q    <= wr_valid & (|wr_just);
            just_chan_q     <= wr_chan;
            just_dir_q      <= wr_just[1];
            just_valid_d_q  <= just_valid_q;
            just_chan_d_q   <= just_chan_q;
            just_dir_d_q    <= just_dir_q;
        end
    end

    assign fill_bits     = fill_bits_q;
    assign fill_track    = fill_track_q;
    assign reg_fill_bits = reg_fill_bits_q;
    assign slip          = slip_q;
    // A justification event is registered at placement and passed on a
    // cycle later, so that it reaches the DPLL's pending flag in the cycle
    // in which the byte's pointer update reaches fill_bits: a visit sees
    // the byte's fill step and its event together or neither.
    assign just_valid    = just_valid_d_q;
    assign just_chan     = just_chan_d_q;
    assign just_dir      = just_dir_d_q;
    assign run           = run_q;
    assign track         = track_q;

    // ------------------------------------------------------------------------
    // Write latency assertions
    // ------------------------------------------------------------------------
    // An entry still holding a write at age 7 has missed its last write at
    // the pins by edge 7. A byte placed into a busy entry would be lost, and
    // a byte placed right behind one of its own channel would see the old
    // write pointer.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(entry_valid_q[0] && entry_age_q[0] == 3'd7));
            assert (!(entry_valid_q[1] && entry_age_q[1] == 3'd7));
            assert (!(wr_valid && entry_valid_q[slot_q]));
            assert (!(wr_valid && advance_valid_q && wr_chan == advance_chan_q));
        end
    end

endmodule
