// ============================================================================
// frame.v      Redundant, tied, dead and pad-observed logic
// ============================================================================

module frame (clk, reset_n, a, b, c, d, scan_in, scan_en, y, q);
    input  clk;
    input  reset_n;
    input  a;
    input  b;
    input  c;
    input  d;
    input  scan_in;
    input  scan_en;
    output y;
    output q;

    wire n_ab, n_not_a, n_not_a_c, n_bc, n_sum, n_low, n_high, n_gated;
    wire n_spare, n_dangle, n_first, n_second, n_third, n_q;
    wire n_hold, n_fourth, n_fifth, n_sixth;

    // consensus term b*c is redundant
    sg13g2_and2_1       u_ab      (.A(a), .B(b), .X(n_ab));
    sg13g2_inv_1        u_not_a   (.A(a), .Y(n_not_a));
    sg13g2_and2_1       u_not_a_c (.A(n_not_a), .B(c), .X(n_not_a_c));
    sg13g2_and2_1       u_bc      (.A(b), .B(c), .X(n_bc));
    sg13g2_or3_1        u_sum     (.A(n_ab), .B(n_not_a_c), .C(n_bc), .X(n_sum));
    sg13g2_IOPadOut4mA  u_pad_y   (.c2p(n_sum), .pad(y));

    // tie chain and a gate it blocks
    sg13g2_tielo        u_low     (.L_LO(n_low));
    sg13g2_inv_1        u_raise   (.A(n_low), .Y(n_high));
    sg13g2_nor2_1       u_gated   (.A(n_high), .B(c), .Y(n_gated));

    // loads that observe nothing
    sg13g2_buf_1        u_spare   (.A(b), .X(n_spare));
    sg13g2_antennanp    u_diode   (.A(n_spare));
    sg13g2_buf_1        u_dangle  (.A(c), .X(n_dangle));

    // scan flops, the last one read at an output port
    sg13g2_sdfrbpq_1    u_first   (.D(n_sum), .SCD(scan_in), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(n_first));
    sg13g2_sdfrbpq_1    u_second  (.D(n_gated), .SCD(n_first), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(n_second));
    sg13g2_sdfrbpq_1    u_third   (.D(n_ab), .SCD(n_second), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(n_third));
    sg13g2_buf_1        u_hold    (.A(d), .X(n_hold));
    sg13g2_sdfrbpq_1    u_fourth  (.D(n_hold), .SCD(n_third), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(n_fourth));
    sg13g2_sdfrbpq_1    u_fifth   (.D(n_hold), .SCD(n_fourth), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(n_fifth));
    sg13g2_sdfrbpq_1    u_sixth   (.D(n_hold), .SCD(n_fifth), .SCE(scan_en), .CLK(clk), .RESET_B(reset_n), .Q(n_sixth));
    sg13g2_inv_1        u_q       (.A(n_third), .Y(n_q));
    sg13g2_buf_1        u_port    (.A(n_q), .X(q));
endmodule
