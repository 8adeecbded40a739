// ============================================================================
// lockup.v      Falling-edge flop, latch open high, rising-edge flop
// ============================================================================

module lockup (clk, rst_n, si, so);
    input  clk;
    input  rst_n;
    input  si;
    output so;

    wire clk_n, qa, ql;

    sg13g2_inv_1    u_inv   (.A(clk), .Y(clk_n));
    sg13g2_dfrbpq_1 u_fall  (.CLK(clk_n), .D(si), .RESET_B(rst_n), .Q(qa));
    sg13g2_dllrq_1  u_latch (.D(qa), .GATE_N(clk_n), .RESET_B(rst_n), .Q(ql));
    sg13g2_dfrbpq_1 u_rise  (.CLK(clk), .D(ql), .RESET_B(rst_n), .Q(so));
endmodule
