// ============================================================================
// cru_chip.sv
// Chip top: pad ring around the core
// ============================================================================

module cru_chip #(
    parameter int ACC_WIDTH = 28
) (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         modem_clk,
    input  wire         modem_sof,
    input  wire         modem_valid,
    input  wire  [7:0]  modem_data,
    input  wire         spi_sclk,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         spi_miso,
    output wire         irq_n,
    input  wire         test_mode,
    input  wire         scan_en,
    output wire         bist_done,
    output wire         bist_fail,
    output wire  [15:0] trib_clk,
    output wire  [15:0] trib_data
);

    // ------------------------------------------------------------------------
    // Pad-side nets
    // ------------------------------------------------------------------------
    logic        core_clk_in;
    logic        rst_n_in;
    logic        modem_clk_in;
    logic        modem_sof_in;
    logic        modem_valid_in;
    logic [7:0]  modem_data_in;
    logic        spi_sclk_in;
    logic        spi_cs_n_in;
    logic        spi_mosi_in;
    logic        spi_miso_out;
    logic        irq_n_out;
    logic        test_mode_in;
    logic        scan_en_in;
    logic        bist_done_out;
    logic        bist_fail_out;
    logic [15:0] trib_clk_out;
    logic [15:0] trib_data_out;

    // ------------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------------
    cru_core #(
        .ACC_WIDTH (ACC_WIDTH)
    ) u_core (
        .core_clk    (core_clk_in),
        .rst_n       (rst_n_in),
        .modem_clk   (modem_clk_in),
        .modem_sof   (modem_sof_in),
        .modem_valid (modem_valid_in),
        .modem_data  (modem_data_in),
        .spi_sclk    (spi_sclk_in),
        .spi_cs_n    (spi_cs_n_in),
        .spi_mosi    (spi_mosi_in),
        .spi_miso    (spi_miso_out),
        .irq_n       (irq_n_out),
        .test_mode   (test_mode_in),
        .scan_en     (scan_en_in),
        .bist_done   (bist_done_out),
        .bist_fail   (bist_fail_out),
        .trib_clk    (trib_clk_out),
        .trib_data   (trib_data_out)
    );

    // ------------------------------------------------------------------------
    // West pads
    // ------------------------------------------------------------------------
    (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss_0 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_west_vdd_0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_west_vss_0 ();

    for (genvar i = 0; i < 8; i++) begin : gen_modem_data_pad
        sg13g2_IOPadIn u_pad (
            .pad (modem_data[i]),
            .p2c (modem_data_in[i])
        );
    end

    sg13g2_IOPadIn u_pad_modem_clk (
        .pad (modem_clk),
        .p2c (modem_clk_in)
    );

    sg13g2_IOPadIn u_pad_modem_sof (
        .pad (modem_sof),
        .p2c (modem_sof_in)
    );

    sg13g2_IOPadIn u_pad_modem_valid (
        .pad (modem_valid),
        .p2c (modem_valid_in)
    );

    (* keep *) sg13g2_IOPadVss   u_pad_west_vss_1 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_west_vdd_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd_1 ();

    // ------------------------------------------------------------------------
    // East pads
    // ------------------------------------------------------------------------
    for (genvar i = 0; i < 16; i++) begin : gen_trib_pad
        sg13g2_IOPadOut16mA u_pad_clk (
            .pad (trib_clk[i]),
            .c2p (trib_clk_out[i])
        );

        sg13g2_IOPadOut16mA u_pad_data (
            .pad (trib_data[i]),
            .c2p (trib_data_out[i])
        );
    end

    (* keep *) sg13g2_IOPadVdd   u_pad_east_vdd_0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_east_vss_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss_0 ();

    // ------------------------------------------------------------------------
    // North pads
    // ------------------------------------------------------------------------
    (* keep *) sg13g2_IOPadVdd   u_pad_north_vdd_0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_north_vss_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd_0 ();

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (spi_cs_n_in)
    );

    sg13g2_IOPadIn u_pad_spi_sclk (
        .pad (spi_sclk),
        .p2c (spi_sclk_in)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (spi_mosi_in)
    );

    sg13g2_IOPadOut16mA u_pad_spi_miso (
        .pad (spi_miso),
        .c2p (spi_miso_out)
    );

    sg13g2_IOPadOut16mA u_pad_irq_n (
        .pad (irq_n),
        .c2p (irq_n_out)
    );

    sg13g2_IOPadIn u_pad_core_clk (
        .pad (core_clk),
        .p2c (core_clk_in)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_in)
    );

    (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss_0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_north_vss_1 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_north_vdd_1 ();

    // ------------------------------------------------------------------------
    // South pads
    // ------------------------------------------------------------------------
    (* keep *) sg13g2_IOPadVdd   u_pad_south_vdd_0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_south_vss_0 ();

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_in)
    );

    (* keep *) sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_in)
    );

    sg13g2_IOPadOut16mA u_pad_bist_done (
        .pad (bist_done),
        .c2p (bist_done_out)
    );

    sg13g2_IOPadOut16mA u_pad_bist_fail (
        .pad (bist_fail),
        .c2p (bist_fail_out)
    );

    (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd_0 ();

endmodule
