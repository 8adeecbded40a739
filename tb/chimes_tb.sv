// ============================================================================
// chimes_tb.sv      Self-checking testbench of the Chimes-TMR chip
// ============================================================================

module chimes_tb;

    import chimes_model::*;
    import chimes_programs::*;

    // ========================================================================
    // Cycle timing of the chip
    // ========================================================================

    // The CONTROL.RUN write is handed to clk at the falling spi_sck edge
    // after its last bit. Core 0 starts RUN_START_EDGES clk edges after the
    // last clk edge before that falling edge, or one later where the
    // synchronizer misses the first edge. A store at instruction word i of
    // straight code writes its entry FIRST_ENTRY_CYCLES + i edges after the
    // start. The earliest start gives the largest latency.
    localparam int RUN_START_EDGES     = 5;
    localparam int FIRST_ENTRY_CYCLES  = 4;

    localparam int RELEASE_LATENCY_MAX = 7;
    localparam int REINTEGRATION_MAX   = 2000;
    localparam int BIST_CYCLES_MIN     = 5120;
    localparam int BIST_CYCLES_MAX     = 6000;

    // ========================================================================
    // Host and TAP maps
    // ========================================================================

    localparam logic [15:0] INSTRUCTION_MEMORY      = 16'h0000;
    localparam logic [15:0] DATA_MEMORY             = 16'h0800;
    localparam logic [15:0] REGISTER_ID             = 16'h1000;
    localparam logic [15:0] REGISTER_CONTROL        = 16'h1001;
    localparam logic [15:0] REGISTER_STAGGER        = 16'h1002;
    localparam logic [15:0] REGISTER_LAG_LIMIT      = 16'h1003;
    localparam logic [15:0] REGISTER_TRIM           = 16'h1004;
    localparam logic [15:0] REGISTER_INJECT         = 16'h1005;
    localparam logic [15:0] REGISTER_STATUS         = 16'h1008;
    localparam logic [15:0] REGISTER_FAILURES       = 16'h1009;
    localparam logic [15:0] REGISTER_REINTEGRATIONS = 16'h100A;
    localparam logic [15:0] REGISTER_RELEASED       = 16'h100B;

    localparam logic [31:0] CHIP_ID                 = 32'h4348_0001;
    localparam logic [31:0] TAP_IDCODE              = 32'h5CE3_1001;

    localparam logic [3:0]  TAP_IDCODE_CODE         = 4'h1;
    localparam logic [3:0]  TAP_SCAN_MODE           = 4'h8;
    localparam logic [3:0]  TAP_BIST_RUN            = 4'h9;
    localparam logic [3:0]  TAP_BIST_STATUS         = 4'hA;
    localparam logic [3:0]  TAP_BYPASS              = 4'hF;
    localparam logic [3:0]  TAP_IR_CAPTURE          = 4'b0101;

    // ========================================================================
    // Pins and chip
    // ========================================================================

    logic        clk;
    logic        rst_n;
    logic        scan_en;
    logic [15:0] in_port;
    wire         in_clk;
    wire         spi_sck;
    wire         spi_cs_n;
    wire         spi_mosi;
    wire         spi_miso;
    wire  [15:0] out_port;
    wire         out_valid;
    wire         out_clk;
    wire         fault_n;
    wire         tck;
    wire         tms;
    wire         tdi;
    wire         tdo;
    wire         trst_n;

    pullup (tdo);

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

    spi_master spi (
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    jtag_master jtag (
        .tck    (tck),
        .tms    (tms),
        .tdi    (tdi),
        .trst_n (trst_n),
        .tdo    (tdo)
    );

    // ========================================================================
    // Clock and cycle count
    // ========================================================================

    real    period_ns = 8.5106;
    longint cycle = 0;
    longint sck_fall_cycle = 0;
    longint tck_rise_cycle = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    realtime rise_time = 0;

    always @(posedge clk) cycle <= cycle + 1;
    always @(posedge clk) rise_time = $realtime;
    always @(negedge spi_sck) sck_fall_cycle = cycle;
    longint capture_cycle = 0;

    always @(posedge tck) begin
        tck_rise_cycle = cycle;
        if (jtag.capturing) capture_cycle = cycle;
    end

    // ========================================================================
    // Failure report
    // ========================================================================

    bit failed = 1'b0;

    function automatic void fail(string message);
        if (!failed) $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
        failed = 1'b1;
        $finish;
    endfunction

    // A failed check after which the case goes on, so that one run shows
    // every symptom of a fault. The run fails at the end of the case.
    int misses = 0;

    function automatic void miss(string message);
        $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
        misses++;
    endfunction

    function automatic void expect_value(logic [31:0] value, logic [31:0] expected, string what);
        if (value !== expected) miss($sformatf("%s reads %08h, expected %08h", what, value, expected));
    endfunction

    // ========================================================================
    // Pin monitors
    // ========================================================================

    typedef struct {
        logic [15:0] value;
        longint      cycle;
    } output_write_t;

    bit            verbose = 1'b0;
    bit            monitors_on = 1'b0;
    logic          previous_out_clk = 1'b0;
    logic          previous_in_clk = 1'b0;
    logic [15:0]   previous_out_port = '0;
    logic          previous_out_valid = 1'b0;
    logic          previous_fault_n = 1'b1;
    longint        in_clk_toggle_cycle = -1;
    bit            out_clk_running = 1'b0;

    output_write_t output_writes [$];
    bit            checking = 1'b0;
    bit            forbid_writes = 1'b0;
    int            output_limit = -1;

    // A write of SAFE_OUTPUT where fail-safe may come is the safe write, as
    // the programs used there never write 0
    bit            safe_expected = 1'b0;
    bit            safe_written = 1'b0;
    longint        safe_cycle = 0;

    int            fault_falls = 0;
    int            fault_rises = 0;
    longint        fault_fall_cycle = 0;
    logic          fault_fall_out_clk = 1'b0;
    longint        fault_rise_cycle = 0;

    int            sample_counter = 0;
    longint        sample_capture_cycle [int];

    initial in_port = 16'h0000;

    always @(negedge clk) begin
        if (monitors_on) begin

            // Forwarded clocks
            if (out_clk_running && out_clk !== ~previous_out_clk) fail("out_clk does not toggle at every clk edge");
            if (out_clk === 1'b1) out_clk_running = 1'b1;
            if (in_clk !== previous_in_clk) begin
                if (in_clk_toggle_cycle >= 0 && cycle - in_clk_toggle_cycle != 2) fail("in_clk does not toggle every second clk edge");
                in_clk_toggle_cycle = cycle;
            end

            // Output port, judged as the board samples it
            if ($isunknown({out_port, out_valid, fault_n})) fail("unknown value on out_port, out_valid or fault_n");
            if ((out_port !== previous_out_port || out_valid !== previous_out_valid) && !(previous_out_clk && !out_clk))
                fail("out_port or out_valid changed at an edge where out_clk did not fall");
            if (previous_out_clk && !out_clk && out_valid) record_write(out_port);
            if (safe_written && out_port !== SAFE_OUTPUT) fail($sformatf("out_port %04h after the safe write", out_port));

            // Fault pin
            if (previous_fault_n && !fault_n) begin
                fault_falls++;
                fault_fall_cycle = cycle;
                fault_fall_out_clk = out_clk;
                if (verbose) $display("fault_n falls at cycle %0d", cycle);
            end
            if (!previous_fault_n && fault_n) begin
                fault_rises++;
                fault_rise_cycle = cycle;
                if (verbose) $display("fault_n rises at cycle %0d, %0d cycles low", cycle, cycle - fault_fall_cycle);
            end

            // Sensor, launched after each rising in_clk and taken by the chip
            // at the next one
            if (in_clk && !previous_in_clk) begin
                sample_counter++;
                in_port <= sample_counter[15:0];
                sample_capture_cycle[sample_counter & 16'hFFFF] = cycle + 4;
            end
        end
        previous_out_clk = out_clk;
        previous_in_clk = in_clk;
        previous_out_port = out_port;
        previous_out_valid = out_valid;
        previous_fault_n = fault_n;
    end

    // ========================================================================
    // Output writes against the model
    // ========================================================================

    rv32e_core model;
    int        outputs_checked = 0;
    bit        samples_echoed = 1'b0;
    bit        age_check = 1'b0;
    longint    age_min = 0;
    longint    age_max = 0;
    longint    age_from_cycle = -1;
    int        last_sample = -1;

    // In the echo program each read is written to the output port before
    // the next read, so the write gives the sample that the cores took
    function automatic logic [15:0] echoed_sample(output_write_t write);
        int     value;
        longint age;
        value = int'(write.value);
        if (!sample_capture_cycle.exists(value)) fail($sformatf("echoed sample %04h was never on in_port", write.value));
        if (value <= last_sample) fail($sformatf("sample %04h is not newer than the previous one, %04h", write.value, last_sample));
        age = write.cycle - sample_capture_cycle[value];
        if (verbose) $display("sample %04h released %0d cycles after it was taken", write.value, age);
        if (age_check && sample_capture_cycle[value] > age_from_cycle && (age < age_min || age > age_max))
            fail($sformatf("sample %04h reached out_port %0d cycles after it was taken, expected %0d to %0d", write.value, age, age_min, age_max));
        last_sample = value;
        return write.value;
    endfunction

    function automatic void check_write(output_write_t write);
        int    index;
        step_e outcome;
        logic [15:0] mask;
        logic [15:0] expected;

        index = outputs_checked;
        while (model.outputs.size() <= index) begin
            outcome = model.run_to_output(index + 1, 100000);
            if (outcome == STEP_NEEDS_SAMPLE) begin
                model.samples.push_back(samples_echoed ? echoed_sample(write) : 16'h0000);
            end else if (model.outputs.size() <= index) begin
                fail($sformatf("output write %0d (%04h) has no counterpart in the model, which %s", index, write.value,
                               model.halted ? model.halt_reason : "produced no further write"));
                return;
            end
        end
        if (model.model_error != "") fail(model.model_error);

        mask = output_mask(model.outputs[index]);
        expected = output_value(model.outputs[index]);
        if ((write.value & mask) !== expected)
            fail($sformatf("output write %0d is %04h, expected %04h (mask %04h)", index, write.value, expected, mask));
        outputs_checked++;
    endfunction

    function automatic void record_write(logic [15:0] value);
        output_write_t write;
        write.value = value;
        write.cycle = cycle;
        output_writes.push_back(write);
        if (verbose) $display("output write %04h at cycle %0d", value, cycle);
        if (safe_written) fail($sformatf("output write of %04h after the safe write", value));
        if (safe_expected && value === SAFE_OUTPUT) begin
            safe_written = 1'b1;
            safe_cycle = cycle;
            return;
        end
        if (forbid_writes) fail($sformatf("output write of %04h where none may be released", value));
        if (output_limit >= 0 && outputs_checked >= output_limit) fail($sformatf("output write of %04h after the last one that may be released", value));
        if (checking) check_write(write);
    endfunction

    // ========================================================================
    // Waits
    // ========================================================================

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_until_cycle(input longint target);
        while (cycle < target) @(negedge clk);
    endtask

    task automatic wait_outputs(input int count, input int timeout, input string what);
        longint limit;
        limit = cycle + timeout;
        while (outputs_checked < count) begin
            @(negedge clk);
            if (cycle > limit) fail($sformatf("%s: %0d of %0d output writes after %0d cycles", what, outputs_checked, count, timeout));
        end
    endtask

    // Waits for the monitor to count a fault_n edge after the given count,
    // so that its cycle is recorded when the wait ends
    task automatic wait_fault_edge(input bit rising, input int count_before, input int timeout, input string what);
        longint limit;
        limit = cycle + timeout;
        while ((rising ? fault_rises : fault_falls) == count_before) begin
            @(negedge clk);
            if (cycle > limit) fail($sformatf("%s: fault_n did not %s within %0d cycles", what, rising ? "rise" : "fall", timeout));
        end
    endtask

    // Waits until the program has written its last output and the model,
    // run on, idles (or halts, where that is expected) with no write left
    task automatic wait_program_end(input int timeout, input string what, input bit halt_expected = 1'b0);
        longint limit;
        step_e  outcome;
        limit = cycle + timeout;
        forever begin
            if (outputs_checked == model.outputs.size()) begin
                outcome = model.run_to_output(outputs_checked + 1, 100000);
                if (outcome == STEP_HALTED && !halt_expected) fail({"the model halted: ", model.halt_reason});
                if (outcome == STEP_IDLE && halt_expected) fail({what, ": the model did not halt"});
                if ((outcome == STEP_IDLE || outcome == STEP_HALTED) && outputs_checked == model.outputs.size()) break;
            end
            @(negedge clk);
            if (cycle > limit) fail($sformatf("%s: program not ended after %0d cycles, %0d output writes checked", what, timeout, outputs_checked));
        end
    endtask

    // ========================================================================
    // Host access
    // ========================================================================

    realtime spi_cs_hold = 10ns;

    // Frames start at a random phase against clk
    task automatic spi_phase();
        #($urandom_range(0, 8000) * 1ps);
    endtask

    task automatic host_write(input logic [15:0] address, input logic [31:0] value);
        spi_phase();
        spi.write_word(address, value, spi_cs_hold);
    endtask

    task automatic host_read(input logic [15:0] address, output logic [31:0] value);
        spi_phase();
        spi.read_word(address, value);
    endtask

    task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
        logic [31:0] value;
        host_read(address, value);
        if (value !== expected) fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
    endtask

    function automatic logic [31:0] status_word(int live, bit fail_safe, bit reintegrating, int halted, bit run);
        return {23'h0, run, halted[2:0], reintegrating, fail_safe, live[2:0]};
    endfunction

    // STATUS, FAILURES and REINTEGRATIONS in one frame
    task automatic expect_health(input logic [31:0] status, input int failures, input int reintegrations, input string when);
        logic [31:0] words [$];
        spi_phase();
        spi.read_words(REGISTER_STATUS, 3, words);
        if (words[0] !== status) fail($sformatf("%s: STATUS reads %08h, expected %08h", when, words[0], status));
        if (words[1] !== failures) fail($sformatf("%s: FAILURES reads %0d, expected %0d", when, words[1], failures));
        if (words[2] !== reintegrations) fail($sformatf("%s: REINTEGRATIONS reads %0d, expected %0d", when, words[2], reintegrations));
    endtask

    task automatic load_program(input program_t image);
        logic [31:0] value;
        spi_phase();
        spi.write_words(INSTRUCTION_MEMORY, image, spi_cs_hold);
        model.load_program(image);
        host_read(INSTRUCTION_MEMORY + 16'(image.size() - 1), value);
        if (value !== image[image.size() - 1]) fail($sformatf("last program word reads %08h, expected %08h", value, image[image.size() - 1]));
    endtask

    task automatic write_data_word(input int word, input logic [31:0] value);
        host_write(DATA_MEMORY + 16'(word), value);
        model.data_memory[word] = value;
        model.data_written[word] = 1'b1;
    endtask

    // Every word that the model has written in the range
    task automatic check_data_memory(input int first, input int count);
        logic [31:0] words [$];
        spi_phase();
        spi.read_words(DATA_MEMORY + 16'(first), count, words);
        for (int index = 0; index < count; index++) begin
            if (model.data_written[first + index] && words[index] !== model.data_memory[first + index])
                fail($sformatf("data word %0d reads %08h, expected %08h", first + index, words[index], model.data_memory[first + index]));
        end
    endtask

    longint run_sck_cycle = 0;
    bit     running = 1'b0;
    int     largest_stagger = 0;

    // RUN is cleared first where it is set, because only a rising RUN starts
    // the cores. An aligned start sends CONTROL from a fixed point of out_clk,
    // so that the cores' timing against out_clk repeats from run to run.
    task automatic start_cores(input int stagger1, input int stagger2, input int lag_limit, input bit aligned = 1'b0);
        logic [31:0] words [$];
        if (running) stop_cores();
        largest_stagger = (stagger1 > stagger2) ? stagger1 : stagger2;
        words.push_back({16'h0, stagger2[7:0], stagger1[7:0]});
        words.push_back(lag_limit);
        spi_phase();
        spi.write_words(REGISTER_STAGGER, words, spi_cs_hold);
        model.start();
        outputs_checked = 0;
        last_sample = -1;
        age_from_cycle = -1;
        forbid_writes = 1'b0;
        output_limit = -1;
        checking = 1'b1;
        if (aligned) begin
            #100ns;
            @(negedge clk iff out_clk === 1'b1);
            spi.write_word(REGISTER_CONTROL, 32'h1, spi_cs_hold);
        end else begin
            host_write(REGISTER_CONTROL, 32'h1);
        end
        run_sck_cycle = sck_fall_cycle;
        running = 1'b1;
    endtask

    task automatic stop_cores();
        host_write(REGISTER_CONTROL, 32'h0);
        wait_cycles(8);
        checking = 1'b0;
        running = 1'b0;
    endtask

    task automatic inject(input int core, input int register_index, input int bit_index);
        host_write(REGISTER_INJECT, (core << 24) | (register_index << 16) | bit_index);
        if (verbose) $display("INJECT core %0d x%0d bit %0d at cycle %0d", core, register_index, bit_index, cycle);
    endtask

    // INJECT with its E4 at the given clk edge. The frame's last falling
    // spi_sck edge, 56 spi_sck periods after its start, is placed a quarter
    // period after the clk edge before E1, away from any clk edge. The
    // period is taken from the simulated clock, whose half period the
    // simulator rounds.
    task automatic inject_at(input longint clock_edge, input int core, input int register_index, input int bit_index);
        longint  last_edge;
        longint  frame_start;
        realtime frame_length;
        realtime period;
        realtime frame_end;

        last_edge = clock_edge - (RUN_START_EDGES - 1);
        frame_length = 56 * 40ns;
        frame_start = last_edge - longint'($ceil(frame_length / (period_ns * 1ns))) - 3;
        if (cycle >= frame_start) fail($sformatf("INJECT at edge %0d asked for too late", clock_edge));
        wait_until_cycle(frame_start);
        period = 2 * ($realtime - rise_time);
        frame_end = rise_time + (real'(last_edge - cycle) + 0.25) * period;
        #(frame_end - frame_length - $realtime);
        spi.write_word(REGISTER_INJECT, (core << 24) | (register_index << 16) | bit_index, spi_cs_hold);
        if (sck_fall_cycle != last_edge) fail($sformatf("INJECT frame ended after edge %0d, not %0d", sck_fall_cycle, last_edge));
        if (verbose) $display("INJECT core %0d x%0d bit %0d with E4 at cycle %0d", core, register_index, bit_index, clock_edge);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Outputs are judged again from the first cycle after the reset's
    // synchronous release, two clk edges after rst_n rises
    task automatic rearm_monitors();
        @(posedge clk);
        @(posedge clk);
        @(negedge clk);
        if (out_port !== 16'h0000 || out_valid !== 1'b0) fail($sformatf("out_port %04h, out_valid %b after chip reset", out_port, out_valid));
        if (fault_n !== 1'b1) fail("fault_n low after chip reset");
        previous_out_clk = out_clk;
        previous_in_clk = in_clk;
        previous_out_port = out_port;
        previous_out_valid = out_valid;
        previous_fault_n = fault_n;
        in_clk_toggle_cycle = -1;
        out_clk_running = 1'b0;
        monitors_on = 1'b1;
    endtask

    // rst_n low for the given number of clk periods from now
    task automatic pulse_rst_n(input int low_cycles);
        monitors_on = 1'b0;
        checking = 1'b0;
        forbid_writes = 1'b0;
        output_limit = -1;
        safe_expected = 1'b0;
        safe_written = 1'b0;
        running = 1'b0;
        rst_n = 1'b0;
        #(low_cycles * period_ns * 1ns - 1ps);
        if (in_clk !== 1'b0 || out_clk !== 1'b0) fail("forwarded clocks not low in chip reset");
        #1ps;
        rst_n = 1'b1;
    endtask

    // Chip reset from a random phase against clk
    task automatic chip_reset(input int low_cycles);
        @(negedge clk);
        #($urandom_range(0, 8000) * 1ps);
        pulse_rst_n(low_cycles);
        rearm_monitors();
    endtask

    // The SCK and TCK domains see no clock in reset unless the bench gives
    // one, so both clocks run while the resets are asserted and every
    // register is reset from a random start
    task automatic power_on();
        rst_n = 1'b1;
        scan_en = 1'b0;
        #1ns;
        rst_n = 1'b0;
        fork
            spi.idle_clocks(4);
            jtag.power_on_reset();
        join
        #100ns;
        @(negedge clk);
        rst_n = 1'b1;
        rearm_monitors();
        jtag.idle(1);
        expect_register(REGISTER_ID, CHIP_ID, "ID");
    endtask

    // ========================================================================
    // Run: sustained workload
    // ========================================================================

    task automatic run_workload();
        program_t    image;
        rv32e_core   reference;
        int          burst_writes;
        int          total_entries;
        longint      first_cycle;
        longint      second_cycle;
        logic [31:0] first_count;
        logic [31:0] second_count;
        real         interval;

        image = workload_program(24, 48);
        burst_writes = 24 * 16;
        reference = new();
        reference.load_program(image);
        void'(reference.run(1000000));
        total_entries = reference.entries.size();

        load_program(image);
        start_cores(0, 0, 1024);
        wait_outputs(burst_writes, 20000, "output bursts");

        // Release rate while the skew buffers hold a backlog. Both reads
        // start at a falling clk edge, so their sampling points lie exactly
        // second_cycle - first_cycle edges apart.
        wait_cycles(40);
        first_cycle = cycle;
        spi.read_word(REGISTER_RELEASED, first_count);
        wait_until_cycle(first_cycle + 900);
        second_cycle = cycle;
        spi.read_word(REGISTER_RELEASED, second_count);
        if (first_count <= burst_writes || second_count >= total_entries - 16)
            fail($sformatf("RELEASED %0d and %0d: the window is outside the backlog of data stores", first_count, second_count));
        interval = real'(second_cycle - first_cycle) / real'(second_count - first_count);
        $display("FIGURE release_interval_cycles %.2f", interval);
        if (interval >= 1.005) fail($sformatf("release interval %.3f cycles, expected one release per cycle", interval));

        wait_program_end(20000, "workload");
        expect_register(REGISTER_RELEASED, total_entries, "RELEASED");
        expect_health(status_word(7, 0, 0, 0, 1), 0, 0, "workload");
        stop_cores();
        check_data_memory(0, 32);
        check_data_memory(64, 32);
    endtask

    // ========================================================================
    // Run: output writes (data word 0, bursts, gaps at stagger 0)
    // ========================================================================

    task automatic run_outputs();
        program_t    image;
        logic [31:0] value;
        logic [31:0] words [$];
        rv32e_core   reference;
        int          entries_per_run;

        image = outputs_program(2);
        reference = new();
        reference.load_program(image);
        void'(reference.run(100000));
        entries_per_run = reference.entries.size();

        load_program(image);
        write_data_word(300, 32'h3030_0300);

        // Addresses outside the map neither alias a memory word nor read
        // other than 0
        write_data_word(0, 32'h0000_A0A0);
        host_write(16'h0400, 32'hBAD0_0400);
        host_write(16'h0A00, 32'hBAD0_0A00);
        host_write(16'h2000, 32'hBAD0_2000);
        expect_register(INSTRUCTION_MEMORY, image[0], "instruction word 0 after a write to 0x0400");
        expect_register(DATA_MEMORY, 32'h0000_A0A0, "data word 0 after a write to 0x0A00");
        expect_register(16'h0400, 32'h0, "address 0x0400");
        expect_register(16'h0A00, 32'h0, "address 0x0A00");
        expect_register(16'h1006, 32'h0, "address 0x1006");
        expect_register(16'h100C, 32'h0, "address 0x100C");

        // Bursts across 0x0200 in the instruction SRAM, above the program
        words.delete();
        for (int index = 0; index < 6; index++) words.push_back(32'h01FE_0000 + 32'h0001_0101 * index);
        spi_phase();
        spi.write_words(INSTRUCTION_MEMORY + 16'h01FE, words, spi_cs_hold);
        for (int first = 0; first < 3; first += 2) begin
            logic [31:0] readback [$];
            spi_phase();
            spi.read_words(INSTRUCTION_MEMORY + 16'h01FE + 16'(first), 6 - first, readback);
            foreach (readback[index])
                if (readback[index] !== words[first + index])
                    fail($sformatf("instruction word %03h reads %08h in a burst, expected %08h", 16'h01FE + first + index, readback[index], words[first + index]));
        end

        // INJECT while RUN is 0 is ignored
        inject(0, 8, 3);
        start_cores(0, 0, 1024);
        wait_program_end(20000, "outputs at stagger 0");
        expect_health(status_word(7, 0, 0, 0, 1), 0, 0, "outputs at stagger 0");

        // Memory accesses while RUN is 1
        host_write(INSTRUCTION_MEMORY + 16'd5, 32'hDEAD_BEEF);
        host_write(DATA_MEMORY + 16'd300, 32'h1234_5678);
        expect_register(INSTRUCTION_MEMORY + 16'd5, 32'h0, "instruction word 5 while RUN is 1");
        expect_register(DATA_MEMORY + 16'd300, 32'h0, "data word 300 while RUN is 1");

        // Stopping keeps the last output
        stop_cores();
        forbid_writes = 1'b1;
        wait_cycles(40);
        if (out_port !== END_MARKER) fail($sformatf("out_port %04h after RUN cleared, expected it kept at %04h", out_port, END_MARKER));
        expect_register(INSTRUCTION_MEMORY + 16'd5, image[5], "instruction word 5");
        check_data_memory(0, 48);
        check_data_memory(300, 1);

        // Again with staggered cores
        start_cores(1, 2, 1024);
        wait_program_end(20000, "outputs at stagger 1 and 2");
        expect_register(REGISTER_RELEASED, 2 * entries_per_run, "RELEASED after two runs");
        stop_cores();
        check_data_memory(0, 48);

        // Again at the largest staggers, then a block read of every register
        start_cores(255, 128, 512);
        wait_program_end(20000, "outputs at stagger 255 and 128");
        spi_phase();
        spi.read_words(REGISTER_ID, 12, words);
        if (words[0] !== CHIP_ID) fail("ID in a block read");
        if (words[1] !== 32'h1) fail("CONTROL in a block read");
        if (words[2] !== 32'h80FF) fail($sformatf("STAGGER reads %08h", words[2]));
        if (words[3] !== 32'd512) fail($sformatf("LAG_LIMIT reads %08h", words[3]));
        if (words[4] !== 32'd8) fail($sformatf("TRIM reads %08h", words[4]));
        if (words[5] !== 32'h0) fail("INJECT does not read 0");
        if (words[11] !== 3 * entries_per_run) fail($sformatf("RELEASED reads %0d", words[11]));
        host_write(REGISTER_LAG_LIMIT, 32'd100);
        expect_register(REGISTER_LAG_LIMIT, 32'd512, "LAG_LIMIT written below 512");
        stop_cores();
    endtask

    // ========================================================================
    // Run: instruction set and halts
    // ========================================================================

    task automatic run_isa();
        program_t image;

        image = isa_program();
        load_program(image);
        write_data_word(MODE_WORD, 32'h0);
        start_cores(0, 0, 1024);
        wait_program_end(5000, "instruction set");
        expect_health(status_word(7, 0, 0, 0, 1), 0, 0, "instruction set");
        stop_cores();
        check_data_memory(16, 48);

        // All three cores halt at the same point, so none is failed. A
        // halted core writes nothing more, which the model checks.
        for (int halt_case = 1; halt_case <= HALT_CASES; halt_case++) begin
            write_data_word(MODE_WORD, halt_case);
            start_cores(halt_case % 3, 7 * halt_case, 512);
            wait_program_end(5000, $sformatf("halt case %0d", halt_case), halt_case != HALT_CASES);
            wait_cycles(300);
            expect_health(status_word(7, 0, 0, (halt_case == HALT_CASES) ? 0 : 7, 1), 0, 0, $sformatf("halt case %0d", halt_case));
            stop_cores();
        end
    endtask

    // ========================================================================
    // Run: release latency
    // ========================================================================

    // The simulation shows out_port at the edge where the output register
    // loads. The pad then drives the board load within the next cycle, which
    // is counted too.
    task automatic run_latency();
        program_t image;
        int       store_indices [$];
        int       latency;
        int       worst;
        longint   start_edge;
        longint   entry_edge;
        int       first;

        image = latency_program(8, 11, store_indices);
        load_program(image);
        first = output_writes.size();
        start_cores(0, 0, 1024);
        start_edge = run_sck_cycle + RUN_START_EDGES;
        wait_program_end(5000, "latency");

        worst = 0;
        for (int write = 0; write < store_indices.size(); write++) begin
            entry_edge = start_edge + FIRST_ENTRY_CYCLES + store_indices[write];
            latency = int'(output_writes[first + write].cycle - entry_edge) + 1;
            if (latency < 2) fail($sformatf("output write %0d reached out_port %0d cycles after its entry: the cycle timing does not hold", write, latency));
            if (latency > worst) worst = latency;
        end
        $display("FIGURE release_latency_cycles %0d", worst);
        if (worst > RELEASE_LATENCY_MAX) fail($sformatf("release latency %0d cycles", worst));
        stop_cores();
    endtask

    // ========================================================================
    // Run: reintegration of each core
    // ========================================================================

    // Injects a fault and waits for the failure and the reintegration. The
    // failure may wait for the latest core to present the entry.

    task automatic fail_and_reintegrate(input int core, input int register_index, input int bit_index,
                                        input int failures, input string what, output int low_cycles,
                                        input int detect_cycles = 200);
        int falls;
        falls = fault_falls;
        inject(core, register_index, bit_index);
        wait_fault_edge(1'b0, falls, largest_stagger + detect_cycles, {what, ": failure"});
        wait_fault_edge(1'b1, fault_rises, REINTEGRATION_MAX + 100, {what, ": reintegration"});
        low_cycles = int'(fault_rise_cycle - fault_fall_cycle);
        if (low_cycles > REINTEGRATION_MAX) fail($sformatf("%s: reintegration took %0d cycles", what, low_cycles));
        wait_cycles(200);
        expect_health(status_word(7, 0, 0, 0, 1), failures, failures, what);
    endtask

    task automatic run_reintegration();
        program_t    image;
        int          low_cycles;
        int          worst;

        image = store_every_two_program(400);
        load_program(image);
        start_cores(0, 0, 1024);

        // INJECT names no core 3 and no register 0
        wait_cycles(200);
        inject(3, 8, 20);
        inject(1, 0, 20);
        wait_cycles(300);
        expect_health(status_word(7, 0, 0, 0, 1), 0, 0, "INJECT of core 3 and of register 0");

        worst = 0;
        for (int core = 0; core < 3; core++) begin
            wait_cycles(300);
            fail_and_reintegrate(core, 8, 20 + core, core + 1, $sformatf("fault in core %0d", core), low_cycles);
            if (low_cycles > worst) worst = low_cycles;
        end
        $display("FIGURE reintegration_cycles %0d", worst);

        wait_program_end(20000, "reintegration");
        stop_cores();
        check_data_memory(0, 16);
        check_data_memory(256, 8);
    endtask

    // ========================================================================
    // Run: fail-safe
    // ========================================================================

    // Polls STATUS until fail-safe. A read samples about 150 cycles after it
    // starts, and one that starts after the limit must see fail-safe.
    task automatic wait_fail_safe(input longint limit, input string what);
        logic [31:0] status;
        longint      read_start;
        forever begin
            read_start = cycle;
            host_read(REGISTER_STATUS, status);
            if (status[3]) break;
            if (read_start > limit) fail($sformatf("%s: no fail-safe within the lag limit, STATUS %08h", what, status));
        end
        if (fault_n !== 1'b0) fail({what, ": fault_n high in fail-safe"});
    endtask

    task automatic expect_safe_output(input string what);
        if (!safe_written) fail({what, ": no safe write of 0 in fail-safe"});
        if (out_port !== SAFE_OUTPUT || out_valid !== 1'b0) fail($sformatf("%s: out_port %04h, out_valid %b in fail-safe", what, out_port, out_valid));
    endtask

    task automatic run_failsafe();
        program_t    image;
        int          falls;
        logic [31:0] status;

        // The other survivor halts during a reintegration
        image = store_every_two_program(400);
        load_program(image);
        start_cores(0, 0, 512);
        safe_expected = 1'b1;
        wait_cycles(300);
        falls = fault_falls;
        inject(0, 8, 5);
        wait_fault_edge(1'b0, falls, 200, "fault in core 0 before fail-safe");
        inject(2, 6, 16);
        wait_fail_safe(cycle + 512 + 100, "survivor halted in a reintegration");
        expect_safe_output("survivor halted in a reintegration");

        // Only a chip reset leaves fail-safe
        host_write(REGISTER_CONTROL, 32'h0);
        host_write(REGISTER_CONTROL, 32'h1);
        wait_cycles(400);
        host_read(REGISTER_STATUS, status);
        if (!status[3]) fail("RUN cleared and set again left fail-safe");
        if (fault_n !== 1'b0) fail("fail-safe did not keep fault_n low");
        expect_safe_output("RUN cleared and set again in fail-safe");
        chip_reset(4);
        expect_health(status_word(7, 0, 0, 0, 0), 0, 0, "after chip reset from fail-safe");

        // Cores 0 and 2 halt at the same store while core 1 goes on alone:
        // fail-safe, and no output write after the last one before the halt
        image = failsafe_program();
        load_program(image);
        start_cores(0, 0, 512);
        safe_expected = 1'b1;
        wait_outputs(2, 1000, "output writes before the halts");
        inject(0, 6, 16);
        inject(2, 6, 16);
        output_limit = 40;
        wait_outputs(40, 2000, "output writes before the halts");
        wait_fail_safe(cycle + 512 + 100, "two cores halted");
        wait_cycles(200);
        host_read(REGISTER_STATUS, status);
        if (!status[3] || fault_n !== 1'b0) fail($sformatf("two halted cores: STATUS %08h, fault_n %b", status, fault_n));
        expect_safe_output("two cores halted");
        chip_reset(4);
    endtask

    // ========================================================================
    // Run: output port in fail-safe
    // ========================================================================

    localparam int SAFE_SPACED_PASSES = 16;
    localparam int SAFE_QUEUED_PASSES = 200;
    localparam int SAFE_SPACING       = 6;

    // Cores 1 and 2 get different faults in x9, so the first write of x9 has
    // three different entries. All three cores are live up to it, so fault_n
    // falls at the entry. The write of x10 just before it is released a cycle
    // before the entry. It is carried out at the entry edge where out_clk
    // falls there, and is otherwise due at the safe write's edge and lost.
    task automatic three_way_entry(input int passes, input int stagger, input string what);
        logic [31:0] status;
        int          falls;
        int          carried;
        longint      last_write;

        start_cores(0, stagger, 1024, 1'b1);
        safe_expected = 1'b1;
        wait_outputs(2, 1000, {what, ": writes before the faults"});
        falls = fault_falls;
        inject(1, 9, 3);
        inject(2, 9, 4);
        wait_fault_edge(1'b0, falls, passes * 8 * 20 + 1000, {what, ": entry"});
        wait_cycles(40);
        if (!safe_written) fail({what, ": no safe write of 0 after the entry"});
        carried = passes * 8 + (fault_fall_out_clk ? 0 : 1);
        if (outputs_checked != carried)
            fail($sformatf("%s: %0d writes carried out before the safe write, expected %0d", what, outputs_checked, carried));
        last_write = output_writes[output_writes.size() - 2].cycle;
        if (!fault_fall_out_clk && last_write != fault_fall_cycle)
            fail($sformatf("%s: the last write came %0d cycles before the entry, not at its edge", what, fault_fall_cycle - last_write));
        if (safe_cycle != safe_write_cycle(fault_fall_cycle, fault_fall_out_clk))
            fail($sformatf("%s: safe write %0d cycles after the entry with out_clk %b, expected %0d", what,
                           safe_cycle - fault_fall_cycle, fault_fall_out_clk, safe_write_cycle(0, fault_fall_out_clk)));
        host_read(REGISTER_STATUS, status);
        if (!status[3] || fault_n !== 1'b0) fail($sformatf("%s: STATUS %08h, fault_n %b", what, status, fault_n));
        expect_safe_output(what);
        if (verbose) $display("%s: entry at cycle %0d, out_clk %b, safe write at %0d", what, fault_fall_cycle, fault_fall_out_clk, safe_cycle);
    endtask

    task automatic run_safe_output();
        program_t    image;
        logic [31:0] status;
        bit          phase_seen [2];
        longint      last_write;
        int          falls;

        // Spaced writes, the entry in each phase of out_clk: core 2 presents
        // last, and one more cycle of stagger moves the entry by one edge
        image = safe_stream_program(SAFE_SPACED_PASSES, SAFE_SPACING);
        load_program(image);
        for (int stagger = 20; stagger < 22; stagger++) begin
            three_way_entry(SAFE_SPACED_PASSES, stagger, $sformatf("spaced writes, stagger %0d", stagger));
            phase_seen[fault_fall_out_clk] = 1'b1;
            chip_reset(4);
        end
        if (!phase_seen[0] || !phase_seen[1]) fail("fail-safe was not entered in both phases of out_clk");

        // Queued writes are released where out_clk falls, so the entry comes
        // with out_clk high and the last write released is lost
        image = safe_stream_program(SAFE_QUEUED_PASSES, 0);
        load_program(image);
        three_way_entry(SAFE_QUEUED_PASSES, 0, "queued writes");
        if (fault_fall_out_clk !== 1'b1) fail("queued writes: fail-safe entered with out_clk low");
        chip_reset(4);

        // A failure with two live cores: core 1 is faulted while core 2 is
        // reintegrated. The write due at the safe write's edge is not carried
        // out, and nothing after it.
        start_cores(0, 0, 1024);
        safe_expected = 1'b1;
        wait_outputs(8, 1000, "queued writes before a failure");
        falls = fault_falls;
        inject(2, 8, 6);
        wait_fault_edge(1'b0, falls, 400, "failure of core 2");
        inject(1, 8, 7);
        wait_fail_safe(cycle + 1000, "core 1 failed during a reintegration");
        expect_safe_output("core 1 failed during a reintegration");
        last_write = output_writes[output_writes.size() - 2].cycle;
        if (last_write != safe_cycle - 2)
            fail($sformatf("core 1 failed during a reintegration: the last write came %0d cycles before the safe write, not one out_clk period", safe_cycle - last_write));
        if (outputs_checked >= SAFE_QUEUED_PASSES * 8) fail("core 1 failed during a reintegration: every write of x8 was carried out");
        wait_cycles(400);
        host_read(REGISTER_STATUS, status);
        if (!status[3]) fail($sformatf("core 1 failed during a reintegration: STATUS %08h", status));
        expect_register(REGISTER_FAILURES, 32'd1, "FAILURES after core 1 failed during a reintegration");

        // A chip reset leaves the safe state, and writes reach the port again
        chip_reset(4);
        expect_health(status_word(7, 0, 0, 0, 0), 0, 0, "chip reset after fail-safe");
        image = counter_program(20);
        load_program(image);
        start_cores(0, 0, 1024);
        wait_program_end(2000, "counter after fail-safe");
        expect_health(status_word(7, 0, 0, 0, 1), 0, 0, "counter after fail-safe");
        stop_cores();
    endtask

    // ========================================================================
    // Run: copy against the source's stores
    // ========================================================================

    // A core is failed either as the last pass starts, so that the
    // survivors store to words that the copy has passed, or as the sum
    // starts, while the survivors load back to back. No later pass writes
    // those words again, so a restarted core with one wrong word gives a
    // different sum and is failed again, and the released sum is the
    // model's.
    localparam int SWEEP_PASSES = 4;

    task automatic run_copy();
        program_t image;
        int       low_cycles;
        int       falls;
        int       modes   [3] = '{0, 1, 1};
        int       targets [3] = '{0, 1, 2};
        int       starts  [3] = '{SWEEP_PASSES - 1, SWEEP_PASSES - 1, SWEEP_PASSES};

        image = sweep_program(SWEEP_PASSES);
        load_program(image);
        foreach (modes[index]) begin
            write_data_word(MODE_WORD, modes[index]);
            start_cores(0, 3 * index, 1024);
            wait_outputs(starts[index], 5000, "passes before the fault");
            fail_and_reintegrate(targets[index], 13, 20, index + 1, $sformatf("sweep %0d, fault in core %0d", index, targets[index]), low_cycles, 2500);
            falls = fault_falls;
            wait_program_end(20000, $sformatf("sweep %0d", index));
            expect_health(status_word(7, 0, 0, 0, 1), index + 1, index + 1, $sformatf("after sweep %0d", index));
            if (fault_falls != falls || fault_n !== 1'b1) fail($sformatf("sweep %0d: fault_n fell after the reintegration", index));
            stop_cores();
            check_data_memory(0, 64);
        end
    endtask

    // ========================================================================
    // Run: repeated reintegration of core 1 from core 0, core 2 200 behind
    // ========================================================================

    // The survivors store in every cycle, so each copy stalls the source for
    // up to 512 cycles. Unless the other survivor loses as many, the lag
    // between them grows past the lag limit of 512 within two repeats. The
    // repeats take the same time to within a cycle, so a survivor that loses
    // one cycle more in each is found too.
    task automatic run_drift();
        program_t image;
        int       low_cycles;
        int       worst;
        int       first;

        image = store_every_cycle_program(320);
        load_program(image);
        start_cores(0, 200, 512);

        // Each repeat waits as long for core 2, 200 cycles behind the source,
        // while the stagger between the survivors stays as it was
        worst = 0;
        for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
            wait_cycles(300);
            fail_and_reintegrate(1, 8, 17 + repeat_index, repeat_index + 1,
                                 $sformatf("fault %0d in core 1", repeat_index), low_cycles);
            if (repeat_index == 0) first = low_cycles;
            if (low_cycles < first - 1 || low_cycles > first + 1)
                fail($sformatf("reintegration %0d took %0d cycles against %0d for the first: the survivors' stagger changed", repeat_index, low_cycles, first));
            if (low_cycles > worst) worst = low_cycles;
        end
        $display("FIGURE reintegration_cycles %0d", worst);

        wait_program_end(30000, "drift");
        expect_health(status_word(7, 0, 0, 0, 1), 4, 4, "drift");
        stop_cores();
        check_data_memory(0, 24);
        check_data_memory(256, 8);
    endtask

    // ========================================================================
    // Run: input replication
    // ========================================================================

    task automatic run_inputs();
        program_t image;
        int       low_cycles;
        int       falls;
        longint   inject_cycle;

        image = inputs_program(150, 6);
        load_program(image);

        // Staggered echo: samples are fixed by core 1, the second reader, and
        // released when core 2 presents them 100 cycles later. A shorter
        // delay loop in core 0, the first reader, must not let it fix them
        // earlier.
        write_data_word(MODE_WORD, 32'h0);
        samples_echoed = 1'b1;
        age_min = 100;
        age_max = 100 + 24;
        age_check = 1'b1;
        start_cores(100, 200, 1024);
        wait_outputs(12, 5000, "echoed samples");
        inject(0, 12, 1);
        wait_outputs(40, 5000, "echoed samples after a timing fault in core 0");
        age_check = 1'b0;
        expect_health(status_word(7, 0, 0, 0, 1), 0, 0, "after a timing fault in the first reader");

        // A fault in core 0, the first reader; the restarted core must take
        // the source's read index. While core 0 is failed, core 1 reads
        // first and waits for core 2, whose echo then follows within a few
        // cycles although core 2 started 100 cycles later. Samples taken
        // after fault_n falls are held to that age to the end of the
        // program, because the restarted core copies core 1 and the
        // survivors keep their spacing.
        age_min = 0;
        age_max = 24;
        fork
            fail_and_reintegrate(0, 8, 20, 1, "fault in core 0 while reading", low_cycles);
            begin
                wait_fault_edge(1'b0, fault_falls, REINTEGRATION_MAX, "fault in core 0 while reading");
                age_from_cycle = fault_fall_cycle;
                age_check = 1'b1;
            end
        join
        wait_program_end(20000, "echo");
        age_check = 1'b0;
        expect_health(status_word(7, 0, 0, 0, 1), 1, 1, "after the echo program");
        stop_cores();
        check_data_memory(0, 2);
        check_data_memory(64, 64);

        // Core 2 halts in a read-only loop. The others wait 16 reads ahead
        // of it with no entry pending, and only the wait on the replication
        // buffer can fail it.
        write_data_word(MODE_WORD, 32'h1);
        samples_echoed = 1'b0;
        start_cores(0, 0, 512);
        wait_outputs(1, 5000, "first batch");
        falls = fault_falls;
        inject(2, 7, 17);
        inject_cycle = cycle;
        wait_fault_edge(1'b0, falls, 512 + 300, "halted reader");
        if (fault_fall_cycle < inject_cycle + 480) fail($sformatf("halted reader failed %0d cycles after the fault, before the lag limit", fault_fall_cycle - inject_cycle));
        wait_fault_edge(1'b1, fault_rises, REINTEGRATION_MAX + 100, "halted reader reintegration");
        wait_program_end(20000, "read-only batches");
        expect_health(status_word(7, 0, 0, 0, 1), 2, 2, "after the read-only program");
        stop_cores();

        // Core 1 halts at a read in the cycle after it commits a store, while
        // core 0 waits there for a second reader and core 2, 40 cycles
        // behind, has not made that store yet. Core 1 alone is failed.
        write_data_word(MODE_WORD, 32'h0);
        samples_echoed = 1'b1;
        start_cores(0, 40, 512);
        wait_outputs(5, 2000, "echo before the halted reader");
        fail_and_reintegrate(1, 7, 17, 3, "core 1 halted at a read after a store", low_cycles, 512 + 300);
        wait_program_end(20000, "echo after the halted reader");
        expect_health(status_word(7, 0, 0, 0, 1), 3, 3, "after the halted reader");
        stop_cores();
    endtask

    // ========================================================================
    // Run: reintegration from halted survivors
    // ========================================================================

    // A flipped bit in x13 fails the target at the program's last entry, an
    // output write just before an ECALL. Both survivors halt before the copy
    // ends, so the source reaches its boundary halted, and the restarted core
    // must be halted too. It then commits nothing, the stuck rule finds every
    // live core halted, and the code behind the ECALL never runs.
    //
    // Edges are counted from E1 of the CONTROL.RUN write, four edges before
    // core 0 starts. The injection lands after the write of x13 (word 3) and
    // before the output write reads it in X, two edges before its entry.
    localparam int HALTED_ITERATIONS  = 100;
    localparam int HALTED_LAG_LIMIT   = 512;
    localparam int HALTED_INJECT_EDGE = 467;
    localparam int HALTED_DATA_WORDS  = 17;

    task automatic run_halted_source();
        program_t    image;
        program_t    sum_image;
        int          output_position;
        logic [31:0] zeros [$];
        logic [31:0] words [$];
        logic [31:0] status;
        longint      first_edge;
        longint      start_edge;
        longint      inject_edge;
        longint      entry_edge;
        int          first_write;
        int          writes;
        int          falls;
        int          rises;
        int          latency;
        string       what;

        image = halted_source_program(HALTED_ITERATIONS, output_position);
        sum_image = data_sum_program(HALTED_DATA_WORDS);
        for (int word = 0; word < HALTED_DATA_WORDS; word++) zeros.push_back(32'h0);

        for (int core = 0; core < 3; core++) begin
            what = $sformatf("core %0d failed", core);

            // Counters cleared, data words 0 to 16 cleared in every core
            chip_reset(4);
            spi_phase();
            spi.write_words(DATA_MEMORY, zeros, spi_cs_hold);
            foreach (zeros[word]) begin
                model.data_memory[word] = 32'h0;
                model.data_written[word] = 1'b1;
            end
            load_program(image);

            // Fault in x13 of the target
            first_write = output_writes.size();
            falls = fault_falls;
            rises = fault_rises;
            start_cores(0, 0, HALTED_LAG_LIMIT);
            safe_expected = 1'b1;
            start_edge = run_sck_cycle + RUN_START_EDGES;
            first_edge = start_edge - 4;
            inject_edge = first_edge + HALTED_INJECT_EDGE;
            entry_edge = start_edge + FIRST_ENTRY_CYCLES + output_position;
            if (inject_edge <= start_edge + FIRST_ENTRY_CYCLES + 3 || inject_edge >= entry_edge - 2)
                fail($sformatf("%s: INJECT at cycle %0d is not between the write of x13 and the output write (entry at cycle %0d)",
                               what, HALTED_INJECT_EDGE, entry_edge - first_edge));
            inject_at(inject_edge, core, 13, 4);

            // Failure at the output write, which the two survivors release
            wait_fault_edge(1'b0, falls, 200, {what, ": failure"});
            wait_program_end(500, what, 1'b1);
            latency = int'(output_writes[first_write].cycle - entry_edge) + 1;
            if (latency < 2 || latency > RELEASE_LATENCY_MAX)
                fail($sformatf("%s: output write %0d cycles after its entry, the cycle timing does not hold", what, latency));

            // The reintegration restarts the target halted
            wait_fault_edge(1'b1, rises, REINTEGRATION_MAX + 100, {what, ": reintegration"});
            if (verbose) $display("%s: failure at cycle %0d, output write at %0d, reintegration ended at %0d", what,
                                  fault_fall_cycle - first_edge, output_writes[first_write].cycle - first_edge, fault_rise_cycle - first_edge);
            if (fault_rise_cycle - fault_fall_cycle > REINTEGRATION_MAX)
                miss($sformatf("%s: reintegration took %0d cycles", what, fault_rise_cycle - fault_fall_cycle));
            host_read(REGISTER_STATUS, status);
            expect_value(status, status_word(7, 0, 0, 7, 1), {what, ": STATUS after the reintegration"});

            // No fail-safe once the stuck rule's limit has passed
            wait_until_cycle(fault_rise_cycle + HALTED_LAG_LIMIT + 200);
            spi_phase();
            spi.read_words(REGISTER_STATUS, 4, words);
            expect_value(words[0], status_word(7, 0, 0, 7, 1), {what, ": STATUS at the end"});
            expect_value(words[1], 1, {what, ": FAILURES"});
            expect_value(words[2], 1, {what, ": REINTEGRATIONS"});
            expect_value(words[3], HALTED_ITERATIONS + 1, {what, ": RELEASED"});
            if (fault_n !== 1'b1 || fault_falls != falls + 1 || fault_rises != rises + 1)
                miss($sformatf("%s: fault_n is %b at the end after %0d falls and %0d rises, expected high after one of each",
                               what, fault_n, fault_falls - falls, fault_rises - rises));
            if (safe_written) miss($sformatf("%s: fail-safe write of 0 at cycle %0d", what, safe_cycle - first_edge));
            writes = output_writes.size() - first_write;
            if (writes != 1 || output_writes[first_write].value !== HALTED_OUTPUT)
                miss($sformatf("%s: %0d output writes, the first %04h, expected exactly one of %04h",
                               what, writes, output_writes[first_write].value, HALTED_OUTPUT));
            stop_cores();

            // Core 0's data words, read by the host
            spi_phase();
            spi.read_words(DATA_MEMORY, HALTED_DATA_WORDS, words);
            foreach (words[word]) expect_value(words[word], model.data_memory[word], $sformatf("%s: data word %0d", what, word));

            // Every core's data words, summed by the cores. A core with other
            // words is failed, and the released sum is the others'.
            chip_reset(4);
            load_program(sum_image);
            start_cores(0, 0, HALTED_LAG_LIMIT);
            wait_program_end(1000, {what, ": data sum"}, 1'b1);
            wait_cycles(20);
            spi_phase();
            spi.read_words(REGISTER_STATUS, 2, words);
            expect_value(words[0], status_word(7, 0, 0, 7, 1), {what, ": STATUS after the data sum"});
            expect_value(words[1], 0, {what, ": FAILURES after the data sum of words 0 to 16"});
            stop_cores();
        end
    endtask

    // ========================================================================
    // Run: test access port, BIST and test mode
    // ========================================================================

    task automatic run_bist();
        logic [3:0]  captured_ir;
        logic [63:0] captured;
        logic [31:0] status;
        longint      start_cycle;
        longint      limit;
        int          bist_cycles;
        program_t    image;

        // IDCODE after reset, BYPASS, and an unused code
        jtag.shift_dr(64'h0, 32, captured);
        if (captured[31:0] !== TAP_IDCODE) fail($sformatf("IDCODE reads %08h", captured[31:0]));
        jtag.shift_ir(TAP_BYPASS, captured_ir);
        if (captured_ir !== TAP_IR_CAPTURE) fail($sformatf("Capture-IR gives %04b", captured_ir));
        jtag.shift_dr(64'hA5C3, 16, captured);
        if (captured[15:0] !== 16'h4B86) fail($sformatf("BYPASS shifts %04h for A5C3", captured[15:0]));
        jtag.shift_ir(4'h3, captured_ir);
        jtag.shift_dr(64'h5A, 8, captured);
        if (captured[7:0] !== 8'hB4) fail($sformatf("unused code 3 shifts %02h for 5A, not as BYPASS", captured[7:0]));
        jtag.shift_ir(TAP_IDCODE_CODE, captured_ir);
        jtag.shift_dr(64'h0, 32, captured);
        if (captured[31:0] !== TAP_IDCODE) fail($sformatf("IDCODE instruction reads %08h", captured[31:0]));
        if (jtag.outside_shift_driven != 0) fail($sformatf("tdo driven low in %0d TCK cycles outside Shift-IR and Shift-DR", jtag.outside_shift_driven));

        // BIST while the cores run: the run is lost
        image = counter_program(2000);
        load_program(image);
        start_cores(0, 0, 1024);
        wait_outputs(20, 2000, "counter before BIST");
        jtag.shift_ir(TAP_BIST_RUN, captured_ir);
        start_cycle = tck_rise_cycle;
        checking = 1'b0;
        wait_cycles(30);
        forbid_writes = 1'b1;

        // Poll until done
        jtag.shift_ir(TAP_BIST_STATUS, captured_ir);
        limit = start_cycle + BIST_CYCLES_MAX + 400;
        do begin
            jtag.shift_dr(64'h0, 13, captured);
            if (cycle > limit) fail($sformatf("BIST not done after %0d cycles", cycle - start_cycle));
        end while (!captured[12]);
        bist_cycles = int'(capture_cycle - start_cycle);
        $display("FIGURE bist_cycles %0d", bist_cycles);
        if (bist_cycles < BIST_CYCLES_MIN) fail($sformatf("BIST done after %0d cycles, fewer than the %0d operations of March C-", bist_cycles, BIST_CYCLES_MIN));
        if (captured[11:0] !== 12'hFFF) fail($sformatf("BIST pass bits %03h", captured[11:0]));
        jtag.shift_dr(64'h0, 13, captured);
        if (captured[12:0] !== 13'h1FFF) fail($sformatf("BIST status %04h read again", captured[12:0]));

        // Memories are loaded again after the BIST
        host_write(REGISTER_CONTROL, 32'h0);
        running = 1'b0;
        wait_cycles(100);
        forbid_writes = 1'b0;
        foreach (model.data_written[word]) model.data_written[word] = 1'b0;
        image = counter_program(20);
        load_program(image);
        start_cores(0, 0, 1024);
        wait_program_end(2000, "counter after BIST");
        expect_health(status_word(7, 0, 0, 0, 1), 0, 0, "after BIST");

        // Test mode forces the supervisor trim to 8, so TRIM = 12 keeps the
        // TAP in SCAN_MODE and the chip out of reset
        checking = 1'b0;
        monitors_on = 1'b0;
        jtag.shift_ir(TAP_SCAN_MODE, captured_ir);
        wait_cycles(20);
        if (out_port[15:8] !== END_MARKER[15:8]) fail($sformatf("out_port[15:8] %02h in test mode", out_port[15:8]));
        host_write(REGISTER_TRIM, 32'd12);
        wait_cycles(300);
        jtag.shift_dr(64'hA5, 8, captured);
        if (captured[7:0] !== 8'h4A) fail($sformatf("SCAN_MODE left after TRIM = 12 in test mode (DR shifts %02h)", captured[7:0]));
        if (out_port[15:8] !== END_MARKER[15:8] || fault_n !== 1'b1) fail("chip reset by TRIM = 12 in test mode");

        // A TAP reset ends test mode, and the supervisor then sees trim 12
        // and resets the whole chip through por_n
        jtag.reset_by_trst(50ns);
        jtag.idle(1);
        wait_cycles(50);
        if (out_port !== 16'h0000) fail($sformatf("out_port %04h: no chip reset from TRIM = 12 after test mode", out_port));
        rearm_monitors();
        forbid_writes = 1'b0;
        expect_register(REGISTER_TRIM, 32'd8, "TRIM after the supervisor reset");
        expect_register(REGISTER_STAGGER, 32'd0, "STAGGER after the supervisor reset");
        jtag.shift_dr(64'h0, 32, captured);
        if (captured[31:0] !== TAP_IDCODE) fail($sformatf("IDCODE reads %08h after the supervisor reset", captured[31:0]));

        // Scan outputs in place of the port's low byte
        image = counter_program(20);
        load_program(image);
        start_cores(0, 0, 1024);
        wait_program_end(2000, "counter before the scan outputs");
        stop_cores();
        if (out_port[7:0] === 8'h00) fail("out_port[7:0] is 0 before test mode, so the scan outputs can't be told from it");
        monitors_on = 1'b0;
        jtag.shift_ir(TAP_SCAN_MODE, captured_ir);
        scan_flush();
        if (out_port[7:0] !== 8'h00) fail($sformatf("out_port[7:0] %02h in test mode after zeros were shifted in, not the scan outputs", out_port[7:0]));
        pulse_rst_n(4);
        jtag.reset_by_trst(50ns);
        jtag.idle(1);
        chip_reset(4);
    endtask

    // The RTL ties the scan outputs low, while the netlist's chain ends
    // hold whatever the design left in them. Zeros shifted through every
    // chain make the two agree. The SPI segment at the head of chain 6
    // shifts on spi_sck, which must run first. scan_en opens the sample
    // register's clock gate, so in_port is first taken at two rises of
    // in_clk, and the register then holds its value through the shift.
    localparam int SCAN_SCK_CYCLES   = 300;
    localparam int SCAN_CLOCK_CYCLES = 800;

    task automatic scan_flush();
        in_port = 16'h0000;
        wait_cycles(8);
        scan_en = 1'b1;
        spi.idle_clocks(SCAN_SCK_CYCLES);
        wait_cycles(SCAN_CLOCK_CYCLES);
        scan_en = 1'b0;
        wait_cycles(2);
    endtask

    // ========================================================================
    // Run: resets against the BIST start
    // ========================================================================

    // rst_n falls 12, 4 and 0 clk cycles before the TCK edge that enters
    // Run-Test/Idle under BIST_RUN. A start after the reset has ended runs
    // the BIST to done with every pass bit, and one that the reset meets
    // runs to done or not at all. Neither that chip reset nor a later TAP
    // reset may start the BIST again, which would stop the cores and erase
    // the program.
    task automatic run_tap_resets();
        logic [3:0]  captured_ir;
        logic [63:0] captured;
        program_t    image;
        realtime     reset_delay;
        int          offsets [3] = '{-12, -4, 0};
        int          offset;

        image = counter_program(20);
        foreach (offsets[index]) begin
            offset = offsets[index];
            jtag.idle(1);
            reset_delay = 9 * 50ns + 25ns + (real'(offset) + real'($urandom_range(0, 999)) / 1000.0) * period_ns * 1ns;
            @(negedge clk);
            fork
                jtag.shift_ir(TAP_BIST_RUN, captured_ir);
                begin
                    #(reset_delay);
                    pulse_rst_n(4);
                end
            join
            rearm_monitors();
            wait_cycles(BIST_CYCLES_MAX + 200);
            jtag.shift_ir(TAP_BIST_STATUS, captured_ir);
            jtag.shift_dr(64'h0, 13, captured);
            if (captured[12] && captured[11:0] !== 12'hFFF) fail($sformatf("BIST pass bits %03h after a chip reset at its start", captured[11:0]));
            if (offset <= -12 && !captured[12]) fail("a BIST start after a chip reset was lost");
            if (verbose) $display("chip reset %0d cycles from the BIST start: done %b", offset, captured[12]);

            foreach (model.data_written[word]) model.data_written[word] = 1'b0;
            load_program(image);
            chip_reset(4);
            wait_cycles(200);
            start_cores(0, 0, 1024);
            wait_program_end(2000, "counter after a chip reset that follows a BIST start");
            stop_cores();
            jtag.reset_by_trst(50ns);
            jtag.idle(1);
            wait_cycles(200);
            start_cores(0, 0, 1024);
            wait_program_end(2000, "counter after a TAP reset that follows a BIST start");
            stop_cores();
        end
    endtask

    // ========================================================================
    // Run: resets
    // ========================================================================

    task automatic run_resets();
        program_t    image;
        logic [31:0] words [$];
        logic [31:0] value;
        logic [31:0] previous;
        logic [63:0] captured;
        logic [63:0] pattern;
        logic [3:0]  captured_ir;
        bit          bits [$];
        bit          received [$];
        realtime     last_bit_time;

        // Every frame ends with spi_cs_n rising at the last falling spi_sck
        // edge, and the program's last word and CONTROL.RUN must still be
        // written
        spi_cs_hold = 0ns;
        image = counter_program(2000);
        load_program(image);

        // --------------------------------------------------------------------
        // Chip reset alone, in mid-traffic, ending inside an SPI frame
        // --------------------------------------------------------------------

        jtag.shift_ir(TAP_BYPASS, captured_ir);
        start_cores(0, 0, 1024);
        wait_outputs(10, 2000, "counter before chip reset");
        words = '{32'h0000_0303, 32'd700, 32'd10};
        pattern = {$urandom, $urandom};
        @(negedge clk);
        fork
            spi.write_words(REGISTER_STAGGER, words, spi_cs_hold);
            jtag.shift_dr(pattern, 64, captured);
            begin
                #((8 + 16 + 32 + 12) * 40ns + $urandom_range(0, 40000) * 1ps);
                pulse_rst_n(4);
            end
        join
        if (captured !== pattern << 1) fail("a chip reset disturbed a TAP shift");
        rearm_monitors();
        forbid_writes = 1'b1;
        jtag.shift_dr(64'hA5, 8, captured);
        if (captured[7:0] !== 8'h4A) fail("a chip reset changed the TAP instruction");
        spi.read_words(REGISTER_STAGGER, 3, words);
        if (words[0] !== 32'h0 || words[1] !== 32'd1024 || words[2] !== 32'd8)
            fail($sformatf("STAGGER, LAG_LIMIT, TRIM read %0h %0d %0d: the frame cut by the chip reset was not ignored", words[0], words[1], words[2]));
        expect_health(status_word(7, 0, 0, 0, 0), 0, 0, "after chip reset in mid-traffic");
        forbid_writes = 1'b0;

        // The frame stops in its second word for the chip reset and goes on
        // after it with bits that read as a complete write of STAGGER. They
        // must be ignored to the end of the frame.
        bits.delete();
        spi.push_bits(bits, 8'h02, 8);
        spi.push_bits(bits, REGISTER_LAG_LIMIT, 16);
        spi.push_bits(bits, 32'd900, 32);
        spi.push_bits(bits, 32'd0, 13);
        spi.frame(bits, received, -1, 0ns, -1, 1'b1);
        #($urandom_range(0, 8000) * 1ps);
        pulse_rst_n(4);
        rearm_monitors();
        bits.delete();
        spi.push_bits(bits, 8'h02, 8);
        spi.push_bits(bits, REGISTER_STAGGER, 16);
        spi.push_bits(bits, 32'h0707, 32);
        spi.frame(bits, received, -1, 10ns, -1, 1'b0, 1'b1);
        spi.read_words(REGISTER_STAGGER, 2, words);
        if (words[0] !== 32'h0 || words[1] !== 32'd1024)
            fail($sformatf("STAGGER and LAG_LIMIT read %0h %0d: bits after a chip reset within a frame were carried out", words[0], words[1]));

        // --------------------------------------------------------------------
        // TAP reset by trst_n alone, in mid-traffic
        // --------------------------------------------------------------------

        start_cores(0, 0, 1024);
        wait_outputs(10, 2000, "counter before TAP reset");
        jtag.shift_ir(TAP_BYPASS, captured_ir);
        fork
            begin
                host_write(REGISTER_STAGGER, 32'h0202);
                expect_register(REGISTER_STAGGER, 32'h0202, "STAGGER written during a TAP reset");
            end
            begin
                #($urandom_range(0, 2000000) * 1ps);
                jtag.shift_dr_then_reset({$urandom, $urandom}, 1 + $urandom_range(0, 30));
                jtag.shift_dr(64'h0, 32, captured);
                if (captured[31:0] !== TAP_IDCODE) fail($sformatf("IDCODE reads %08h in the first cycles after trst_n", captured[31:0]));
            end
        join
        expect_health(status_word(7, 0, 0, 0, 1), 0, 0, "after TAP reset by trst_n");

        // TAP reset by tms, the same
        jtag.shift_ir(TAP_BYPASS, captured_ir);
        jtag.reset_by_tms();
        jtag.shift_dr(64'h0, 32, captured);
        if (captured[31:0] !== TAP_IDCODE) fail($sformatf("IDCODE reads %08h after five tck with tms high", captured[31:0]));

        // --------------------------------------------------------------------
        // SPI frame reset alone, in mid-traffic
        // --------------------------------------------------------------------

        // The second word is cut after 16 bits and must be discarded; the
        // next frame starts 100 ns after spi_cs_n rises
        bits.delete();
        spi.push_bits(bits, 8'h02, 8);
        spi.push_bits(bits, REGISTER_STAGGER, 16);
        spi.push_bits(bits, 32'h0404, 32);
        spi.push_bits(bits, 32'd600, 32);
        pattern = {$urandom, $urandom};
        jtag.shift_ir(TAP_BYPASS, captured_ir);
        fork
            begin
                spi_phase();
                spi.frame(bits, received, 8 + 16 + 32 + 16, 20ns);
                spi.read_words(REGISTER_STAGGER, 2, words);
                if (words[0] !== 32'h0404) fail($sformatf("STAGGER reads %08h after a frame cut in its second word", words[0]));
                if (words[1] !== 32'd1024) fail($sformatf("LAG_LIMIT reads %0d: a partial word was written", words[1]));
            end
            begin
                jtag.shift_dr(pattern, 64, captured);
                if (captured !== pattern << 1) fail("an SPI frame reset disturbed a TAP shift");
            end
        join
        expect_health(status_word(7, 0, 0, 0, 1), 0, 0, "after SPI frame reset");

        // --------------------------------------------------------------------
        // All three resets together, at their minimum lengths
        // --------------------------------------------------------------------

        for (int round = 0; round < 3; round++) begin
            start_cores(0, 0, 1024);
            wait_outputs(5, 2000, "counter before the three resets");
            jtag.shift_ir(TAP_BYPASS, captured_ir);
            bits.delete();
            spi.push_bits(bits, 8'h02, 8);
            spi.push_bits(bits, REGISTER_STAGGER, 16);
            spi.push_bits(bits, 32'h0505, 32);
            spi.push_bits(bits, 32'd800, 32);
            @(negedge clk);
            fork
                spi.frame(bits, received, 8 + 16 + 32 + 5 + round * 9, 5ns);
                begin
                    #((8 + 16 + 32 + 5 + round * 9) * 40ns - 100ns + $urandom_range(0, 150000) * 1ps);
                    pulse_rst_n(4);
                end
                begin
                    #((8 + 16 + 32 + 5 + round * 9) * 40ns - 100ns + $urandom_range(0, 150000) * 1ps);
                    jtag.reset_by_trst(50ns);
                end
            join
            rearm_monitors();
            forbid_writes = 1'b1;
            fork
                begin
                    jtag.shift_dr(64'h0, 32, captured);
                    if (captured[31:0] !== TAP_IDCODE) fail($sformatf("IDCODE reads %08h after the three resets", captured[31:0]));
                end
                begin
                    spi.read_words(REGISTER_STAGGER, 3, words);
                    if (words[0] !== 32'h0 || words[1] !== 32'd1024 || words[2] !== 32'd8)
                        fail($sformatf("STAGGER, LAG_LIMIT, TRIM read %0h %0d %0d after the three resets", words[0], words[1], words[2]));
                end
            join
            expect_health(status_word(7, 0, 0, 0, 0), 0, 0, "after the three resets");
            forbid_writes = 1'b0;
        end

        // --------------------------------------------------------------------
        // Chip reset in each clk cycle of an SPI word's crossing
        // --------------------------------------------------------------------

        // A data word written with spi_cs_n rising at the last falling
        // spi_sck edge; rst_n falls k clk periods after the last rising edge
        write_data_word(399, 32'h3990_0399);
        write_data_word(400, 32'h4000_0400);
        write_data_word(402, 32'h4020_0402);
        for (int offset = -3; offset <= 11; offset++) begin
            realtime reset_delay;
            previous = model.data_memory[400];
            value = {$urandom} | 32'h1;
            reset_delay = 20ns + 55 * 40ns + (real'(offset) + real'($urandom_range(0, 999)) / 1000.0) * period_ns * 1ns;
            #200ns;
            @(negedge clk);
            fork
                spi.write_word(DATA_MEMORY + 16'd400, value, 0ns);
                begin
                    #(reset_delay);
                    pulse_rst_n(4);
                end
            join
            rearm_monitors();
            spi.write_word(DATA_MEMORY + 16'd401, value ^ 32'hFFFF_0000, 0ns);
            spi.read_words(DATA_MEMORY + 16'd399, 4, words);
            if (words[1] !== previous && words[1] !== value)
                fail($sformatf("data word 400 reads %08h after a chip reset %0d cycles from its last bit, neither %08h nor %08h", words[1], offset, previous, value));
            if (offset < 0 && words[1] !== previous) fail($sformatf("a write cut by a chip reset %0d cycles before its last bit took effect", -offset));
            if (offset >= 10 && words[1] !== value) fail($sformatf("a write was lost to a chip reset %0d cycles after its last bit", offset));
            if (words[0] !== 32'h3990_0399 || words[3] !== 32'h4020_0402) fail("a chip reset during a write changed a neighbouring word");
            if (words[2] !== (value ^ 32'hFFFF_0000)) fail("the first write after a chip reset was lost");
            model.data_memory[400] = words[1];
            model.data_memory[401] = words[2];
        end

        // --------------------------------------------------------------------
        // Chip reset in each clk cycle of a read request's crossing
        // --------------------------------------------------------------------

        // rst_n falls k clk periods after the last address bit of a read of
        // ID. The slave stays in reset to the end of the frame, so every data
        // bit must be 0.
        for (int offset = -2; offset <= 10; offset++) begin
            realtime reset_delay;
            reset_delay = 20ns + 23 * 40ns + (real'(offset) + real'($urandom_range(0, 999)) / 1000.0) * period_ns * 1ns;
            #200ns;
            @(negedge clk);
            fork
                spi.read_word(REGISTER_ID, value);
                begin
                    #(reset_delay);
                    pulse_rst_n(4);
                end
            join
            rearm_monitors();
            if (value !== 32'h0) fail($sformatf("a read cut by a chip reset %0d cycles after its address returned %08h", offset, value));
            spi.read_word(REGISTER_ID, value);
            if (value !== CHIP_ID) fail($sformatf("ID reads %08h in the first frame after a chip reset", value));
        end
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    string  test_name;
    string  test_list;
    string  test_names [$];
    int     seed = 1;
    longint watchdog_cycles = 200000;

    task automatic run_test(input string name);
        case (name)
            "workload":      run_workload();
            "outputs":       run_outputs();
            "latency":       run_latency();
            "isa":           run_isa();
            "reintegration": run_reintegration();
            "failsafe":      run_failsafe();
            "safe_output":   run_safe_output();
            "copy":          run_copy();
            "drift":         run_drift();
            "inputs":        run_inputs();
            "bist":          run_bist();
            "resets":        run_resets();
            "tap_resets":    run_tap_resets();
            "halted_source": run_halted_source();
            default:         fail({"unknown test ", name});
        endcase
    endtask

    // A run may name several tests, separated by commas, with a chip reset
    // between them
    initial begin
        int first;
        if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
        first = 0;
        for (int index = 0; index <= test_list.len(); index++) begin
            if (index == test_list.len() || test_list[index] == ",") begin
                test_names.push_back(test_list.substr(first, index - 1));
                first = index + 1;
            end
        end
        void'($value$plusargs("seed=%d", seed));
        verbose = $test$plusargs("verbose");
        void'($urandom(seed));
        model = new();
        power_on();

        foreach (test_names[index]) begin
            test_name = test_names[index];
            if (index > 0) chip_reset(4);
            run_test(test_name);
            if (misses > 0) fail($sformatf("%0d checks of test %s failed", misses, test_name));
        end

        if (!failed) $display("BENCH PASS");
        $finish;
    end

    initial begin
        wait (cycle > watchdog_cycles);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    end

endmodule
