// ============================================================================
// capture.v      Four scan flops across both capture edges
// ============================================================================

module capture (clk, spi_sck, scan_en, rst_n, spi_mosi, in_port, out_port);
    input         clk;
    input         spi_sck;
    input         scan_en;
    input         rst_n;
    input         spi_mosi;
    input  [3:0]  in_port;
    output [1:0]  out_port;

    wire q0, q1, q2, q3, l0;
    wire n_and, n_mask, n_zero, n_or, n_xor, n_sck, n_toggle, n_gclk, n_obs;

    // clk flops and a redundant side path
    sg13g2_sdfrbpq_1 f0       (.CLK(clk), .RESET_B(rst_n), .D(q2), .SCD(in_port[0]), .SCE(scan_en), .Q(q0));
    sg13g2_and2_1    u_and    (.A(q0), .B(in_port[1]), .X(n_and));
    sg13g2_tielo     u_tie    (.L_LO(n_zero));
    sg13g2_and2_1    u_mask   (.A(q1), .B(n_zero), .X(n_mask));
    sg13g2_or2_1     u_or     (.A(n_mask), .B(n_and), .X(n_or));
    sg13g2_sdfrbpq_1 f1       (.CLK(clk), .RESET_B(rst_n), .D(n_or), .SCD(q0), .SCE(scan_en), .Q(q1));
    sg13g2_dlhq_1    l_lock   (.D(q1), .GATE(clk), .Q(l0));

    // falling-edge spi_sck flop, read by f0 at the next rise
    sg13g2_inv_1     u_sck    (.A(spi_sck), .Y(n_sck));
    sg13g2_xor2_1    u_xor    (.A(q1), .B(spi_mosi), .X(n_xor));
    sg13g2_sdfrbpq_1 f2       (.CLK(n_sck), .RESET_B(rst_n), .D(n_xor), .SCD(l0), .SCE(scan_en), .Q(q2));

    // gated toggle flop at the end of the chain
    sg13g2_slgcp_1   u_gate   (.CLK(clk), .GATE(in_port[2]), .SCE(scan_en), .GCLK(n_gclk));
    sg13g2_inv_1     u_toggle (.A(q3), .Y(n_toggle));
    sg13g2_sdfrbpq_1 f3       (.CLK(n_gclk), .RESET_B(rst_n), .D(n_toggle), .SCD(q2), .SCE(scan_en), .Q(q3));

    // outputs strobed after the fall
    sg13g2_and2_1    u_obs    (.A(in_port[3]), .B(q0), .X(n_obs));
    sg13g2_buf_1     u_out    (.A(q3), .X(out_port[0]));
    sg13g2_buf_1     u_seen   (.A(n_obs), .X(out_port[1]));
endmodule
