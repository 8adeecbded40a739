// ============================================================================
// voter_group_depth2_tb.sv      Voter group at the smallest window depth
// ============================================================================

`timescale 1ns / 1ps

module voter_group_depth2_tb;

    voter_group_tb #(
        .WINDOW_DEPTH (2),
        .SHORT        (1)
    ) u_bench ();

endmodule
