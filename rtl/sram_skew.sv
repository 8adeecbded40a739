// ============================================================================
// sram_skew.sv      Two-port 256x32 skew macro with BIST compare
// ============================================================================

module sram_skew (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data,
    input  logic        bist_active,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic        bist_data,
    input  logic        bist_clear,
    input  logic [8:0]  bist_addr,
    output logic        bist_fail
);

    logic [31:0] macro_dout;
    logic [31:0] unused_port_a_dout;
    logic        bist_write_here;
    logic        bist_read_here;
    logic        bist_read_delayed;
    logic        bist_compare;
    logic        bist_expect_delayed;
    logic        bist_expect;

    assign bist_write_here = bist_write & ~bist_addr[8];
    assign bist_read_here  = bist_read & ~bist_addr[8];

    // ------------------------------------------------------------------------
    // Macro: port A writes, port B reads
    // ------------------------------------------------------------------------

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write_enable & ~bist_active),
        .A_WEN       (write_enable & ~bist_active),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_port_a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_active),
        .A_BIST_MEN  (bist_write_here),
        .A_BIST_WEN  (bist_write_here),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_addr[7:0]),
        .A_BIST_DIN  ({32{bist_data}}),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (read_enable & ~bist_active),
        .B_WEN       (1'b0),
        .B_REN       (read_enable & ~bist_active),
        .B_ADDR      (read_address),
        .B_DIN       ({32{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_dout),
        .B_BM        ({32{1'b0}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_active),
        .B_BIST_MEN  (bist_read_here),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_read_here),
        .B_BIST_ADDR (bist_addr[7:0]),
        .B_BIST_DIN  ({32{1'b0}}),
        .B_BIST_BM   ({32{1'b0}})
    );

    // ------------------------------------------------------------------------
    // Read register at the macro pins
    // ------------------------------------------------------------------------

    // Loaded every cycle, so that nothing but the flop follows DOUT.
    always_ff @(posedge clk) begin
        read_data <= macro_dout;
    end

    // ------------------------------------------------------------------------
    // BIST compare, one cycle after the read register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_read_delayed <= 1'b0;
            bist_compare      <= 1'b0;
        end else begin
            bist_read_delayed <= bist_active & bist_read_here;
            bist_compare      <= bist_read_delayed;
        end
    end

    always_ff @(posedge clk) begin
        bist_expect_delayed <= bist_data;
        bist_expect         <= bist_expect_delayed;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (bist_compare && (read_data != {32{bist_expect}})) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
