// ============================================================================
// sram_imem.sv      Instruction SRAM, 512 x 64, with capture and BIST
// ============================================================================

module sram_imem (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic        write_half,
    input  logic [31:0] write_data,
    input  logic        capture,
    input  logic        capture_half,
    output logic [31:0] read_word,

    input  logic        bist_active,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic        bist_data,
    input  logic        bist_clear,
    input  logic [8:0]  bist_addr,
    output logic        bist_fail
);

    logic [63:0] macro_dout;
    logic [63:0] write_mask;
    logic [63:0] read_data;
    logic        read_half;
    logic        bist_capture;
    logic        bist_check;
    logic        bist_expect_capture;
    logic        bist_expect_check;

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    assign write_mask = write_half ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable & ~bist_active),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       ({write_data, write_data}),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (write_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_active),
        .A_BIST_MEN  (bist_write | bist_read),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({64{bist_data}}),
        .A_BIST_BM   ({64{1'b1}})
    );

    // ------------------------------------------------------------------------
    // Capture register at the macro pins and word select
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else if (capture || bist_capture) begin
            read_data <= macro_dout;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_half <= 1'b0;
        end else if (capture) begin
            read_half <= capture_half;
        end
    end

    assign read_word = read_half ? read_data[63:32] : read_data[31:0];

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
        end else if (bist_check && read_data != {64{bist_expect_check}}) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
