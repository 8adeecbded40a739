// ============================================================================
// scan_shift_tb.sv      Scan shift through all chains of the netlist
// ============================================================================

module scan_shift_tb;

    timeunit      1ns;
    timeprecision 1ps;

    localparam realtime    SCAN_PERIOD    = 40ns;
    localparam int         CHAINS         = 8;
    localparam logic [3:0] TAP_SCAN_MODE  = 4'h8;
    localparam logic [3:0] TAP_IR_CAPTURE = 4'b0101;

    // Lags up to the longest expected chain plus this margin are searched,
    // and every lag is judged over the same number of samples
    localparam int LAG_MARGIN     = 64;
    localparam int COMPARE_CYCLES = 256;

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

    // The SPI domain is scanned on spi_sck, which takes clk itself to stay
    // in phase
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

    always #(SCAN_PERIOD / 2) clk = ~clk;

    // ========================================================================
    // Chain lengths
    // ========================================================================

    // Every flop costs exactly one shift cycle, so a chain's length in
    // cycles is its flop count
    int flop_count [CHAINS];
    int longest;

    task automatic read_lengths();
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("scan_flops_%0d=%%d", chain), flop_count[chain])) begin
                $fatal(1, "SCAN FAIL: no +scan_flops_%0d", chain);
            end
            if (flop_count[chain] > longest) longest = flop_count[chain];
        end
        if ($test$plusargs($sformatf("scan_flops_%0d=", CHAINS))) begin
            $fatal(1, "SCAN FAIL: more than %0d chains listed, and only %0d scan pins", CHAINS, CHAINS);
        end
    endtask

    // ========================================================================
    // Shift
    // ========================================================================

    logic [CHAINS-1:0] driven  [$];
    logic [CHAINS-1:0] sampled [$];

    // in_port changes a quarter period after the rising edge and out_port
    // is sampled a quarter period before the next one
    task automatic shift(input int cycles);
        logic [CHAINS-1:0] value;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk);
            #(SCAN_PERIOD / 4);
            value = CHAINS'($urandom());
            in_port[CHAINS-1:0] = value;
            driven.push_back(value);
            #(SCAN_PERIOD / 2);
            sampled.push_back(out_port[CHAINS-1:0]);
        end
    endtask

    // The lag at which every sample equals the bit driven that many cycles
    // before, or -1 where no lag or more than one lag fits
    function automatic int seen_length(input int chain, input int lag_limit);
        int found = -1;
        for (int lag = 1; lag <= lag_limit; lag++) begin
            bit fits = 1'b1;
            for (int cycle = lag_limit; cycle < lag_limit + COMPARE_CYCLES; cycle++) begin
                if (sampled[cycle][chain] !== driven[cycle - lag][chain]) fits = 1'b0;
            end
            if (fits) found = (found == -1) ? lag : -2;
        end
        return (found < 0) ? -1 : found;
    endfunction

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        int         lag_limit;
        int         length;
        int         failures;
        logic [3:0] captured_ir;

        $timeformat(-9, 2, " ns", 0);
        void'($urandom(7));
        read_lengths();
        lag_limit = longest + LAG_MARGIN;
        failures  = 0;

        // The supervisor holds por_n low for 200 ns, which resets the TAP
        #300ns;
        jtag.power_on_reset();
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Test mode holds with tck stopped in Run-Test/Idle
        jtag.idle(1);
        jtag.shift_ir(TAP_SCAN_MODE, captured_ir);
        if (captured_ir !== TAP_IR_CAPTURE) $fatal(1, "SCAN FAIL: Capture-IR gives %04b", captured_ir);
        @(negedge clk);
        scan_en = 1'b1;

        shift(lag_limit + COMPARE_CYCLES);

        for (int chain = 0; chain < CHAINS; chain++) begin
            length = seen_length(chain, lag_limit);
            if (length == flop_count[chain]) begin
                $display("chain %0d  PASS  length %0d  flops %0d", chain, length, flop_count[chain]);
            end else begin
                failures++;
                if (length < 0) begin
                    $display("chain %0d  FAIL  no single length up to %0d  flops %0d", chain, lag_limit, flop_count[chain]);
                end else begin
                    $display("chain %0d  FAIL  length %0d  flops %0d", chain, length, flop_count[chain]);
                end
            end
        end

        if (failures != 0) $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
        $display("SCAN PASS");
        $finish;
    end

endmodule
