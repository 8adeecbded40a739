// ============================================================================
// memory.v      Single-port macro on both of its ports
// ============================================================================

module memory (clk, men, wen, ren, a0, d0, bist_en, bmen, bwen, bren, ba0, bd0, scan_en, q0);
    input  clk;
    input  men;
    input  wen;
    input  ren;
    input  a0;
    input  d0;
    input  bist_en;
    input  bmen;
    input  bwen;
    input  bren;
    input  ba0;
    input  bd0;
    input  scan_en;
    output q0;

    wire        address0;
    wire [30:0] unused;

    sg13g2_buf_1 u_address (.A(a0), .X(address0));

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      ({8'b00000000, address0}),
        .A_DIN       ({31'b0000000000000000000000000000000, d0}),
        .A_DLY       (1'b1),
        .A_DOUT      ({unused, q0}),
        .A_BM        (32'b11111111111111111111111111111111),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bmen),
        .A_BIST_WEN  (bwen),
        .A_BIST_REN  (bren),
        .A_BIST_ADDR ({8'b00000000, ba0}),
        .A_BIST_DIN  ({31'b0000000000000000000000000000000, bd0}),
        .A_BIST_BM   (32'b11111111111111111111111111111111)
    );
endmodule
