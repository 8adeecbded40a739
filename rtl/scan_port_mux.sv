// ============================================================================
// scan_port_mux.sv      Scan outputs onto the output port in test mode
// ============================================================================

module scan_port_mux (
    input  logic        test_mode,
    input  logic [7:0]  scan_out,
    input  logic [15:0] port_value,
    output logic [15:0] out_port
);

    assign out_port[15:8] = port_value[15:8];
    assign out_port[7:0]  = test_mode ? scan_out : port_value[7:0];

endmodule
