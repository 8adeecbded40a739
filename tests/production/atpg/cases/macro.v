// ============================================================================
// macro.v      SRAM read through its own write at the fall
// ============================================================================

module macro (clk, spi_sck, scan_en, rst_n, spi_mosi, in_port, out_port);
    input         clk;
    input         spi_sck;
    input         scan_en;
    input         rst_n;
    input         spi_mosi;
    input  [3:0]  in_port;
    output [0:0]  out_port;

    wire        q0, q1, q2;
    wire        n_clock, n_enable, n_write, n_address, n_data, n_mask, n_read, n_one;
    wire [30:0] unused;

    // controls from the chain and the free inputs
    sg13g2_inv_1     u_clock   (.A(clk), .Y(n_clock));
    sg13g2_buf_1     u_enable  (.A(q0), .X(n_enable));
    sg13g2_buf_1     u_write   (.A(in_port[1]), .X(n_write));
    sg13g2_buf_1     u_address (.A(q1), .X(n_address));
    sg13g2_buf_1     u_data    (.A(in_port[2]), .X(n_data));
    sg13g2_buf_1     u_mask    (.A(in_port[3]), .X(n_mask));
    sg13g2_tiehi     u_tie     (.L_HI(n_one));

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (n_clock),
        .A_MEN       (n_enable),
        .A_WEN       (n_write),
        .A_REN       (n_one),
        .A_ADDR      ({8'b00000000, n_address}),
        .A_DIN       ({31'b0000000000000000000000000000000, n_data}),
        .A_DLY       (1'b1),
        .A_DOUT      ({unused, n_read}),
        .A_BM        ({31'b0000000000000000000000000000000, n_mask}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'b000000000),
        .A_BIST_DIN  (32'b00000000000000000000000000000000),
        .A_BIST_BM   (32'b00000000000000000000000000000000)
    );

    // the read captured at the rise
    sg13g2_sdfrbpq_1 f0 (.CLK(clk), .RESET_B(rst_n), .D(q1), .SCD(in_port[0]), .SCE(scan_en), .Q(q0));
    sg13g2_sdfrbpq_1 f1 (.CLK(clk), .RESET_B(rst_n), .D(q0), .SCD(q0), .SCE(scan_en), .Q(q1));
    sg13g2_sdfrbpq_1 f2 (.CLK(clk), .RESET_B(rst_n), .D(n_read), .SCD(q1), .SCE(scan_en), .Q(q2));
    sg13g2_buf_1     u_out (.A(q2), .X(out_port[0]));
endmodule
