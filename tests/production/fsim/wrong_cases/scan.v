// ============================================================================
// scan.v      Three scan flops with an inverter in capture
// ============================================================================

module scan (clk, rst_n, se, si, d, so);
    input  clk;
    input  rst_n;
    input  se;
    input  si;
    input  d;
    output so;

    wire q0, q1, q2, n0;

    sg13g2_sdfrbpq_1 f0    (.CLK(clk), .RESET_B(rst_n), .D(d),  .SCD(si), .SCE(se), .Q(q0));
    sg13g2_inv_1     u_inv (.A(q0), .Y(n0));
    sg13g2_sdfrbpq_1 f1    (.CLK(clk), .RESET_B(rst_n), .D(n0), .SCD(q0), .SCE(se), .Q(q1));
    sg13g2_sdfrbpq_1 f2    (.CLK(clk), .RESET_B(rst_n), .D(q1), .SCD(q1), .SCE(se), .Q(q2));
    sg13g2_buf_1     u_out (.A(q2), .X(so));
endmodule
