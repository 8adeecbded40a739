// ============================================================================
// test_access_tb.sv      Unit testbench of the TAP and the BIST engine
// ============================================================================

module test_access_tb;

    timeunit      1ns;
    timeprecision 1ps;

    localparam realtime    PERIOD      = 8.5106ns;
    localparam logic [3:0] IDCODE      = 4'h1;
    localparam logic [3:0] SCAN_MODE   = 4'h8;
    localparam logic [3:0] BIST_RUN    = 4'h9;
    localparam logic [3:0] BIST_STATUS = 4'hA;
    localparam logic [3:0] BYPASS      = 4'hF;

    localparam logic [31:0] ID_VALUE   = 32'h5CE3_1001;

    logic        clk;
    logic        rst_n;
    logic        por_n;
    logic        tck;
    logic        tms;
    logic        tdi;
    logic        trst_n;
    logic        tdo;
    logic        tdo_enable;
    wire         tdo_pin;
    logic        test_mode;
    logic        bist_start_toggle;
    logic        bist_busy;
    logic        bist_done;
    logic [11:0] bist_pass;
    logic        bist_active;
    logic        bist_write;
    logic        bist_read;
    logic        bist_data;
    logic        bist_clear;
    logic [8:0]  bist_addr;
    logic [11:0] bist_fail;
    logic [31:0] dmem_load;
    logic [31:0] dmem_port;
    logic [31:0] imem_read;

    int errors = 0;

    // ------------------------------------------------------------------------
    // Design under test and its surroundings
    // ------------------------------------------------------------------------

    // tdo has a pull-up on the board
    assign tdo_pin = tdo_enable ? tdo : 1'b1;

    jtag_master u_jtag (
        .tck    (tck),
        .tms    (tms),
        .tdi    (tdi),
        .trst_n (trst_n),
        .tdo    (tdo_pin)
    );

    tap u_tap (
        .tck               (tck),
        .trst_n            (trst_n),
        .por_n             (por_n),
        .tms               (tms),
        .tdi               (tdi),
        .tdo               (tdo),
        .tdo_enable        (tdo_enable),
        .test_mode         (test_mode),
        .bist_start_toggle (bist_start_toggle),
        .bist_done         (bist_done),
        .bist_pass         (bist_pass)
    );

    bist u_bist (
        .clk          (clk),
        .rst_n        (rst_n),
        .start_toggle (bist_start_toggle),
        .busy         (bist_busy),
        .done         (bist_done),
        .pass         (bist_pass),
        .bist_active  (bist_active),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_addr    (bist_addr),
        .bist_fail    (bist_fail)
    );

    // Macros 0 and 1 (core 0) are the real wrappers with the kit's models
    sram_imem u_imem (
        .clk          (clk),
        .rst_n        (rst_n),
        .enable       (1'b0),
        .write        (1'b0),
        .address      (9'd0),
        .write_half   (1'b0),
        .write_data   (32'd0),
        .capture      (1'b0),
        .capture_half (1'b0),
        .read_word    (imem_read),
        .bist_active  (bist_active),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_addr    (bist_addr),
        .bist_fail    (bist_fail[0])
    );

    sram_dmem u_dmem (
        .clk          (clk),
        .rst_n        (rst_n),
        .enable       (1'b0),
        .write        (1'b0),
        .address      (9'd0),
        .byte_enable  (4'b0000),
        .write_data   (32'd0),
        .capture_load (1'b0),
        .capture_port (1'b0),
        .load_data    (dmem_load),
        .port_data    (dmem_port),
        .bist_active  (bist_active),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_addr    (bist_addr),
        .bist_fail    (bist_fail[1])
    );

    for (genvar macro = 0; macro < 12; macro++) begin : g_macro
        if (macro > 1) begin : g_model
            bist_memory_model #(
                .WORDS ((macro % 4 >= 2) ? 256 : 512)
            ) u_model (
                .clk         (clk),
                .rst_n       (rst_n),
                .bist_active (bist_active),
                .bist_write  (bist_write),
                .bist_read   (bist_read),
                .bist_data   (bist_data),
                .bist_clear  (bist_clear),
                .bist_addr   (bist_addr),
                .bist_fail   (bist_fail[macro])
            );
        end
    end

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2) clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // BIST bus rules and run length
    // ------------------------------------------------------------------------

    logic active_before;
    logic operation_before;
    int   busy_cycles;
    int   last_run_cycles;
    int   starts_seen;
    logic busy_before;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_before    <= 1'b0;
            operation_before <= 1'b0;
            busy_before      <= 1'b0;
            busy_cycles      <= 0;
        end else begin
            active_before    <= bist_active;
            operation_before <= bist_write | bist_read;
            busy_before      <= bist_busy;
            if ((bist_active != active_before) && (operation_before || bist_write || bist_read)) begin
                $error("bist_active changed next to an operation");
                errors++;
            end
            if ((bist_write || bist_read) && !bist_active) begin
                $error("BIST operation without bist_active");
                errors++;
            end
            if (bist_write && bist_read) begin
                $error("BIST read and write in one cycle");
                errors++;
            end
            if (bist_busy && !busy_before) begin
                starts_seen++;
            end
            if (bist_busy) begin
                busy_cycles <= busy_cycles + 1;
            end else if (busy_before) begin
                last_run_cycles = busy_cycles;
                busy_cycles <= 0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    task automatic expect_value(string label, logic [63:0] seen, logic [63:0] expected);
        if (seen !== expected) begin
            $error("%s: %h, expected %h", label, seen, expected);
            errors++;
        end
    endtask

    task automatic load_ir(logic [3:0] code);
        logic [3:0] captured;
        u_jtag.shift_ir(code, captured);
        expect_value("Capture-IR", 64'(captured), 64'h5);
    endtask

    task automatic read_dr(int length, output logic [63:0] captured);
        u_jtag.shift_dr(64'd0, length, captured);
    endtask

    task automatic wait_bist_end();
        repeat (4) @(posedge clk);
        while (bist_busy) @(posedge clk);
        repeat (2) @(posedge clk);
    endtask

    task automatic read_status(output logic [12:0] status);
        logic [63:0] captured;
        load_ir(BIST_STATUS);
        read_dr(13, captured);
        status = captured[12:0];
    endtask

    task automatic set_faults(int kind [12], int address [12]);
        // Only the models take faults; macros 0 and 1 are the kit's
        g_macro[2].g_model.u_model.fault_kind     = kind[2];
        g_macro[2].g_model.u_model.fault_address  = address[2];
        g_macro[3].g_model.u_model.fault_kind     = kind[3];
        g_macro[3].g_model.u_model.fault_address  = address[3];
        g_macro[4].g_model.u_model.fault_kind     = kind[4];
        g_macro[4].g_model.u_model.fault_address  = address[4];
        g_macro[5].g_model.u_model.fault_kind     = kind[5];
        g_macro[5].g_model.u_model.fault_address  = address[5];
        g_macro[6].g_model.u_model.fault_kind     = kind[6];
        g_macro[6].g_model.u_model.fault_address  = address[6];
        g_macro[7].g_model.u_model.fault_kind     = kind[7];
        g_macro[7].g_model.u_model.fault_address  = address[7];
        g_macro[8].g_model.u_model.fault_kind     = kind[8];
        g_macro[8].g_model.u_model.fault_address  = address[8];
        g_macro[9].g_model.u_model.fault_kind     = kind[9];
        g_macro[9].g_model.u_model.fault_address  = address[9];
        g_macro[10].g_model.u_model.fault_kind    = kind[10];
        g_macro[10].g_model.u_model.fault_address = address[10];
        g_macro[11].g_model.u_model.fault_kind    = kind[11];
        g_macro[11].g_model.u_model.fault_address = address[11];
    endtask

    task automatic chip_reset();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [63:0] captured;
        logic [12:0] status;
        int          starts_before;
        int          no_faults [12];
        int          kinds [12];
        int          addresses [12];

        no_faults = '{default: 0};
        kinds     = '{0, 0, 2, 3, 0, 4, 1, 2, 0, 3, 4, 1};
        addresses = '{0, 0, 255, 17, 0, 300, 200, 100, 0, 254, 7, 256};
        rst_n = 1'b0;
        por_n = 1'b0;
        #100ns;
        por_n = 1'b1;
        #50ns;
        @(negedge clk);
        rst_n = 1'b1;

        u_jtag.reset_by_trst(30ns);

        // From a random start state trst_n, low since time zero, gives no
        // reset edge, so such runs reset the TAP by TMS as well
        if ($test$plusargs("random_start")) begin
            u_jtag.reset_by_tms();
            u_jtag.outside_shift_driven = 0;
        end

        // IDCODE after reset, without loading the instruction
        u_jtag.idle(2);
        read_dr(32, captured);
        expect_value("IDCODE after reset", captured[31:0], ID_VALUE);
        load_ir(IDCODE);
        read_dr(32, captured);
        expect_value("IDCODE", captured[31:0], ID_VALUE);

        // BYPASS, and an unassigned code acting as BYPASS
        load_ir(BYPASS);
        u_jtag.shift_dr(64'hA5, 9, captured);
        expect_value("BYPASS", captured[8:0], {8'hA5, 1'b0});
        load_ir(4'h3);
        u_jtag.shift_dr(64'h3C, 9, captured);
        expect_value("code 3 as BYPASS", captured[8:0], {8'h3C, 1'b0});

        // SCAN_MODE holds test_mode while it is the instruction
        load_ir(SCAN_MODE);
        expect_value("test_mode under SCAN_MODE", 64'(test_mode), 64'd1);
        u_jtag.shift_dr(64'h1, 2, captured);
        expect_value("SCAN_MODE bypass", captured[1:0], 2'b10);
        chip_reset();
        expect_value("test_mode after a chip reset", 64'(test_mode), 64'd1);
        load_ir(BYPASS);
        expect_value("test_mode after BYPASS", 64'(test_mode), 64'd0);
        load_ir(SCAN_MODE);
        u_jtag.reset_by_tms();
        expect_value("test_mode after five TMS", 64'(test_mode), 64'd0);
        u_jtag.idle(1);
        read_dr(32, captured);
        expect_value("IDCODE after TMS reset", captured[31:0], ID_VALUE);
        load_ir(SCAN_MODE);
        u_jtag.reset_by_trst(30ns);
        expect_value("test_mode after trst_n", 64'(test_mode), 64'd0);

        // Status before any run
        read_status(status);
        expect_value("BIST_STATUS before a run", 64'(status), 64'd0);

        // A clean run
        starts_before = starts_seen;
        load_ir(BIST_RUN);
        wait_bist_end();
        expect_value("BIST starts", 64'(starts_seen - starts_before), 64'd1);
        $display("BIST run took %0d cycles", last_run_cycles);
        if (last_run_cycles >= 6000) begin
            $error("BIST run longer than 6,000 cycles");
            errors++;
        end
        read_status(status);
        expect_value("BIST_STATUS clean", 64'(status), 64'h1FFF);

        // Faults in nine macros
        set_faults(kinds, addresses);
        load_ir(BIST_RUN);
        wait_bist_end();
        read_status(status);
        // Macro 11 has its fault at address 256, outside its 256 words
        expect_value("BIST_STATUS with faults", 64'(status), 64'h1913);

        // Another start from Update-DR, with the faults removed
        set_faults(no_faults, addresses);
        load_ir(BIST_RUN);
        wait_bist_end();
        starts_before = starts_seen;
        u_jtag.shift_dr(64'd0, 1, captured);
        wait_bist_end();
        expect_value("BIST start from Update-DR", 64'(starts_seen - starts_before), 64'd1);
        read_status(status);
        expect_value("BIST_STATUS after fault removal", 64'(status), 64'h1FFF);

        // Chip reset during a run: done and pass are gone, nothing restarts
        load_ir(BIST_RUN);
        repeat (1000) @(posedge clk);
        expect_value("busy during a run", 64'(bist_busy), 64'd1);
        chip_reset();
        expect_value("busy after chip reset", 64'(bist_busy), 64'd0);
        expect_value("bist_active after chip reset", 64'(bist_active), 64'd0);
        starts_before = starts_seen;
        repeat (100) @(posedge clk);
        expect_value("starts after chip reset", 64'(starts_seen - starts_before), 64'd0);
        read_status(status);
        expect_value("BIST_STATUS after chip reset", 64'(status), 64'd0);

        // TAP resets leave the start toggle alone
        starts_before = starts_seen;
        u_jtag.reset_by_trst(30ns);
        u_jtag.reset_by_tms();
        repeat (100) @(posedge clk);
        expect_value("starts after TAP reset", 64'(starts_seen - starts_before), 64'd0);

        // Power-on reset clears both sides
        por_n = 1'b0;
        rst_n = 1'b0;
        #100ns;
        por_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (100) @(posedge clk);
        expect_value("starts after power-on", 64'(starts_seen - starts_before), 64'd0);
        u_jtag.idle(2);
        read_dr(32, captured);
        expect_value("IDCODE after power-on", captured[31:0], ID_VALUE);

        if (u_jtag.outside_shift_driven != 0) begin
            $error("tdo driven outside the shift states %0d times", u_jtag.outside_shift_driven);
            errors++;
        end

        if (errors == 0) begin
            $display("TEST ACCESS PASS");
        end else begin
            $fatal(1, "TEST ACCESS FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        $fatal(1, "TEST ACCESS FAIL: watchdog");
    end

endmodule
