// ============================================================================
// supply_supervisor.sv      Black-box ports of the supply supervisor
// ============================================================================

// The supervisor is an analog block with its own abstract and timing views.
// Only its ports stand here, so that synthesis keeps it as an instance.
module supply_supervisor (
    input  wire [3:0] trim,
    output wire       por_n
);
endmodule
