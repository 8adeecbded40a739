// ============================================================================
// idcode_netlist_tb.sv      IDCODE of the netlist through the TAP
// ============================================================================

module idcode_netlist_tb;

    timeunit      1ns;
    timeprecision 1ps;

    localparam realtime     CLOCK_PERIOD   = 8.51ns;
    localparam logic [3:0]  TAP_IDCODE     = 4'h1;
    localparam logic [3:0]  TAP_IR_CAPTURE = 4'b0101;
    localparam logic [31:0] EXPECTED       = `IDCODE_EXPECTED;
    localparam logic [31:0] FILL           = 32'hA5C3_5A3C;

    // ========================================================================
    // Pins and chip
    // ========================================================================

    logic        clk      = 1'b0;
    logic        rst_n    = 1'b0;
    logic        spi_sck  = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic        scan_en  = 1'b0;
    logic [15:0] in_port  = 16'h0000;

    wire         tck;
    wire         tms;
    wire         tdi;
    wire         trst_n;
    wire         tdo;
    wire         in_clk;
    wire         spi_miso;
    wire  [15:0] out_port;
    wire         out_valid;
    wire         out_clk;
    wire         fault_n;

    chimes_chip dut (
        .in_port   (in_port),
        .in_clk    (in_clk),
        .spi_sck   (spi_sck),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .out_port  (out_port),
        .out_valid (out_valid),
        .out_clk   (out_clk),
        .clk       (clk),
        .rst_n     (rst_n),
        .fault_n   (fault_n),
        .tck       (tck),
        .tms       (tms),
        .tdi       (tdi),
        .tdo       (tdo),
        .trst_n    (trst_n),
        .scan_en   (scan_en)
    );

    jtag_master jtag (
        .tck    (tck),
        .tms    (tms),
        .tdi    (tdi),
        .trst_n (trst_n),
        .tdo    (tdo)
    );

    always #(CLOCK_PERIOD / 2) clk = ~clk;

    // ========================================================================
    // Reads
    // ========================================================================

    // 64 bits are shifted, so the fill word must come back behind the 32
    // bits of IDCODE
    task automatic read_idcode(input string when);
        logic [63:0] captured;
        jtag.shift_dr({32'h0, FILL}, 64, captured);
        $display("IDCODE %s: %08h, expected %08h", when, captured[31:0], EXPECTED);
        if (captured[31:0] !== EXPECTED) $fatal(1, "IDCODE FAIL: %s reads %08h", when, captured[31:0]);
        if (captured[63:32] !== FILL) $fatal(1, "IDCODE FAIL: %s is not 32 bits long (%08h behind it)", when, captured[63:32]);
    endtask

    initial begin
        logic [3:0] captured_ir;

        // Chip and TAP reset together, held past the supervisor's 200 ns
        #300ns;
        jtag.power_on_reset();
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (8) @(negedge clk);
        jtag.idle(1);

        read_idcode("after reset");

        jtag.shift_ir(TAP_IDCODE, captured_ir);
        if (captured_ir !== TAP_IR_CAPTURE) $fatal(1, "IDCODE FAIL: Capture-IR gives %04b", captured_ir);
        read_idcode("after loading IDCODE");

        $display("version field %01h", EXPECTED[31:28]);
        $display("IDCODE PASS");
        $finish;
    end

endmodule
