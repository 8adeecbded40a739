// ============================================================================
// host_tb.sv      Unit testbench of the SPI host interface
// ============================================================================

module host_tb;

    timeunit      1ns;
    timeprecision 1ps;

    localparam realtime PERIOD = 8.5106ns;

    logic        clk;
    logic        rst_n;
    logic        test_mode;
    logic        spi_sck;
    logic        spi_cs_n;
    logic        spi_mosi;
    logic        spi_miso;
    logic        host_clear;
    logic [2:0]  host_run;
    logic        host_loading;
    logic        bist_busy;
    logic [15:0] lag_limit;
    logic [3:0]  supervisor_trim;
    logic [2:0]  inject;
    logic [3:0]  inject_reg;
    logic [4:0]  inject_bit;
    logic        mem_req;
    logic        mem_write;
    logic        mem_imem;
    logic [9:0]  mem_addr;
    logic [31:0] mem_wdata;
    logic [31:0] mem_rdata;
    logic [2:0]  live;
    logic        fail_safe;
    logic        reintegrating;
    logic [2:0]  halted;
    logic [15:0] failure_count;
    logic [15:0] reintegration_count;
    logic [31:0] released_count;

    int errors = 0;

    logic chip_rst_n;

    reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .por_n      (1'b1),
        .test_mode  (test_mode),
        .chip_rst_n (chip_rst_n)
    );

    host dut (
        .clk                 (clk),
        .rst_n               (chip_rst_n),
        .test_mode           (test_mode),
        .test_rst_n          (rst_n),
        .spi_sck             (spi_sck),
        .spi_cs_n            (spi_cs_n),
        .spi_mosi            (spi_mosi),
        .spi_miso            (spi_miso),
        .host_clear          (host_clear),
        .host_run            (host_run),
        .host_loading        (host_loading),
        .bist_busy           (bist_busy),
        .lag_limit           (lag_limit),
        .supervisor_trim     (supervisor_trim),
        .inject              (inject),
        .inject_reg          (inject_reg),
        .inject_bit          (inject_bit),
        .mem_req             (mem_req),
        .mem_write           (mem_write),
        .mem_imem            (mem_imem),
        .mem_addr            (mem_addr),
        .mem_wdata           (mem_wdata),
        .mem_rdata           (mem_rdata),
        .live                (live),
        .fail_safe           (fail_safe),
        .reintegrating       (reintegrating),
        .halted              (halted),
        .failure_count       (failure_count),
        .reintegration_count (reintegration_count),
        .released_count      (released_count)
    );

    spi_master u_spi (
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2) clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Core memories behind the memory access port
    // ------------------------------------------------------------------------

    logic [31:0] imem [1024];
    logic [31:0] dmem [512];
    logic [31:0] read_stage;
    logic        read_pending;
    int          memory_writes;
    int          memory_requests_in_run;

    always @(posedge clk) begin
        if (mem_req) begin
            if (!host_loading) memory_requests_in_run++;
            if (mem_write) begin
                memory_writes++;
                if (mem_imem) imem[mem_addr] = mem_wdata;
                else dmem[mem_addr[8:0]] = mem_wdata;
            end
        end
        read_stage   <= (mem_imem ? imem[mem_addr] : dmem[mem_addr[8:0]]);
        read_pending <= mem_req && !mem_write;
        mem_rdata    <= read_pending ? read_stage : 32'hDEAD_BEEF;
    end

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    // spi_miso moves only right after rising spi_sck or as spi_cs_n ends a frame
    realtime sck_rise_time;

    always @(posedge spi_sck) begin
        sck_rise_time = $realtime;
    end

    always @(spi_miso) begin
        if (($realtime != sck_rise_time) && (spi_cs_n === 1'b0) && (rst_n === 1'b1)) begin
            $error("spi_miso changed away from a rising spi_sck edge");
            errors++;
        end
    end

    int   clear_cycles;
    int   inject_pulses [3];
    int   cycle;
    int   run_rise [3];
    logic [2:0] run_before;

    // Outputs are judged once the reset has acted
    always @(posedge clk) begin
        cycle++;
        run_before <= host_run;
        if (chip_rst_n) begin
            if (host_clear) clear_cycles++;
            for (int core = 0; core < 3; core++) begin
                if (inject[core]) inject_pulses[core]++;
                if (host_run[core] && !run_before[core]) run_rise[core] = cycle;
            end
            if (mem_req && !host_loading) begin
                $error("memory request while the cores run");
                errors++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    task automatic expect_value(string label, logic [31:0] seen, logic [31:0] expected);
        if (seen !== expected) begin
            $error("%s: %h, expected %h", label, seen, expected);
            errors++;
        end
    endtask

    // A write acts within the frame gap that follows it
    task automatic write(logic [15:0] address, logic [31:0] value);
        u_spi.write_word(address, value);
        #100ns;
    endtask

    task automatic read_check(string label, logic [15:0] address, logic [31:0] expected);
        logic [31:0] value;
        u_spi.read_word(address, value);
        expect_value(label, value, expected);
    endtask

    task automatic chip_reset(int length);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] words [$];
        logic [31:0] read_back [$];
        bit          bits [$];
        bit          received [$];
        int          clears_before;
        int          writes_before;
        realtime     write_end;
        int          latency;

        rst_n               = 1'b0;
        test_mode           = 1'b0;
        bist_busy           = 1'b0;
        live                = 3'b111;
        fail_safe           = 1'b0;
        reintegrating       = 1'b0;
        halted              = 3'b000;
        failure_count       = 16'd0;
        reintegration_count = 16'd0;
        released_count      = 32'd0;
        #(PERIOD * 4.5);
        @(negedge clk);
        rst_n = 1'b1;
        #50ns;

        // An empty frame: from a random start state the frame logic sees its
        // first reset edge only when spi_cs_n rises
        bits.delete();
        u_spi.frame(bits, received, 0);

        // Identifier and reset values
        read_check("ID", 16'h1000, 32'h4348_0001);
        read_check("CONTROL reset", 16'h1001, 32'd0);
        read_check("STAGGER reset", 16'h1002, 32'd0);
        read_check("LAG_LIMIT reset", 16'h1003, 32'd1024);
        read_check("TRIM reset", 16'h1004, 32'd8);
        read_check("STATUS reset", 16'h1008, 32'h7);
        expect_value("lag_limit output", 32'(lag_limit), 32'd1024);
        expect_value("trim output", 32'(supervisor_trim), 32'd8);

        // Settings
        write(16'h1002, 32'hFFFF_1403);
        read_check("STAGGER", 16'h1002, 32'h1403);
        write(16'h1003, 32'd100);
        read_check("LAG_LIMIT below 512", 16'h1003, 32'd512);
        write(16'h1003, 32'h0001_2345);
        read_check("LAG_LIMIT", 16'h1003, 32'h2345);
        expect_value("lag_limit output", 32'(lag_limit), 32'h2345);
        write(16'h1004, 32'hA);
        expect_value("trim output", 32'(supervisor_trim), 32'hA);
        test_mode = 1'b1;
        #1ns;
        expect_value("trim in test mode", 32'(supervisor_trim), 32'h8);
        test_mode = 1'b0;
        write(16'h1004, 32'h8);

        // Status and counters
        live                = 3'b101;
        fail_safe           = 1'b1;
        reintegrating       = 1'b1;
        halted              = 3'b010;
        failure_count       = 16'h1234;
        reintegration_count = 16'h0042;
        released_count      = 32'h89AB_CDEF;
        read_check("STATUS", 16'h1008, 32'h05D);
        read_check("FAILURES", 16'h1009, 32'h1234);
        read_check("REINTEGRATIONS", 16'h100A, 32'h0042);
        read_check("RELEASED", 16'h100B, 32'h89AB_CDEF);
        read_check("unused register", 16'h1006, 32'd0);
        read_check("unmapped address", 16'h2000, 32'd0);
        live          = 3'b111;
        fail_safe     = 1'b0;
        reintegrating = 1'b0;
        halted        = 3'b000;

        // Several registers in one frame
        u_spi.read_words(16'h1000, 5, read_back);
        expect_value("burst ID", read_back[0], 32'h4348_0001);
        expect_value("burst CONTROL", read_back[1], 32'd0);
        expect_value("burst STAGGER", read_back[2], 32'h1403);
        expect_value("burst LAG_LIMIT", read_back[3], 32'h2345);
        expect_value("burst TRIM", read_back[4], 32'h8);

        // Memory writes and reads in bursts
        words.delete();
        for (int index = 0; index < 16; index++) words.push_back($urandom);
        u_spi.write_words(16'h03F8, words);
        u_spi.read_words(16'h03F8, 8, read_back);
        for (int index = 0; index < 8; index++) begin
            expect_value("instruction word", read_back[index], words[index]);
            expect_value("instruction model", imem[1016 + index], words[index]);
        end
        expect_value("word past the instruction SRAM", imem[0] === words[8] ? 32'd1 : 32'd0, 32'd0);
        u_spi.write_words(16'h0800, words);
        u_spi.read_words(16'h0800, 16, read_back);
        for (int index = 0; index < 16; index++) begin
            expect_value("data word", read_back[index], words[index]);
        end
        u_spi.write_words(16'h09FF, words[0:1]);
        expect_value("last data word", dmem[511], words[0]);
        writes_before = memory_writes;
        u_spi.write_words(16'h0A00, words[0:1]);
        expect_value("writes past the data SRAM", 32'(memory_writes - writes_before), 32'd0);

        // Partial word discarded, unknown command ignored
        writes_before = memory_writes;
        u_spi.write_words(16'h0810, words[2:2], 10ns, 20);
        expect_value("words of a frame with a partial word", 32'(memory_writes - writes_before), 32'd1);
        bits.delete();
        for (int index = 0; index < 88; index++) bits.push_back(index[0]);
        writes_before = memory_writes;
        u_spi.frame(bits, received);
        foreach (received[index]) begin
            if (received[index] !== 1'b0) begin
                $error("spi_miso high in an ignored frame");
                errors++;
                break;
            end
        end
        expect_value("writes of an unknown command", 32'(memory_writes - writes_before), 32'd0);

        // A word whose last bit is followed at once by spi_cs_n rising
        u_spi.write_word(16'h0820, 32'h5A5A_0001, 1ns);
        u_spi.write_word(16'h0821, 32'h5A5A_0002, 1ns);
        read_check("word ended by spi_cs_n", 16'h0820, 32'h5A5A_0001);
        read_check("second word ended by spi_cs_n", 16'h0821, 32'h5A5A_0002);

        // Start with stagger, and the write-to-start latency
        clears_before = clear_cycles;
        write(16'h1002, 32'h0000_1403);
        write_end = u_spi.last_rise_time;
        write(16'h1001, 32'd1);
        write_end = u_spi.last_rise_time;
        wait (host_run[2] === 1'b1);
        repeat (2) @(posedge clk);
        expect_value("core 1 start after core 0", 32'(run_rise[1] - run_rise[0]), 32'd3);
        expect_value("core 2 start after core 0", 32'(run_rise[2] - run_rise[0]), 32'd20);
        expect_value("clear cycles at start", 32'(clear_cycles - clears_before), 32'd1);
        read_check("CONTROL while running", 16'h1001, 32'd1);
        read_check("STATUS RUN", 16'h1008, 32'h107);
        expect_value("loading while running", 32'(host_loading), 32'd0);

        // Memory is closed while RUN is 1
        writes_before = memory_writes;
        write(16'h0830, 32'h1111_2222);
        read_check("memory read while running", 16'h0820, 32'd0);
        expect_value("memory writes while running", 32'(memory_writes - writes_before), 32'd0);

        // Fault injection
        write(16'h1005, {6'd0, 2'd1, 4'd0, 4'd5, 11'd0, 5'd17});
        expect_value("inject pulses core 1", 32'(inject_pulses[1]), 32'd1);
        expect_value("inject register", 32'(inject_reg), 32'd5);
        expect_value("inject bit", 32'(inject_bit), 32'd17);
        write(16'h1005, {6'd0, 2'd3, 4'd0, 4'd5, 11'd0, 5'd1});
        write(16'h1005, {6'd0, 2'd2, 4'd0, 4'd0, 11'd0, 5'd1});
        expect_value("inject pulses after ignored writes", 32'(inject_pulses[0] + inject_pulses[1] + inject_pulses[2]), 32'd1);
        read_check("INJECT reads 0", 16'h1005, 32'd0);

        // Stop
        clears_before = clear_cycles;
        write(16'h1001, 32'd0);
        #100ns;
        expect_value("run after stop", 32'(host_run), 32'd0);
        expect_value("clear cycles at stop", 32'(clear_cycles - clears_before), 32'd1);
        write(16'h1005, {6'd0, 2'd0, 4'd0, 4'd5, 11'd0, 5'd1});
        expect_value("inject pulses while stopped", 32'(inject_pulses[0]), 32'd0);

        // Start latency with no stagger, measured from the last SCK edge
        write(16'h1002, 32'd0);
        fork
            write(16'h1001, 32'd1);
            begin
                wait (host_run[0] === 1'b1);
                latency = int'(($realtime - u_spi.last_rise_time) / PERIOD);
                $display("last SCK edge of the RUN write to core_run[0]: %0d core cycles", latency);
            end
        join
        expect_value("all cores start together", 32'(host_run), 32'h7);

        // BIST stops and clears the cores and keeps RUN at 0
        @(negedge clk);
        bist_busy = 1'b1;
        repeat (3) @(negedge clk);
        expect_value("run under BIST", 32'(host_run), 32'd0);
        expect_value("clear under BIST", 32'(host_clear), 32'd1);
        write(16'h1001, 32'd1);
        read_check("CONTROL under BIST", 16'h1001, 32'd0);
        writes_before = memory_writes;
        write(16'h0830, 32'h1111_2222);
        expect_value("memory writes under BIST", 32'(memory_writes - writes_before), 32'd0);
        @(negedge clk);
        bist_busy = 1'b0;
        write(16'h0830, 32'h3333_4444);
        read_check("memory after BIST", 16'h0830, 32'h3333_4444);

        // Chip reset in the middle of a frame: the rest of it is ignored
        writes_before = memory_writes;
        words.delete();
        for (int index = 0; index < 4; index++) words.push_back(32'hC0DE_0000 + index);
        fork
            u_spi.write_words(16'h0840, words);
            begin
                #2000ns;
                chip_reset(4);
            end
        join
        expect_value("trim after chip reset", 32'(supervisor_trim), 32'd8);
        for (int index = 0; index < 4; index++) begin
            if (dmem[64 + index] === words[index]) begin
                $error("word %0d of a frame cut by the chip reset was written", index);
                errors++;
            end
        end
        u_spi.write_word(16'h0843, 32'h7777_0003);
        read_check("frame after a cut frame", 16'h0843, 32'h7777_0003);

        // Chip reset while spi_cs_n is high, then a frame in the first cycle
        // after the synchronous release
        for (int round = 0; round < 4; round++) begin
            #(200ns + PERIOD * round / 4.0);
            chip_reset(4);
            @(posedge clk);
            @(posedge clk);
            @(negedge clk);
            u_spi.write_word(16'h0844, 32'h7777_0004 + round);
            read_check("first frame after chip reset", 16'h0844, 32'h7777_0004 + round);
        end

        // Chip reset in each cycle of a word's crossing into clk
        dmem[400] = 32'h4000_0400;
        for (int offset = -3; offset <= 11; offset++) begin
            logic [31:0] previous;
            logic [31:0] value;
            realtime     reset_delay;

            previous    = dmem[400];
            value       = $urandom;
            reset_delay = 40ns + 55 * 40ns + offset * PERIOD + $urandom_range(0, 999) * PERIOD / 1000.0;
            #200ns;
            @(negedge clk);
            fork
                u_spi.write_word(16'h0990, value, 0ns);
                begin
                    #(reset_delay);
                    rst_n = 1'b0;
                    #(4 * PERIOD);
                    rst_n = 1'b1;
                end
            join
            #100ns;
            if ((dmem[400] !== previous) && (dmem[400] !== value)) begin
                $error("reset %0d cycles after the last bit: word %h, neither %h nor %h", offset, dmem[400], previous, value);
                errors++;
            end
            if ((offset < 0) && (dmem[400] !== previous)) begin
                $error("a write cut %0d cycles before its last bit took effect", -offset);
                errors++;
            end
            if ((offset >= 6) && (dmem[400] !== value)) begin
                $error("a write was lost to a reset %0d cycles after its last bit", offset);
                errors++;
            end
            $display("chip reset %0d cycles after the last bit: write %s", offset, (dmem[400] === value) ? "done" : "dropped");
            u_spi.write_word(16'h0991, value ^ 32'hFFFF_0000, 0ns);
            read_check("first write after the reset", 16'h0991, value ^ 32'hFFFF_0000);
        end

        if (errors == 0) begin
            $display("HOST PASS");
        end else begin
            $fatal(1, "HOST FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $fatal(1, "HOST FAIL: watchdog");
    end

endmodule
