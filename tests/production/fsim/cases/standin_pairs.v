// ============================================================================
// standin_pairs.v      Stand-in with the sequences that address and mask faults need
// ============================================================================

module standin_pairs (clk, scan_en, men, wen, ren, a0, a1, d0, byte_enable, q0);
    input  clk;
    input  scan_en;
    input  men;
    input  wen;
    input  ren;
    input  a0;
    input  a1;
    input  d0;
    input  byte_enable;
    output q0;

    wire        address1;
    wire        data0;
    wire        mask;
    wire        read0;
    wire        capture_inverse;
    wire [30:0] unused;

    sg13g2_buf_1 u_address (.A(a1), .X(address1));
    sg13g2_buf_1 u_data    (.A(d0), .X(data0));
    sg13g2_buf_1 u_byte    (.A(byte_enable), .X(mask));

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      ({7'b0000000, address1, a0}),
        .A_DIN       ({31'b0000000000000000000000000000000, data0}),
        .A_DLY       (1'b1),
        .A_DOUT      ({unused, read0}),
        .A_BM        ({24'b111111111111111111111111, mask, mask, mask, mask, mask, mask, mask, mask}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'b000000000),
        .A_BIST_DIN  (32'b00000000000000000000000000000000),
        .A_BIST_BM   (32'b00000000000000000000000000000000)
    );

    sg13g2_dfrbp_1 u_capture (.CLK(clk), .D(read0), .RESET_B(1'b1), .Q(q0), .Q_N(capture_inverse));
endmodule
