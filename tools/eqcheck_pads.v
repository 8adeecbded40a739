// ============================================================================
// eqcheck_pads.v      Pad cells as plain logic for eqcheck
// ============================================================================

// eqcheck keeps library pads as black boxes, so a value held at the
// scan_en pin would not reach the scan flops behind its pad. The signal
// pads are modelled here as buffers instead, in the reference and in the
// netlist alike, and the pad Liberty is left out of the job.

module sg13g2_IOPadIn (
    input  wire pad,
    output wire p2c
);

    sg13g2_buf_1 u_buffer (
        .A (pad),
        .X (p2c)
    );

endmodule

module sg13g2_IOPadOut16mA (
    input  wire c2p,
    output wire pad
);

    sg13g2_buf_1 u_buffer (
        .A (c2p),
        .X (pad)
    );

endmodule

module sg13g2_IOPadTriOut16mA (
    input  wire c2p,
    input  wire c2p_en,
    output wire pad
);

    wire disable_n;

    sg13g2_inv_1 u_inverter (
        .A (c2p_en),
        .Y (disable_n)
    );

    sg13g2_ebufn_2 u_buffer (
        .A    (c2p),
        .TE_B (disable_n),
        .Z    (pad)
    );

endmodule

// Supply pads
module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
