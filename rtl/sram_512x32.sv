module sram_512x32
    import freeport_azr_pkg::*;
(
    input  logic        clk,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [BIN_BITS-1:0] addr,
    input  logic [31:0] din,
    output logic [31:0] dout
);

    // bist port unused, bit mask open, A_DLY high as the datasheet asks
`ifdef FREEPORT_AZR_WIDE
    RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
`else
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
`endif
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({BIN_BITS{1'b0}}),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

endmodule
