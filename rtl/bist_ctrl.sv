// ============================================================================
// bist_ctrl.sv
// March C- and bit mask test sequencer for all banks
// ============================================================================

module bist_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        store_idle,
    output logic        bist_hold,

    // Command bus to the collars
    output logic        bist_en,
    output logic        bist_men,
    output logic        bist_wen,
    output logic        bist_ren,
    output logic [9:0]  bist_addr,
    output logic [1:0]  bist_data_code,
    output logic [1:0]  bist_mask_code,
    output logic        bist_cmp,
    output logic [1:0]  bist_exp_code,
    output logic        bist_clear,

    // Results
    input  logic [7:0]  bank_fail,
    output logic        done,
    output logic        fail,
    output logic        busy,
    output logic [7:0]  fail_banks,
    output logic [15:0] cycles,
    output logic        done_pulse
);

    // Pattern codes
    localparam logic [1:0] ZEROS = 2'b00;
    localparam logic [1:0] ONES  = 2'b01;

    typedef enum logic [2:0] {
        IDLE,
        WAIT_IDLE,
        CLEAR,
        ENTER,
        MARCH,
        MASK,
        DRAIN,
        LEAVE
    } state_t;

    state_t     state_q;
    logic [1:0] wait_q;
    logic [2:0] element_q;
    logic       phase_q;
    logic [9:0] addr_q;
    logic [1:0] mask_op_q;
    logic [3:0] mask_step_q;

    // ------------------------------------------------------------------------
    // Command of the current step
    // ------------------------------------------------------------------------
    // March C- elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
    // down(r1,w0), up(r0). Each mask test step {address, group} writes a
    // solid background, writes its inverse under an alternating mask and
    // reads back the alternating word.
    logic       cmd_en;
    logic       cmd_men;
    logic       cmd_wen;
    logic       cmd_ren;
    logic [9:0] cmd_addr;
    logic [1:0] cmd_data_code;
    logic [1:0] cmd_mask_code;
    logic [1:0] cmd_exp_code;
    logic       cmd_clear;
    logic       march_single;
    logic       march_read;
    logic       march_down;
    logic       march_addr_done;
    logic [1:0] mask_address;
    logic [1:0] mask_group;

    assign march_single    = (element_q == 3'd0) | (element_q == 3'd5);
    assign march_read      = (element_q == 3'd5) | ((element_q != 3'd0) & ~phase_q);
    assign march_down      = (element_q == 3'd3) | (element_q == 3'd4);
    assign march_addr_done = march_single | phase_q;
    assign mask_address    = mask_step_q[3:2];
    assign mask_group      = mask_step_q[1:0];

    always_comb begin
        cmd_en        = 1'b0;
        cmd_men       = 1'b0;
        cmd_wen       = 1'b0;
        cmd_ren       = 1'b0;
        cmd_addr      = '0;
        cmd_data_code = ZEROS;
        cmd_mask_code = ONES;
        cmd_exp_code  = ZEROS;
        cmd_clear     = 1'b0;

        case (state_q)
            CLEAR: begin
                cmd_clear = 1'b1;
            end

            ENTER, DRAIN: begin
                cmd_en = 1'b1;
            end

            MARCH: begin
                cmd_en        = 1'b1;
                cmd_men       = 1'b1;
                cmd_wen       = ~march_read;
                cmd_ren       = march_read;
                cmd_addr      = march_down ? ~addr_q : addr_q;
                cmd_data_code = {1'b0, element_q[0]};
                cmd_exp_code  = {1'b0, ~element_q[0]};
            end

            MASK: begin
                cmd_en   = 1'b1;
                cmd_men  = 1'b1;
                cmd_addr = {5{mask_address}};
                case (mask_op_q)
                    2'd0: begin
                        cmd_wen       = 1'b1;
                        cmd_data_code = {1'b0, mask_group[0]};
                    end
                    2'd1: begin
                        cmd_wen       = 1'b1;
                        cmd_data_code = {1'b0, ~mask_group[0]};
                        cmd_mask_code = {1'b1, ^mask_group};
                    end
                    default: begin
                        cmd_ren      = 1'b1;
                        cmd_exp_code = {1'b1, mask_group[1]};
                    end
                endcase
            end

            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    logic        hold_q;
    logic        busy_q;
    logic        done_q;
    logic        fail_q;
    logic        done_pulse_q;
    logic [7:0]  fail_banks_q;
    logic [15:0] cycles_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q      <= IDLE;
            wait_q       <= '0;
            element_q    <= '0;
            phase_q      <= 1'b0;
            addr_q       <= '0;
            mask_op_q    <= '0;
            mask_step_q  <= '0;
            hold_q       <= 1'b0;
            busy_q       <= 1'b0;
            done_q       <= 1'b0;
            fail_q       <= 1'b0;
            done_pulse_q <= 1'b0;
            fail_banks_q <= '0;
            cycles_q     <= '0;
        end else begin
            done_pulse_q <= 1'b0;
            if (busy_q) begin
                cycles_q <= cycles_q + 16'd1;
            end

            case (state_q)
                IDLE: begin
                    if (start) begin
                        state_q      <= WAIT_IDLE;
                        hold_q       <= 1'b1;
                        busy_q       <= 1'b1;
                        done_q       <= 1'b0;
                        fail_q       <= 1'b0;
                        fail_banks_q <= '0;
                        cycles_q     <= '0;
                    end
                end

                WAIT_IDLE: begin
                    if (store_idle) begin
                        state_q <= CLEAR;
                    end
                end

                CLEAR: begin
                    state_q <= ENTER;
                    wait_q  <= '0;
                end

                // One cycle to raise the enable, then two without access.
                ENTER: begin
                    wait_q <= wait_q + 2'd1;
                    if (wait_q == 2'd2) begin
                        state_q   <= MARCH;
                        element_q <= '0;
                        phase_q   <= 1'b0;
                        addr_q    <= '0;
                    end
                end

                MARCH: begin
                    if (!march_addr_done) begin
                        phase_q <= 1'b1;
                    end else begin
                        phase_q <= 1'b0;
                        addr_q  <= addr_q + 10'd1;
                        if (addr_q == 10'h3FF) begin
                            element_q <= element_q + 3'd1;
                            if (element_q == 3'd5) begin
                                state_q     <= MASK;
                                mask_op_q   <= '0;
                                mask_step_q <= '0;
                            end
                        end
                    end
                end

                MASK: begin
                    if (mask_op_q != 2'd2) begin
                        mask_op_q <= mask_op_q + 2'd1;
                    end else begin
                        mask_op_q   <= '0;
                        mask_step_q <= mask_step_q + 4'd1;
                        if (mask_step_q == 4'hF) begin
                            state_q <= DRAIN;
                            wait_q  <= '0;
                        end
                    end
                end

                // Two cycles for the last reads to reach the compare.
                DRAIN: begin
                    wait_q <= wait_q + 2'd1;
                    if (wait_q == 2'd1) begin
                        state_q <= LEAVE;
                        wait_q  <= '0;
                    end
                end

                // Enable dropped, then two cycles without access before the
                // store is handed back.
                LEAVE: begin
                    wait_q <= wait_q + 2'd1;
                    if (wait_q == 2'd2) begin
                        state_q      <= IDLE;
                        hold_q       <= 1'b0;
                        busy_q       <= 1'b0;
                        done_q       <= 1'b1;
                        fail_q       <= |bank_fail;
                        fail_banks_q <= bank_fail;
                        done_pulse_q <= 1'b1;
                    end
                end

                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    assign bist_hold  = hold_q;
    assign busy       = busy_q;
    assign done       = done_q;
    assign fail       = fail_q;
    assign done_pulse = done_pulse_q;
    assign fail_banks = fail_banks_q;
    assign cycles     = cycles_q;

    // ------------------------------------------------------------------------
    // Command bus register
    // ------------------------------------------------------------------------
    logic       bus_en_q;
    logic       bus_men_q;
    logic       bus_wen_q;
    logic       bus_ren_q;
    logic [9:0] bus_addr_q;
    logic [1:0] bus_data_code_q;
    logic [1:0] bus_mask_code_q;
    logic [1:0] bus_exp_code_q;
    logic       bus_clear_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_en_q        <= 1'b0;
            bus_men_q       <= 1'b0;
            bus_wen_q       <= 1'b0;
            bus_ren_q       <= 1'b0;
            bus_addr_q      <= '0;
            bus_data_code_q <= '0;
            bus_mask_code_q <= '0;
            bus_exp_code_q  <= '0;
            bus_clear_q     <= 1'b0;
        end else begin
            bus_en_q        <= cmd_en;
            bus_men_q       <= cmd_men;
            bus_wen_q       <= cmd_wen;
            bus_ren_q       <= cmd_ren;
            bus_addr_q      <= cmd_addr;
            bus_data_code_q <= cmd_data_code;
            bus_mask_code_q <= cmd_mask_code;
            bus_exp_code_q  <= cmd_exp_code;
            bus_clear_q     <= cmd_clear;
        end
    end

    assign bist_en        = bus_en_q;
    assign bist_men       = bus_men_q;
    assign bist_wen       = bus_wen_q;
    assign bist_ren       = bus_ren_q;
    assign bist_addr      = bus_addr_q;
    assign bist_data_code = bus_data_code_q;
    assign bist_mask_code = bus_mask_code_q;
    assign bist_cmp       = bus_ren_q;
    assign bist_exp_code  = bus_exp_code_q;
    assign bist_clear     = bus_clear_q;

endmodule
