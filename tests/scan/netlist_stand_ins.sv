// ============================================================================
// netlist_stand_ins.sv      Empty bond pad for netlist simulation
// ============================================================================

// The kit has no simulation model of the bond pad, which is only a metal
// opening on the pad's net, so the netlist simulations use this empty one.
module bondpad_70x70 (
    inout wire pad
);
endmodule
