// ============================================================================
// bist_netlist_tb.sv      March C- BIST of the netlist through the TAP
// ============================================================================

module bist_netlist_tb;

    timeunit      1ns;
    timeprecision 1ps;

    localparam realtime     CLOCK_PERIOD    = 8.51ns;
    localparam logic [3:0]  TAP_BIST_RUN    = 4'h9;
    localparam logic [3:0]  TAP_BIST_STATUS = 4'hA;
    localparam logic [3:0]  TAP_IR_CAPTURE  = 4'b0101;
    localparam logic [11:0] ALL_PASS        = 12'hFFF;
    localparam int          STATUS_BITS     = 13;

    // The specification's limit for the BIST on the final netlist, and the
    // ten March C- operations on each of 512 addresses, below which the
    // engine cannot have run its elements
    localparam int          CYCLE_LIMIT     = 50000;
    localparam int          MARCH_CYCLES    = 5120;

    localparam string       MACRO_NAMES [12] = '{
        "cpu0 imem", "cpu0 dmem", "skew0 data", "skew0 addr",
        "cpu1 imem", "cpu1 dmem", "skew1 data", "skew1 addr",
        "cpu2 imem", "cpu2 dmem", "skew2 data", "skew2 addr"
    };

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

    // Stuck cell for the fault run
`ifdef BIST_STUCK_MACRO
    stuck_bit #(.MACRO(`BIST_STUCK_MACRO)) stuck ();
`endif

    // ========================================================================
    // Cycle count
    // ========================================================================

    // The BIST starts at the tck edge that enters Run-Test/Idle, and done is
    // seen at the tck edge of Capture-DR
    longint cycle          = 0;
    longint tck_rise_cycle = 0;
    longint capture_cycle  = 0;

    always @(posedge clk) cycle++;

    always @(posedge tck) begin
        tck_rise_cycle = cycle;
        if (jtag.capturing) capture_cycle = cycle;
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        logic [3:0]  captured_ir;
        logic [63:0] captured;
        longint      start_cycle;
        longint      bist_cycles;

        $timeformat(-9, 2, " ns", 0);

        // Chip and TAP reset together, held past the supervisor's 200 ns
        #300ns;
        jtag.power_on_reset();
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (8) @(negedge clk);
        jtag.idle(1);

        jtag.shift_ir(TAP_BIST_RUN, captured_ir);
        start_cycle = tck_rise_cycle;
        if (captured_ir !== TAP_IR_CAPTURE) $fatal(1, "BIST FAIL: Capture-IR gives %04b", captured_ir);

        // Poll until done
        jtag.shift_ir(TAP_BIST_STATUS, captured_ir);
        do begin
            jtag.shift_dr(64'h0, STATUS_BITS, captured);
            if (cycle - start_cycle > CYCLE_LIMIT) begin
                $fatal(1, "BIST FAIL: not done after %0d cycles, status %04h", cycle - start_cycle, captured[12:0]);
            end
        end while (captured[12] !== 1'b1);

        bist_cycles = capture_cycle - start_cycle;
        $display("FIGURE bist_cycles %0d", bist_cycles);
        $display("pass bits %03h, expected %03h", captured[11:0], ALL_PASS);
        for (int macro = 0; macro < 12; macro++) begin
            if (captured[macro] !== 1'b1) $display("macro %0d (%s) pass bit %b", macro, MACRO_NAMES[macro], captured[macro]);
        end
        if (bist_cycles >= CYCLE_LIMIT) $fatal(1, "BIST FAIL: %0d cycles, limit %0d", bist_cycles, CYCLE_LIMIT);
        if (bist_cycles < MARCH_CYCLES) $fatal(1, "BIST FAIL: done after %0d cycles, March C- takes %0d", bist_cycles, MARCH_CYCLES);
        if (captured[11:0] !== ALL_PASS) $fatal(1, "BIST FAIL: pass bits %03h, expected %03h", captured[11:0], ALL_PASS);

        // Status holds until the next start
        jtag.shift_dr(64'h0, STATUS_BITS, captured);
        if (captured[12:0] !== {1'b1, ALL_PASS}) $fatal(1, "BIST FAIL: status %04h read again", captured[12:0]);

        $display("BIST PASS");
        $finish;
    end

endmodule
