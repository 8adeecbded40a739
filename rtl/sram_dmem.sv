// ============================================================================
// sram_dmem.sv      Data SRAM, 512 x 32, with capture and BIST
// ============================================================================

module sram_dmem (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [3:0]  byte_enable,
    input  logic [31:0] write_data,
    input  logic        capture_load,
    input  logic        capture_port,
    output logic [31:0] load_data,
    output logic [31:0] port_data,

    input  logic        bist_active,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic        bist_data,
    input  logic        bist_clear,
    input  logic [8:0]  bist_addr,
    output logic        bist_fail
);

    logic [31:0] macro_dout;
    logic [31:0] write_mask;
    logic        bist_capture;
    logic        bist_check;
    logic        bist_expect_capture;
    logic        bist_expect_check;

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    assign write_mask = {{8{byte_enable[3]}}, {8{byte_enable[2]}}, {8{byte_enable[1]}}, {8{byte_enable[0]}}};

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable & ~bist_active),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (write_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_active),
        .A_BIST_MEN  (bist_write | bist_read),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({32{bist_data}}),
        .A_BIST_BM   ({32{1'b1}})
    );

    // ------------------------------------------------------------------------
    // Capture registers at the macro pins
    // ------------------------------------------------------------------------

    // The load register and the port register are kept apart so that a port
    // read while a load waits under stall leaves the load's data in place.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_data <= '0;
        end else if (capture_load) begin
            load_data <= macro_dout;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_data <= '0;
        end else if (capture_port || bist_capture) begin
            port_data <= macro_dout;
        end
    end

    // ------------------------------------------------------------------------
    // BIST compare
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_capture        <= 1'b0;
            bist_check          <= 1'b0;
            bist_expect_capture <= 1'b0;
            bist_expect_check   <= 1'b0;
        end else begin
            bist_capture        <= bist_read;
            bist_check          <= bist_capture;
            bist_expect_capture <= bist_data;
            bist_expect_check   <= bist_expect_capture;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (bist_check && port_data != {32{bist_expect_check}}) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
