// ============================================================================
// cru_core.sv
// Core integration of the clock recovery units
// ============================================================================

module cru_core #(
    parameter int ACC_WIDTH = 32
) (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        modem_clk,
    input  logic        modem_sof,
    input  logic        modem_valid,
    input  logic [7:0]  modem_data,
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        irq_n,
    input  logic        test_mode,
    input  logic        scan_en,
    output logic        bist_done,
    output logic        bist_fail,
    output logic [15:0] trib_clk,
    output logic [15:0] trib_data
);

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------
    // Clocks and resets
    logic                    modem_clk_muxed;
    logic                    spi_clk;
    logic                    core_rst_n;
    logic                    modem_rst_n;
    logic                    modem_async_rst_n;
    logic                    spi_rst_n;

    // Modem interface and deframer
    logic                    byte_valid;
    logic                    byte_sof;
    logic [7:0]              byte_data;
    logic                    wr_valid;
    logic [3:0]              wr_chan;
    logic [3:0]              wr_count;
    logic [8:0]              wr_bits;
    logic [1:0]              wr_just;
    logic                    in_frame;
    logic                    ev_align_error;
    logic                    ev_just_error;
    logic                    ev_lof;

    // Elastic store
    logic                    store_idle;
    logic [7:0]              bank_men;
    logic [7:0]              bank_wen;
    logic [7:0]              bank_ren;
    logic [79:0]             bank_addr;
    logic [255:0]            bank_din;
    logic [255:0]            bank_bm;
    logic [7:0]              bank_rd_chan;
    logic [7:0]              bank_write_pending;
    logic [7:0]              rd_valid;
    logic [7:0]              rd_chan;
    logic [255:0]            rd_data;
    logic [3:0]              fill_chan;
    logic [13:0]             fill_bits;
    logic                    fill_track;
    logic                    just_valid;
    logic [3:0]              just_chan;
    logic                    just_dir;
    logic [15:0]             slip;
    logic [3:0]              reg_fill_chan;
    logic [13:0]             reg_fill_bits;
    logic [15:0]             run;
    logic [15:0]             track;

    // DPLL and slices
    logic                    bcast_valid;
    logic [3:0]              bcast_chan;
    logic [ACC_WIDTH-1:0]    bcast_word;
    logic [15:0]             rd_req;
    logic [15:0]             bit_pulse;
    logic [16*ACC_WIDTH-1:0] nco_words;
    logic [15:0]             slice_data;

    // Register access
    logic                    reg_valid;
    logic                    reg_write;
    logic [6:0]              reg_addr;
    logic [31:0]             reg_wdata;
    logic [31:0]             reg_rdata;

    // Configuration
    logic                    modem_reset;
    logic [15:0]             ch_active;
    logic [15:0]             ch_type;
    logic [13:0]             start_fill;
    logic [4:0]              kp;
    logic [4:0]              ki;
    logic [7:0]              leak;

    // BIST
    logic                    bist_start;
    logic [7:0]              bist_inject;
    logic                    bist_hold;
    logic                    bist_en;
    logic                    bist_men;
    logic                    bist_wen;
    logic                    bist_ren;
    logic [9:0]              bist_addr;
    logic [1:0]              bist_data_code;
    logic [1:0]              bist_mask_code;
    logic                    bist_cmp;
    logic [1:0]              bist_exp_code;
    logic                    bist_clear;
    logic [7:0]              bank_fail;
    logic                    bist_busy;
    logic [7:0]              bist_fail_banks;
    logic [15:0]             bist_cycles;
    logic                    bist_done_pulse;

    // ------------------------------------------------------------------------
    // Test clock muxes
    // ------------------------------------------------------------------------
    clock_mux u_modem_clk_mux (
        .clk_func (modem_clk),
        .clk_test (core_clk),
        .select   (test_mode),
        .clk_out  (modem_clk_muxed)
    );

    clock_mux u_spi_clk_mux (
        .clk_func (spi_sclk),
        .clk_test (core_clk),
        .select   (test_mode),
        .clk_out  (spi_clk)
    );

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    reset_synchronizer u_core_rst_sync (
        .clk         (core_clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .test_rst_n  (rst_n),
        .rst_n       (core_rst_n)
    );

    // MODEM_RESET is masked in test mode because its flop toggles during scan
    // shift and would otherwise clear the synchronizer flops in the chain.
    assign modem_async_rst_n = rst_n & ~(modem_reset & ~test_mode);

    reset_synchronizer u_modem_rst_sync (
        .clk         (modem_clk_muxed),
        .async_rst_n (modem_async_rst_n),
        .test_mode   (test_mode),
        .test_rst_n  (core_rst_n),
        .rst_n       (modem_rst_n)
    );

    // spi_sclk is idle while spi_cs_n is high, so the SPI domain leaves reset
    // with rst_n directly and its release never meets a clock edge.
    assign spi_rst_n = test_mode ? core_rst_n : rst_n;

    // ------------------------------------------------------------------------
    // Modem interface and deframer
    // ------------------------------------------------------------------------
    modem_if u_modem_if (
        .modem_clk   (modem_clk_muxed),
        .modem_rst_n (modem_rst_n),
        .test_mode   (test_mode),
        .modem_data  (modem_data),
        .modem_sof   (modem_sof),
        .modem_valid (modem_valid),
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .soft_reset  (modem_reset),
        .byte_valid  (byte_valid),
        .byte_sof    (byte_sof),
        .byte_data   (byte_data)
    );

    deframer u_deframer (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .soft_reset     (modem_reset),
        .byte_valid     (byte_valid),
        .byte_sof       (byte_sof),
        .byte_data      (byte_data),
        .ch_type        (ch_type),
        .wr_valid       (wr_valid),
        .wr_chan        (wr_chan),
        .wr_count       (wr_count),
        .wr_bits        (wr_bits),
        .wr_just        (wr_just),
        .in_frame       (in_frame),
        .ev_align_error (ev_align_error),
        .ev_just_error  (ev_just_error),
        .ev_lof         (ev_lof)
    );

    // ------------------------------------------------------------------------
    // Elastic store
    // ------------------------------------------------------------------------
    es_ctrl u_es_ctrl (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .wr_valid          (wr_valid),
        .wr_chan           (wr_chan),
        .wr_count          (wr_count),
        .wr_bits           (wr_bits),
        .wr_just           (wr_just),
        .ch_active         (ch_active),
        .start_fill        (start_fill),
        .rd_req            (rd_req),
        .bit_pulse         (bit_pulse),
        .bist_hold         (bist_hold),
        .store_idle        (store_idle),
        .acc_men           (bank_men),
        .acc_wen           (bank_wen),
        .acc_ren           (bank_ren),
        .acc_addr          (bank_addr),
        .acc_din           (bank_din),
        .acc_bm            (bank_bm),
        .acc_rd_chan       (bank_rd_chan),
        .acc_write_pending (bank_write_pending),
        .fill_chan         (fill_chan),
        .fill_bits         (fill_bits),
        .fill_track        (fill_track),
        .just_valid        (just_valid),
        .just_chan         (just_chan),
        .just_dir          (just_dir),
        .slip              (slip),
        .reg_fill_chan     (reg_fill_chan),
        .reg_fill_bits     (reg_fill_bits),
        .run               (run),
        .track             (track)
    );

    for (genvar b = 0; b < 8; b++) begin : gen_bank
        es_bank #(
            .BANK (b)
        ) u_bank (
            .clk               (core_clk),
            .rst_n             (core_rst_n),
            .test_mode         (test_mode),
            .acc_men           (bank_men[b]),
            .acc_wen           (bank_wen[b]),
            .acc_ren           (bank_ren[b]),
            .acc_addr          (bank_addr[b*10 +: 10]),
            .acc_din           (bank_din[b*32 +: 32]),
            .acc_bm            (bank_bm[b*32 +: 32]),
            .acc_rd_chan       (bank_rd_chan[b]),
            .acc_write_pending (bank_write_pending[b]),
            .rd_valid          (rd_valid[b]),
            .rd_chan           (rd_chan[b]),
            .rd_data           (rd_data[b*32 +: 32]),
            .bist_en           (bist_en),
            .bist_men          (bist_men),
            .bist_wen          (bist_wen),
            .bist_ren          (bist_ren),
            .bist_addr         (bist_addr),
            .bist_data_code    (bist_data_code),
            .bist_mask_code    (bist_mask_code),
            .bist_cmp          (bist_cmp),
            .bist_exp_code     (bist_exp_code),
            .bist_clear        (bist_clear),
            .bist_inject       (bist_inject[b]),
            .bist_bank_fail    (bank_fail[b])
        );
    end

    // ------------------------------------------------------------------------
    // DPLL and NCO slices
    // ------------------------------------------------------------------------
    dpll #(
        .ACC_WIDTH (ACC_WIDTH)
    ) u_dpll (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .ch_type     (ch_type),
        .ch_active   (ch_active),
        .in_frame    (in_frame),
        .kp          (kp),
        .ki          (ki),
        .leak        (leak),
        .start_fill  (start_fill),
        .fill_bits   (fill_bits),
        .fill_track  (fill_track),
        .just_valid  (just_valid),
        .just_chan   (just_chan),
        .just_dir    (just_dir),
        .fill_chan   (fill_chan),
        .bcast_valid (bcast_valid),
        .bcast_chan  (bcast_chan),
        .bcast_word  (bcast_word)
    );

    // Slices 2b and 2b+1 share the capture outputs of bank b
    for (genvar c = 0; c < 16; c++) begin : gen_nco
        nco_slice #(
            .ACC_WIDTH (ACC_WIDTH),
            .CHANNEL   (c)
        ) u_nco (
            .clk         (core_clk),
            .rst_n       (core_rst_n),
            .test_mode   (test_mode),
            .ch_type     (ch_type[c]),
            .ch_active   (ch_active[c]),
            .bcast_valid (bcast_valid),
            .bcast_chan  (bcast_chan),
            .bcast_word  (bcast_word),
            .rd_valid    (rd_valid[c/2]),
            .rd_chan     (rd_chan[c/2]),
            .rd_data     (rd_data[(c/2)*32 +: 32]),
            .rd_req      (rd_req[c]),
            .bit_pulse   (bit_pulse[c]),
            .word        (nco_words[c*ACC_WIDTH +: ACC_WIDTH]),
            .trib_clk    (trib_clk[c]),
            .trib_data   (slice_data[c])
        );
    end

    // ------------------------------------------------------------------------
    // Scan outputs
    // ------------------------------------------------------------------------
    // Tied low here. Scan stitching reconnects each wire to the end of its
    // chain, so these four muxes are kept as plain assignments.
    logic scan_out_0;
    logic scan_out_1;
    logic scan_out_2;
    logic scan_out_3;

    assign scan_out_0 = 1'b0;
    assign scan_out_1 = 1'b0;
    assign scan_out_2 = 1'b0;
    assign scan_out_3 = 1'b0;

    assign trib_data[0]  = test_mode ? scan_out_3 : slice_data[0];
    assign trib_data[1]  = slice_data[1];
    assign trib_data[2]  = slice_data[2];
    assign trib_data[3]  = slice_data[3];
    assign trib_data[4]  = test_mode ? scan_out_2 : slice_data[4];
    assign trib_data[5]  = slice_data[5];
    assign trib_data[6]  = slice_data[6];
    assign trib_data[7]  = slice_data[7];
    assign trib_data[8]  = test_mode ? scan_out_1 : slice_data[8];
    assign trib_data[9]  = slice_data[9];
    assign trib_data[10] = slice_data[10];
    assign trib_data[11] = slice_data[11];
    assign trib_data[12] = test_mode ? scan_out_0 : slice_data[12];
    assign trib_data[13] = slice_data[13];
    assign trib_data[14] = slice_data[14];
    assign trib_data[15] = slice_data[15];

    // ------------------------------------------------------------------------
    // Register access and BIST
    // ------------------------------------------------------------------------
    spi_slave u_spi (
        .spi_clk   (spi_clk),
        .spi_rst_n (spi_rst_n),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .test_mode (test_mode),
        .spi_miso  (spi_miso),
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .acc_valid (reg_valid),
        .acc_write (reg_write),
        .acc_addr  (reg_addr),
        .acc_wdata (reg_wdata),
        .acc_rdata (reg_rdata)
    );

    reg_file #(
        .ACC_WIDTH (ACC_WIDTH)
    ) u_regs (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .acc_valid       (reg_valid),
        .acc_write       (reg_write),
        .acc_addr        (reg_addr),
        .acc_wdata       (reg_wdata),
        .acc_rdata       (reg_rdata),
        .modem_reset     (modem_reset),
        .ch_active       (ch_active),
        .ch_type         (ch_type),
        .start_fill      (start_fill),
        .kp              (kp),
        .ki              (ki),
        .leak            (leak),
        .bist_start      (bist_start),
        .bist_inject     (bist_inject),
        .in_frame        (in_frame),
        .ev_align_error  (ev_align_error),
        .ev_just_error   (ev_just_error),
        .ev_lof          (ev_lof),
        .byte_valid      (byte_valid),
        .slip            (slip),
        .run             (run),
        .track           (track),
        .reg_fill_chan   (reg_fill_chan),
        .reg_fill_bits   (reg_fill_bits),
        .nco_words       (nco_words),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .bist_busy       (bist_busy),
        .bist_fail_banks (bist_fail_banks),
        .bist_cycles     (bist_cycles),
        .bist_done_pulse (bist_done_pulse),
        .irq_n           (irq_n)
    );

    bist_ctrl u_bist (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .start          (bist_start),
        .store_idle     (store_idle),
        .bist_hold      (bist_hold),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data_code (bist_data_code),
        .bist_mask_code (bist_mask_code),
        .bist_cmp       (bist_cmp),
        .bist_exp_code  (bist_exp_code),
        .bist_clear     (bist_clear),
        .bank_fail      (bank_fail),
        .done           (bist_done),
        .fail           (bist_fail),
        .busy           (bist_busy),
        .fail_banks     (bist_fail_banks),
        .cycles         (bist_cycles),
        .done_pulse     (bist_done_pulse)
    );

endmodule
