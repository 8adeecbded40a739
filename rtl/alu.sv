// ============================================================================
// alu.sv      RV32 integer operations and branch compare
// ============================================================================

module alu (
    input  logic [2:0]  operation,
    input  logic        subtract,
    input  logic        arithmetic,
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    output logic [31:0] result,
    output logic [31:0] sum,
    output logic        equal,
    output logic        less,
    output logic        less_unsigned
);

    logic [32:0] full_sum;
    logic [31:0] shift_input;
    logic [31:0] shift_output;
    logic [31:0] shifted;
    logic [31:0] operand_reversed;
    logic [31:0] shifted_reversed;
    logic        shift_left;
    logic        shift_fill;

    // ------------------------------------------------------------------------
    // Adder and compare
    // ------------------------------------------------------------------------

    assign full_sum      = {1'b0, operand_a} + {1'b0, operand_b ^ {32{subtract}}} + {32'd0, subtract};
    assign sum           = full_sum[31:0];
    assign equal         = operand_a == operand_b;
    assign less_unsigned = ~full_sum[32];
    assign less          = (operand_a[31] ^ operand_b[31]) ? operand_a[31] : full_sum[31];

    // ------------------------------------------------------------------------
    // Shifter
    // ------------------------------------------------------------------------

    // Left shifts run through the right shifter on bit-reversed data.
    always_comb begin
        for (int index = 0; index < 32; index++) begin
            operand_reversed[index] = operand_a[31 - index];
            shifted_reversed[index] = shifted[31 - index];
        end
    end

    assign shift_left   = operation == 3'b001;
    assign shift_input  = shift_left ? operand_reversed : operand_a;
    assign shift_fill   = arithmetic & ~shift_left & operand_a[31];
    assign shifted      = 32'($signed({shift_fill, shift_input}) >>> operand_b[4:0]);
    assign shift_output = shift_left ? shifted_reversed : shifted;

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    always_comb begin
        case (operation)
            3'b000:  result = full_sum[31:0];
            3'b010:  result = {31'd0, less};
            3'b011:  result = {31'd0, less_unsigned};
            3'b100:  result = operand_a ^ operand_b;
            3'b110:  result = operand_a | operand_b;
            3'b111:  result = operand_a & operand_b;
            default: result = shift_output;
        endcase
    end

endmodule
