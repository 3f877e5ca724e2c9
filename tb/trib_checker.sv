// ============================================================================
// trib_checker.sv
// Tributary receiver checking recovered bits against the pattern
// ============================================================================

`timescale 1ns/1ps

module trib_checker #(
    parameter int CHANNEL = 0
) (
    input  logic        trib_clk,
    input  logic        trib_data,
    input  logic        enable,
    input  logic [31:0] offset,
    input  logic        window_open,
    input  logic [31:0] window_low,
    input  logic [31:0] window_high,
    input  logic        window_ais,
    output logic        tracking,
    output int          errors,
    output int          tracked,
    output int          syncs_good,
    output int          syncs_bad
);

    localparam int PERIOD = 32767;

    typedef enum logic [1:0] {HUNT, VERIFY, TRACK} state_t;

    // ------------------------------------------------------------------------
    // Pattern tables
    // ------------------------------------------------------------------------
    // Each stream bit is the new LSB of a 15-bit x^15 + x^14 + 1 register, so
    // the last 15 bits received give the position directly.
    bit          pattern  [PERIOD];
    int unsigned position [32768];

    initial begin
        logic [14:0] state;
        logic        bit_new;

        state = 15'h7FFF;
        for (int i = 0; i < 32768; i++) begin
            position[i] = 0;
        end
        for (int i = 0; i < PERIOD; i++) begin
            bit_new = state[14] ^ state[13];
            state = {state[13:0], bit_new};
            pattern[i] = bit_new;
            position[state] = i;
        end
    end

    function automatic bit stream(input longint index);
        return pattern[(longint'(offset) + index) % PERIOD];
    endfunction

    function automatic longint first_zero(input longint index);
        longint at;

        at = index;
        while (stream(at) != 1'b0) begin
            at++;
        end
        return at;
    endfunction

    // ------------------------------------------------------------------------
    // Receiver
    // ------------------------------------------------------------------------
    state_t      state;
    logic [63:0] history;
    int          ones;
    int          received;
    int          hunted;
    bit          saw_ais;
    int          zero_at;
    int          mismatch_at;
    longint      index;
    int          verified;

    initial begin
        state       = HUNT;
        history     = '0;
        ones        = 0;
        received    = 0;
        hunted      = 0;
        saw_ais     = 0;
        zero_at     = -1;
        mismatch_at = -1;
        index       = 0;
        verified    = 0;
        errors      = 0;
        tracked     = 0;
        syncs_good  = 0;
        syncs_bad   = 0;
    end

    assign tracking = (state == TRACK);

    // Stream index of a pattern position, taken next to the window
    function automatic longint index_near(input int unsigned at, input longint low);
        longint base;
        longint value;

        base = (longint'(at) - longint'(offset) + 2 * PERIOD) % PERIOD;
        value = base + ((low - base) / PERIOD) * PERIOD;
        if (value < low - PERIOD / 2) begin
            value += PERIOD;
        end
        if (value > low + PERIOD / 2) begin
            value -= PERIOD;
        end
        return value;
    endfunction

    task automatic judge_sync();
        longint start;
        longint low;
        longint high;
        bit     good;

        low = longint'(window_low);
        high = longint'(window_high);
        if (window_ais) begin
            start = index - (received - zero_at);
            good = saw_ais && zero_at >= 0 && start >= first_zero(low) && start <= first_zero(high);
        end else begin
            start = index - (received - mismatch_at);
            good = mismatch_at >= 0 && start >= low && start - 32 <= high;
        end
        if (good) begin
            syncs_good++;
        end else begin
            syncs_bad++;
            $display("ERROR: channel %0d resynchronized at stream bit %0d, expected %0d..%0d%s (%0t)",
                     CHANNEL, start, low, high, (window_ais && !saw_ais) ? " without AIS before it" : "", $time);
        end
    endtask

    always @(posedge trib_clk) begin
        if (enable) begin
            received++;
            history = {history[62:0], trib_data};
            ones = trib_data ? ones + 1 : 0;
            if (state != TRACK) begin
                hunted++;
                if (ones >= 32) begin
                    saw_ais = 1;
                    zero_at = -1;
                end
                if (!trib_data && zero_at < 0 && (saw_ais || !window_ais)) begin
                    zero_at = received;
                end
            end
            case (state)
                TRACK: begin
                    index++;
                    tracked++;
                    if (trib_data != stream(index)) begin
                        if (window_open) begin
                            state = HUNT;
                            hunted = 0;
                            saw_ais = 0;
                            zero_at = -1;
                            mismatch_at = received;
                        end else begin
                            errors++;
                            if (errors <= 4) begin
                                $display("ERROR: channel %0d bit mismatch at stream bit %0d: expected %0d, received %0d (%0t)",
                                         CHANNEL, index, stream(index), trib_data, $time);
                            end
                        end
                    end
                end
                VERIFY: begin
                    index++;
                    if (trib_data != stream(index)) begin
                        state = HUNT;
                    end else begin
                        verified++;
                        if (verified == 32) begin
                            judge_sync();
                            state = TRACK;
                        end
                    end
                end
                default: begin
                    if (window_open && hunted >= 15 && history[14:0] != 15'h7FFF
                            && (zero_at >= 0 || !window_ais)) begin
                        index = index_near(position[history[14:0]], longint'(window_low));
                        if (index >= longint'(window_low) && index <= longint'(window_high) + 256) begin
                            state = VERIFY;
                            verified = 0;
                        end
                    end
                end
            endcase
        end
    end

endmodule
