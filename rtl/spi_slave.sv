// ============================================================================
// spi_slave.sv
// SPI mode 0 slave and register access handshake
// ============================================================================

module spi_slave (
    // SPI domain
    input  logic        spi_clk,
    input  logic        spi_rst_n,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    input  logic        test_mode,
    output logic        spi_miso,

    // Core domain
    input  logic        clk,
    input  logic        rst_n,
    output logic        acc_valid,
    output logic        acc_write,
    output logic [6:0]  acc_addr,
    output logic [31:0] acc_wdata,
    input  logic [31:0] acc_rdata
);

    // ------------------------------------------------------------------------
    // Edge numbering
    // ------------------------------------------------------------------------
    // Counts are the number of rising edges already seen in the transfer, so
    // the edge that finds COUNT_COMMAND is edge 8.
    localparam logic [5:0] COUNT_COMMAND = 6'd7;
    localparam logic [5:0] COUNT_LOAD    = 6'd15;
    localparam logic [5:0] COUNT_WRITE   = 6'd39;
    localparam logic [5:0] COUNT_LAST    = 6'd48;

    logic        frame_clear_n;
    logic [5:0]  bit_count_q;
    logic [31:0] shift_q;
    logic        shift_in;
    logic        command_edge;
    logic        load_edge;
    logic        write_edge;
    logic        read_phase;

    logic        req_toggle_q;
    logic        req_write_q;
    logic [6:0]  req_addr_q;
    logic [31:0] req_data_q;
    logic        ack_toggle_q;
    logic        ack_sync;
    logic        ack_arrived;

    logic        req_sync;
    logic        req_seen_q;
    logic        req_new;
    logic        pending_q;
    logic        acc_valid_q;
    logic        acc_write_q;
    logic [6:0]  acc_addr_q;
    logic [31:0] acc_wdata_q;
    logic [31:0] rdata_q;
    logic        in_reset_q;
    logic        request_clk;
    logic        rdata_clk;

    // ------------------------------------------------------------------------
    // Bit counter and shift register
    // ------------------------------------------------------------------------
    // spi_cs_n high clears only these two. The term is masked in test mode so
    // that scan shift never clears them.
    assign frame_clear_n = spi_rst_n & (~spi_cs_n | test_mode);

    assign command_edge = (bit_count_q == COUNT_COMMAND);
    assign load_edge    = (bit_count_q == COUNT_LOAD) & ~req_write_q;
    assign write_edge   = (bit_count_q == COUNT_WRITE) & req_write_q;
    assign read_phase   = (bit_count_q > COUNT_COMMAND) & ~req_write_q;
    assign shift_in     = spi_mosi & ~read_phase;

    always_ff @(posedge spi_clk or negedge frame_clear_n) begin
        if (!frame_clear_n) begin
            bit_count_q <= '0;
        end else if (bit_count_q != COUNT_LAST) begin
            bit_count_q <= bit_count_q + 6'd1;
        end
    end

    always_ff @(posedge spi_clk or negedge frame_clear_n) begin
        if (!frame_clear_n) begin
            shift_q <= '0;
        end else if (load_edge) begin
            shift_q <= ack_arrived ? rdata_q : 32'd0;
        end else if (bit_count_q != COUNT_LAST) begin
            shift_q <= {shift_q[30:0], shift_in};
        end
    end

    // Before edge 8 of a write the stale request type may be a read, but the
    // shift register's top bit is still 0 then.
    assign spi_miso = shift_q[31] & ~req_write_q;

    // ------------------------------------------------------------------------
    // Request held for the core
    // ------------------------------------------------------------------------
    always_ff @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            req_write_q <= 1'b0;
            req_addr_q  <= '0;
        end else if (command_edge) begin
            req_write_q <= ~shift_q[6];
            req_addr_q  <= {shift_q[5:0], spi_mosi};
        end
    end

    always_ff @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            req_data_q <= '0;
        end else if (write_edge) begin
            req_data_q <= {shift_q[30:0], spi_mosi};
        end
    end

    always_ff @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            req_toggle_q <= 1'b0;
        end else if ((command_edge & shift_q[6]) | write_edge) begin
            req_toggle_q <= ~req_toggle_q;
        end
    end

    // Acknowledge back from the core
    synchronizer #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk   (spi_clk),
        .rst_n (spi_rst_n),
        .d     (ack_toggle_q),
        .q     (ack_sync)
    );

    assign ack_arrived = (ack_sync == req_toggle_q);

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------
    synchronizer #(
        .WIDTH (1)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_toggle_q),
        .q     (req_sync)
    );

    assign req_new = req_sync ^ req_seen_q;

    // The held request is copied one cycle before acc_valid, so the register
    // file can look up slow sources from the address in that cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_seen_q  <= 1'b0;
            pending_q   <= 1'b0;
            acc_valid_q <= 1'b0;
        end else begin
            req_seen_q  <= req_sync;
            pending_q   <= req_new;
            acc_valid_q <= pending_q;
        end
    end

    // Both core gates are held open while reset is asserted, so their
    // registers see clock edges in reset. A simulation that starts with
    // rst_n already low has no reset edge for them otherwise.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_reset_q <= 1'b1;
        else
            in_reset_q <= 1'b0;
    end

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (req_new | in_reset_q),
        .test_enable (test_mode),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_write_q <= 1'b0;
            acc_addr_q  <= '0;
            acc_wdata_q <= '0;
        end else if (req_new) begin
            acc_write_q <= req_write_q;
            acc_addr_q  <= req_addr_q;
            acc_wdata_q <= req_data_q;
        end
    end

    assign acc_valid = acc_valid_q;
    assign acc_write = acc_write_q;
    assign acc_addr  = acc_addr_q;
    assign acc_wdata = acc_wdata_q;

    // Read data and acknowledge
    clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      ((acc_valid_q & ~acc_write_q) | in_reset_q),
        .test_enable (test_mode),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata_q <= '0;
        end else if (acc_valid_q & ~acc_write_q) begin
            rdata_q <= acc_rdata;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_toggle_q <= 1'b0;
        end else if (acc_valid_q) begin
            ack_toggle_q <= ~ack_toggle_q;
        end
    end

endmodule
