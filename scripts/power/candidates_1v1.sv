// ============================================================================
// candidates_1v1.sv
// Load conditions of the release 1.1 register groups
// ============================================================================

// Bound into the testbench, it counts the core clock edges at which each
// candidate group of the gating plan would load, from the release 1.1 RTL's
// own signals. One line per group is printed at the end of the run.
module candidates_1v1;

    // ========================================================================
    // Counters
    // ========================================================================

    localparam int GROUPS = 19;

    longint unsigned core_cycles;
    longint unsigned modem_cycles;
    longint unsigned loads [GROUPS];
    int              width [GROUPS];
    string           name  [GROUPS];

    initial begin
        core_cycles  = 0;
        modem_cycles = 0;
        for (int g = 0; g < GROUPS; g++) loads[g] = 0;
        name[0]  = "nco_serial";      width[0]  = 16;
        name[1]  = "nco_pending";     width[1]  = 16;
        name[2]  = "bank_write";      width[2]  = 8;
        name[3]  = "bank_capture";    width[3]  = 8;
        name[4]  = "es_write_ptr";    width[4]  = 16;
        name[5]  = "es_next_word";    width[5]  = 16;
        name[6]  = "es_unsent";       width[6]  = 16;
        name[7]  = "es_entry";        width[7]  = 2;
        name[8]  = "regs_config";     width[8]  = 1;
        name[9]  = "regs_slip_count"; width[9]  = 16;
        name[10] = "regs_align";      width[10] = 1;
        name[11] = "regs_just";       width[11] = 1;
        name[12] = "regs_modem_bytes";width[12] = 1;
        name[13] = "regs_irq_status"; width[13] = 1;
        name[14] = "deframer_control";width[14] = 1;
        name[15] = "dpll_broadcast";  width[15] = 1;
        name[16] = "spi_access";      width[16] = 1;
        name[17] = "spi_read_data";   width[17] = 1;
        name[18] = "modem_entry";     width[18] = 16;
    end

    // ========================================================================
    // Core clock groups
    // ========================================================================

    logic        core_clk;
    logic        core_rst_n;
    logic [15:0] nco_serial;
    logic [15:0] nco_pending;
    logic [7:0]  bank_write;
    logic [7:0]  bank_capture;
    logic [15:0] es_write_ptr;
    logic [15:0] es_next_word;
    logic [15:0] es_unsent;
    logic [1:0]  es_entry;
    logic [15:0] slip_clear;

    assign core_clk   = cru_tb.dut.u_core.core_clk;
    assign core_rst_n = cru_tb.dut.u_core.core_rst_n;

    for (genvar c = 0; c < 16; c++) begin : gen_channel
        assign nco_serial[c]   = cru_tb.dut.u_core.gen_nco[c].u_nco.wrap
                               | cru_tb.dut.u_core.gen_nco[c].u_nco.take_read;
        assign nco_pending[c]  = cru_tb.dut.u_core.u_dpll.bcast_valid
                               & (cru_tb.dut.u_core.u_dpll.bcast_chan == 4'(c));
        assign es_write_ptr[c] = cru_tb.dut.u_core.u_es_ctrl.advance_valid_q
                               & (cru_tb.dut.u_core.u_es_ctrl.advance_chan_q == 4'(c));
        assign es_next_word[c] = cru_tb.dut.u_core.u_es_ctrl.cause_q[c]
                               | cru_tb.dut.u_core.u_es_ctrl.slip_empty[c]
                               | cru_tb.dut.u_core.u_es_ctrl.full_slip[c]
                               | cru_tb.dut.u_core.u_es_ctrl.read_go[c];
        assign es_unsent[c]    = cru_tb.dut.u_core.u_es_ctrl.read_go[c]
                               | cru_tb.dut.u_core.u_es_ctrl.bit_pulse[c];
        assign slip_clear[c]   = cru_tb.dut.u_core.u_regs.read_strobe
                               & (cru_tb.dut.u_core.u_regs.page == 3'h1)
                               & (cru_tb.dut.u_core.u_regs.channel == 4'(c));
    end

    for (genvar b = 0; b < 8; b++) begin : gen_bank
        assign bank_write[b]   = cru_tb.dut.u_core.u_es_ctrl.candidate[0][b]
                               | cru_tb.dut.u_core.u_es_ctrl.candidate[1][b];
        assign bank_capture[b] = cru_tb.dut.u_core.gen_bank[b].u_bank.sampled_q;
    end

    for (genvar k = 0; k < 2; k++) begin : gen_entry
        assign es_entry[k] = cru_tb.dut.u_core.u_es_ctrl.wr_valid
                           & (cru_tb.dut.u_core.u_es_ctrl.slot_q == 1'(k));
    end

    always @(posedge core_clk) begin
        if (core_rst_n) begin
            core_cycles <= core_cycles + 1;
            loads[0]  <= loads[0]  + $countones(nco_serial);
            loads[1]  <= loads[1]  + $countones(nco_pending);
            loads[2]  <= loads[2]  + $countones(bank_write);
            loads[3]  <= loads[3]  + $countones(bank_capture);
            loads[4]  <= loads[4]  + $countones(es_write_ptr);
            loads[5]  <= loads[5]  + $countones(es_next_word);
            loads[6]  <= loads[6]  + $countones(es_unsent);
            loads[7]  <= loads[7]  + $countones(es_entry);
            loads[8]  <= loads[8]  + 64'(cru_tb.dut.u_core.u_regs.write_strobe);
            loads[9]  <= loads[9]  + $countones(cru_tb.dut.u_core.u_regs.slip | slip_clear);
            loads[10] <= loads[10] + 64'(cru_tb.dut.u_core.u_regs.ev_align_error
                                     | (cru_tb.dut.u_core.u_regs.read_strobe & (cru_tb.dut.u_core.u_regs.acc_addr == 7'h0E)));
            loads[11] <= loads[11] + 64'(cru_tb.dut.u_core.u_regs.ev_just_error
                                     | (cru_tb.dut.u_core.u_regs.read_strobe & (cru_tb.dut.u_core.u_regs.acc_addr == 7'h0F)));
            loads[12] <= loads[12] + 64'(cru_tb.dut.u_core.u_regs.byte_valid);
            loads[13] <= loads[13] + 64'((|cru_tb.dut.u_core.u_regs.irq_events)
                                     | (cru_tb.dut.u_core.u_regs.write_strobe & (cru_tb.dut.u_core.u_regs.acc_addr == 7'h08)));
            loads[14] <= loads[14] + 64'(cru_tb.dut.u_core.u_deframer.soft_reset
                                     | cru_tb.dut.u_core.u_deframer.take_sof
                                     | cru_tb.dut.u_core.u_deframer.take_control);
            loads[15] <= loads[15] + 64'(cru_tb.dut.u_core.u_dpll.phase == 2'd3);
            loads[16] <= loads[16] + 64'(cru_tb.dut.u_core.u_spi.req_new);
            loads[17] <= loads[17] + 64'(cru_tb.dut.u_core.u_spi.acc_valid_q & ~cru_tb.dut.u_core.u_spi.acc_write_q);
        end
    end

    // ========================================================================
    // Modem clock group
    // ========================================================================

    logic       modem_clk;
    logic       modem_rst_n;
    logic [15:0] modem_entry;

    assign modem_clk   = cru_tb.dut.u_core.modem_clk_muxed;
    assign modem_rst_n = cru_tb.dut.u_core.modem_rst_n;

    for (genvar k = 0; k < 16; k++) begin : gen_modem_entry
        assign modem_entry[k] = cru_tb.dut.u_core.u_modem_if.write
                              & (cru_tb.dut.u_core.u_modem_if.write_binary_q[3:0] == 4'(k));
    end

    always @(posedge modem_clk) begin
        if (modem_rst_n) begin
            modem_cycles <= modem_cycles + 1;
            loads[18]    <= loads[18] + $countones(modem_entry);
        end
    end

    // ========================================================================
    // Report
    // ========================================================================

    final begin
        $display("SHARE cycles core %0d modem %0d", core_cycles, modem_cycles);
        for (int g = 0; g < GROUPS; g++) begin
            $display("SHARE %-18s instances %2d loads %0d share %.5f", name[g], width[g], loads[g],
                     real'(loads[g]) / (real'(width[g]) * real'(g == 18 ? modem_cycles : core_cycles)));
        end
    end

endmodule

bind cru_tb candidates_1v1 u_candidates ();
