// ============================================================================
// chain_check_tb.sv      Chain description against the netlist's flops
// ============================================================================

module chain_check_tb;

    timeunit      1ns;
    timeprecision 1ps;

    localparam realtime    SCAN_PERIOD    = 40ns;
    localparam realtime    PULSE_RISE     = 10ns;
    localparam realtime    PULSE_FALL     = 30ns;
    localparam realtime    DRIVE_TIME     = 20ns;
    localparam logic [3:0] TAP_SCAN_MODE  = 4'h8;
    localparam logic [3:0] TAP_IR_CAPTURE = 4'b0101;
    localparam int         ADDRESS_BITS   = 10;
    localparam int         PRINT_LIMIT    = 20;

    // ========================================================================
    // Pins and chip
    // ========================================================================

    logic        clk      = 1'b0;
    logic        rst_n    = 1'b0;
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

    // spi_sck takes clk, so that both segments of chain 6 shift together
    chimes_chip dut (
        .in_port   (in_port),
        .in_clk    (in_clk),
        .spi_sck   (clk),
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

    `include "chain_cells.svh"

    // ========================================================================
    // Load and compare
    // ========================================================================

    int compared;
    int mismatches;

    // The include gives the position whose bit each cycle drives, from the
    // edges and latch levels along each chain. Scan inputs change between
    // the rising and the falling edge, as in the program, and the load ends
    // with one more rising edge, after which the flops are compared.
    task automatic load(input int bit_index, input bit inverted);
        int position;
        for (int cycle = 0; cycle < LOAD_CYCLES; cycle++) begin
            #(PULSE_RISE);
            clk = 1'b1;
            #(DRIVE_TIME - PULSE_RISE);
            for (int chain = 0; chain < CHAINS; chain++) begin
                position = driven_position(chain, cycle);
                in_port[chain] = (position < 0) ? 1'b0 : position[bit_index] ^ inverted;
            end
            #(PULSE_FALL - DRIVE_TIME);
            clk = 1'b0;
            #(SCAN_PERIOD - PULSE_FALL);
        end
        #(PULSE_RISE);
        clk = 1'b1;
        #(DRIVE_TIME - PULSE_RISE);
    endtask

    task automatic end_load();
        #(PULSE_FALL - DRIVE_TIME);
        clk = 1'b0;
        #(SCAN_PERIOD - PULSE_FALL);
    endtask

    function automatic void compare_cell(input int chain, input int position, input string name, input logic q,
                                         input int bit_index, input bit inverted);
        logic expected;
        expected = position[bit_index] ^ inverted;
        compared++;
        if (q !== expected) begin
            mismatches++;
            if (mismatches <= PRINT_LIMIT) begin
                $display("mismatch  load %0d%s  chain %0d  position %0d  %s  Q %b  expected %b",
                         bit_index, inverted ? " inverted" : "", chain, position, name, q, expected);
            end
        end
    endfunction

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        logic [3:0] captured_ir;

        $timeformat(-9, 2, " ns", 0);
        compared   = 0;
        mismatches = 0;
        list_lockups();

        // The supervisor holds por_n low for 200 ns
        #300ns;
        jtag.power_on_reset();
        #(SCAN_PERIOD);
        rst_n = 1'b1;
        #(SCAN_PERIOD);

        jtag.idle(1);
        jtag.shift_ir(TAP_SCAN_MODE, captured_ir);
        if (captured_ir !== TAP_IR_CAPTURE) $fatal(1, "CHAIN CHECK FAIL: Capture-IR gives %04b", captured_ir);
        #(SCAN_PERIOD);
        scan_en = 1'b1;

        for (int loads = 0; loads < 2 * ADDRESS_BITS; loads++) begin
            int  bit_index;
            bit  inverted;
            int  previous;
            bit_index = loads % ADDRESS_BITS;
            inverted  = loads >= ADDRESS_BITS;
            previous  = mismatches;
            load(bit_index, inverted);
            compare_cells(bit_index, inverted);
            end_load();
            $display("load %2d  bit %0d%s  mismatches %0d", loads, bit_index, inverted ? " inverted" : "", mismatches - previous);
        end

        $display("compared %0d flop values, %0d mismatches", compared, mismatches);
        if (mismatches != 0) $fatal(1, "CHAIN CHECK FAIL: %0d mismatches", mismatches);
        $display("CHAIN CHECK PASS");
        $finish;
    end

endmodule
