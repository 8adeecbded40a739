// ============================================================================
// register_file.sv      RV32E registers x1..x15 in gated flops
// ============================================================================

module register_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        write_a,
    input  logic [3:0]  write_a_index,
    input  logic [31:0] write_a_data,
    input  logic        write_b,
    input  logic [3:0]  write_b_index,
    input  logic [31:0] write_b_data,

    input  logic [3:0]  read_1_index,
    output logic [31:0] read_1_data,
    input  logic [3:0]  read_2_index,
    output logic [31:0] read_2_data
);

    logic [15:0][31:0] registers;

    assign registers[0] = '0;

    // ------------------------------------------------------------------------
    // Registers, one clock gate each
    // ------------------------------------------------------------------------

    // Port a wins over port b, because it carries the younger write.
    for (genvar index = 1; index < 16; index++) begin : g_register
        logic        select_a;
        logic        select_b;
        logic        gated_clk;
        logic [31:0] value;

        assign select_a = write_a && write_a_index == index;
        assign select_b = write_b && write_b_index == index;

        clock_gate u_clock_gate (
            .clk       (clk),
            .enable    (select_a | select_b),
            .scan_en   (scan_en),
            .gated_clk (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= select_a ? write_a_data : write_b_data;
            end
        end

        assign registers[index] = value;
    end

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------

    assign read_1_data = registers[read_1_index];
    assign read_2_data = registers[read_2_index];

endmodule
