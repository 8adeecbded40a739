// ============================================================================
// ring.v      Open latch with an inverter around it
// ============================================================================

module ring (g_n, rst_n, q);
    input  g_n;
    input  rst_n;
    output q;

    wire d;

    sg13g2_dllrq_1 u_latch (.D(d), .GATE_N(g_n), .RESET_B(rst_n), .Q(q));
    sg13g2_inv_1   u_inv   (.A(q), .Y(d));
endmodule
