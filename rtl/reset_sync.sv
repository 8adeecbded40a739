// ============================================================================
// reset_sync.sv      Chip reset synchronizer with test-mode bypass
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic por_n,
    input  logic test_mode,
    output logic chip_rst_n
);

    logic       request_n;
    logic [1:0] stages;

    assign request_n = rst_n & por_n;

    always_ff @(posedge clk or negedge request_n) begin
        if (!request_n) begin
            stages <= 2'b00;
        end else begin
            stages <= {stages[0], 1'b1};
        end
    end

    // Scan needs every asynchronous reset under pin control
    assign chip_rst_n = test_mode ? rst_n : stages[1];

endmodule
