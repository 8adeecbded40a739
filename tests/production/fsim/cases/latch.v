// ============================================================================
// latch.v      Latch with reset
// ============================================================================

module latch (d, g_n, rst_n, q);
    input  d;
    input  g_n;
    input  rst_n;
    output q;

    sg13g2_dllrq_1 u_latch (.D(d), .GATE_N(g_n), .RESET_B(rst_n), .Q(q));
endmodule
