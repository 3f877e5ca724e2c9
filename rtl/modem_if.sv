// ============================================================================
// modem_if.sv
// Modem pad capture and byte FIFO into the core clock
// ============================================================================

module modem_if (
    input  logic       modem_clk,
    input  logic       modem_rst_n,
    input  logic       test_mode,
    input  logic [7:0] modem_data,
    input  logic       modem_sof,
    input  logic       modem_valid,
    input  logic       clk,
    input  logic       rst_n,
    input  logic       soft_reset,
    output logic       byte_valid,
    output logic       byte_sof,
    output logic [7:0] byte_data
);

    // Gray pointers and their synchronized copies
    logic [4:0] write_binary_q;
    logic [4:0] write_gray_q;
    logic [4:0] write_gray_sync;
    logic [4:0] read_binary_q;
    logic [4:0] read_gray_q;
    logic [4:0] read_gray_sync;

    // ========================================================================
    // Modem clock domain
    // ========================================================================

    // Pad capture
    logic [7:0] data_q;
    logic       sof_q;
    logic       valid_q;

    always_ff @(posedge modem_clk or negedge modem_rst_n) begin
        if (!modem_rst_n) begin
            data_q  <= '0;
            sof_q   <= 1'b0;
            valid_q <= 1'b0;
        end else begin
            data_q  <= modem_data;
            sof_q   <= modem_sof;
            valid_q <= modem_valid;
        end
    end

    // Write pointer
    logic [4:0] write_binary_next;
    logic       full;
    logic       write;

    assign full              = (write_gray_q == {~read_gray_sync[4:3], read_gray_sync[2:0]});
    assign write             = valid_q && !full;
    assign write_binary_next = write_binary_q + 5'd1;

    always_ff @(posedge modem_clk or negedge modem_rst_n) begin
        if (!modem_rst_n) begin
            write_binary_q <= '0;
            write_gray_q   <= '0;
        end else if (write) begin
            write_binary_q <= write_binary_next;
            write_gray_q   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Storage, 16 x {sof, data}, one gate per entry. A packed array, since
    // synthesis leaves an unpacked one written from 16 clocks as an
    // unmapped memory.
    logic [15:0][8:0] entry_q;
    logic [8:0]       read_entry;

    for (genvar k = 0; k < 16; k++) begin : gen_entry
        logic entry_write;
        logic entry_clk;

        assign entry_write = write && (write_binary_q[3:0] == 4'(k));

        clock_gate u_entry_gate (
            .clk         (modem_clk),
            .enable      (entry_write),
            .test_enable (test_mode),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (entry_write)
                entry_q[k] <= {sof_q, data_q};
        end
    end

    synchronizer #(
        .WIDTH (5)
    ) u_read_pointer_sync (
        .clk   (modem_clk),
        .rst_n (modem_rst_n),
        .d     (read_gray_q),
        .q     (read_gray_sync)
    );

    // ========================================================================
    // Core clock domain
    // ========================================================================

    logic [4:0] read_binary_next;
    logic [1:0] holdoff_q;
    logic       empty;
    logic       pop;

    synchronizer #(
        .WIDTH (5)
    ) u_write_pointer_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_gray_q),
        .q     (write_gray_sync)
    );

    // Pop pacing, two idle cycles after each pop
    assign empty            = (read_gray_q == write_gray_sync);
    assign pop              = !empty && (holdoff_q == 2'd0) && !soft_reset;
    assign read_binary_next = read_binary_q + 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_binary_q <= '0;
            read_gray_q   <= '0;
            holdoff_q     <= '0;
        end else if (soft_reset) begin
            read_binary_q <= '0;
            read_gray_q   <= '0;
            holdoff_q     <= '0;
        end else if (pop) begin
            read_binary_q <= read_binary_next;
            read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);
            holdoff_q     <= 2'd2;
        end else if (holdoff_q != 2'd0) begin
            holdoff_q     <= holdoff_q - 2'd1;
        end
    end

    // Output register. The entry is selected whole first, since Icarus
    // takes no bit select after a variable index into a packed array.
    assign read_entry = entry_q[read_binary_q[3:0]];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_valid <= 1'b0;
            byte_sof   <= 1'b0;
            byte_data  <= '0;
        end else begin
            byte_valid <= pop;
            if (pop) begin
                byte_sof  <= read_entry[8];
                byte_data <= read_entry[7:0];
            end
        end
    end

endmodule
