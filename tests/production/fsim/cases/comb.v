// ============================================================================
// comb.v      Gates and tie cells
// ============================================================================

module comb (a, b, y, z);
    input  a;
    input  b;
    output y;
    output z;

    wire n1, n2, lo, hi;

    sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(n1));
    sg13g2_inv_1   u_inv  (.A(n1), .Y(y));
    sg13g2_tielo   u_lo   (.L_LO(lo));
    sg13g2_tiehi   u_hi   (.L_HI(hi));
    sg13g2_and2_1  u_and  (.A(a), .B(hi), .X(n2));
    sg13g2_or2_1   u_or   (.A(n2), .B(lo), .X(z));
endmodule
