module history_bank
    import freeport_azr_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic [BIN_BITS-1:0] write_address,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [BIN_BITS-1:0] read_address,
    output logic [31:0] read_data
);

    logic        sram_men;
    logic        sram_wen;
    logic        sram_ren;
    logic [BIN_BITS-1:0] sram_address;
    logic [31:0] sram_din;
    logic [31:0] sram_dout;
    logic        capture_enable;
    logic        capture_clk;

    // macro inputs on the falling edge
    // these carry no reset. their inputs come from reset registers and settle within half a
    // cycle, and a reset must not move A_ADDR or A_WEN between the falling and the rising edge.
    always_ff @(negedge clk) begin
        sram_men     <= write_enable | read_enable;
        sram_wen     <= write_enable;
        sram_ren     <= read_enable;
        sram_address <= write_enable ? write_address : read_address;
    end

    // the write data register loads only for its own bank, so that synthesis
    // keeps one register at each macro instead of merging the eight
    always_ff @(negedge clk) begin
        if (write_enable) begin
            sram_din <= write_data;
        end
    end

    sram_512x32 u_sram (
        .clk  (clk),
        .men  (sram_men),
        .wen  (sram_wen),
        .ren  (sram_ren),
        .addr (sram_address),
        .din  (sram_din),
        .dout (sram_dout)
    );

    // read capture at the pin edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_enable <= 1'b0;
        end else begin
            capture_enable <= read_enable;
        end
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        read_data <= sram_dout;
    end

    // the writer never enters a slot that a line can still read
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(write_enable && read_enable))
            else $error("history bank written and read in one cycle");
        end
    end

endmodule
