// ============================================================================
// gate.v      Clock gate in front of a flop
// ============================================================================

module gate (clk, en, se, d, q);
    input  clk;
    input  en;
    input  se;
    input  d;
    output q;

    wire gclk, hi;

    sg13g2_slgcp_1  u_gate (.GATE(en), .SCE(se), .CLK(clk), .GCLK(gclk));
    sg13g2_tiehi    u_hi   (.L_HI(hi));
    sg13g2_dfrbpq_1 u_flop (.CLK(gclk), .D(d), .RESET_B(hi), .Q(q));
endmodule
