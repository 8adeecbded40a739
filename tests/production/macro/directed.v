// ============================================================================
// directed.v      Kit macros on pins for the directed stand-in sequences
// ============================================================================

module directed (clk, scan_en, bist_en, address_unknown, data_unknown, mask_unknown, a_men, a_wen, a_ren,
                 a_address, a_data, a_byte, b_men, b_wen, b_ren, b_address, b_data, b_byte, qa, qb, qs);
    input        clk;
    input        scan_en;
    input        bist_en;
    input        address_unknown;
    input        data_unknown;
    input        mask_unknown;
    input        a_men;
    input        a_wen;
    input        a_ren;
    input  [1:0] a_address;
    input  [3:0] a_data;
    input  [1:0] a_byte;
    input        b_men;
    input        b_wen;
    input        b_ren;
    input  [1:0] b_address;
    input  [3:0] b_data;
    input        b_byte;
    output [3:0] qa;
    output [3:0] qb;
    output [3:0] qs;

    wire        unknown;
    wire        unknown_inverse;
    wire        address_high;
    wire        data_low;
    wire        mask_second;
    wire [27:0] dual_a_unused;
    wire [27:0] dual_b_unused;
    wire [27:0] single_unused;

    // Never clocked nor reset, so X in every simulator
    sg13g2_dfrbp_1 u_unknown (.CLK(1'b0), .D(1'b0), .RESET_B(1'b1), .Q(unknown), .Q_N(unknown_inverse));

    sg13g2_mux2_1 u_address_high (.A0(a_address[1]), .A1(unknown), .S(address_unknown), .X(address_high));
    sg13g2_mux2_1 u_data_low     (.A0(a_data[0]),    .A1(unknown), .S(data_unknown),    .X(data_low));
    sg13g2_mux2_1 u_mask_second  (.A0(a_byte[0]),    .A1(unknown), .S(mask_unknown),    .X(mask_second));

    RM_IHPSG13_2P_256x32_c2_bm_bist u_dual (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      ({6'b000000, address_high, a_address[0]}),
        .A_DIN       ({28'b0000000000000000000000000000, a_data[3:1], data_low}),
        .A_DLY       (1'b1),
        .A_DOUT      ({dual_a_unused, qa}),
        .A_BM        ({28'b1111111111111111111111111111, a_byte[1], a_byte[1], mask_second, a_byte[0]}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'b00000000),
        .A_BIST_DIN  (32'b00000000000000000000000000000000),
        .A_BIST_BM   (32'b00000000000000000000000000000000),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      ({6'b000000, b_address}),
        .B_DIN       ({28'b0000000000000000000000000000, b_data}),
        .B_DLY       (1'b1),
        .B_DOUT      ({dual_b_unused, qb}),
        .B_BM        ({28'b1111111111111111111111111111, b_byte, b_byte, b_byte, b_byte}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'b00000000),
        .B_BIST_DIN  (32'b00000000000000000000000000000000),
        .B_BIST_BM   (32'b00000000000000000000000000000000)
    );

    RM_IHPSG13_1P_512x32_c2_bm_bist u_single (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      ({7'b0000000, address_high, a_address[0]}),
        .A_DIN       ({28'b0000000000000000000000000000, a_data[3:1], data_low}),
        .A_DLY       (1'b1),
        .A_DOUT      ({single_unused, qs}),
        .A_BM        ({28'b1111111111111111111111111111, a_byte[1], a_byte[1], mask_second, a_byte[0]}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'b000000000),
        .A_BIST_DIN  (32'b00000000000000000000000000000000),
        .A_BIST_BM   (32'b00000000000000000000000000000000)
    );
endmodule
