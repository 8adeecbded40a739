// ============================================================================
// xcheck_tb.sv      Four-state check of the chip outputs after reset
// ============================================================================

module xcheck_tb;

    timeunit      1ns;
    timeprecision 1ps;

    localparam realtime CLOCK_PERIOD   = 8.51ns;
    localparam realtime TAP_RESET_TIME = 50ns;

    // The supervisor model holds por_n low for its first 200 ns, so rst_n
    // is held until well past that
    localparam int RESET_CYCLES  = 40;
    localparam int SETTLE_CYCLES = 8;
    localparam int CHECK_CYCLES  = 64;

    // ========================================================================
    // Pins and chip
    // ========================================================================

    logic        clk      = 1'b0;
    logic        rst_n    = 1'b0;
    logic        trst_n   = 1'b0;
    logic        tck      = 1'b0;
    logic        tms      = 1'b1;
    logic        tdi      = 1'b1;
    logic        spi_sck  = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic        scan_en  = 1'b0;
    logic [15:0] in_port  = 16'h0000;

    wire         in_clk;
    wire         spi_miso;
    wire  [15:0] out_port;
    wire         out_valid;
    wire         out_clk;
    wire         fault_n;
    wire         tdo;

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

    always #(CLOCK_PERIOD / 2) clk = ~clk;

    // ========================================================================
    // Checks
    // ========================================================================

    localparam int REPORT_LIMIT = 16;

    int errors = 0;

    task automatic report(input string message);
        if (errors < REPORT_LIMIT) $error("%s at %0t", message, $realtime);
        errors++;
    endtask

    task automatic expect_known(input string name, input logic value);
        if ($isunknown(value)) report($sformatf("%s is %b", name, value));
    endtask

    // tdo has no pull-up here, so it floats exactly while its enable is
    // low, as it must be with the TAP in Test-Logic-Reset. An unknown
    // enable shows as x on the pin.
    task automatic check_outputs();
        expect_known("fault_n", fault_n);
        expect_known("out_valid", out_valid);
        expect_known("out_clk", out_clk);
        expect_known("in_clk", in_clk);
        expect_known("spi_miso", spi_miso);
        if (tdo !== 1'bz) report($sformatf("tdo is %b, not released", tdo));
        if (out_port !== 16'h0000) report($sformatf("out_port is %h, not 0", out_port));
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        $timeformat(-9, 2, " ns", 0);
        #(TAP_RESET_TIME);
        trst_n = 1'b1;

        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge clk);

        // Both phases of every cycle, away from the edges
        repeat (CHECK_CYCLES) begin
            @(posedge clk);
            #(CLOCK_PERIOD / 4);
            check_outputs();
            @(negedge clk);
            #(CLOCK_PERIOD / 4);
            check_outputs();
        end

        if (errors != 0) begin
            $fatal(1, "XCHECK FAIL: %0d unknown or wrong output samples after reset", errors);
        end
        $display("XCHECK PASS");
        $finish;
    end

endmodule
