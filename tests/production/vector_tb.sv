// ============================================================================
// vector_tb.sv      Production test program applied to the netlist
// ============================================================================

module vector_tb;

    timeunit      1ns;
    timeprecision 1ps;

    localparam int      INPUTS       = 26;
    localparam int      OUTPUTS      = 22;
    localparam int      PRINT_LIMIT  = 20;
    localparam int      MAX_TIMINGS  = 16;
    localparam realtime SUPPLY_START = 200ns;

    localparam string INPUT_NAMES [INPUTS] = '{
        "clk", "rst_n", "spi_sck", "spi_cs_n", "spi_mosi", "tck", "tms", "tdi", "trst_n", "scan_en",
        "in_port[0]", "in_port[1]", "in_port[2]", "in_port[3]", "in_port[4]", "in_port[5]",
        "in_port[6]", "in_port[7]", "in_port[8]", "in_port[9]", "in_port[10]", "in_port[11]",
        "in_port[12]", "in_port[13]", "in_port[14]", "in_port[15]"
    };

    localparam string OUTPUT_NAMES [OUTPUTS] = '{
        "tdo", "spi_miso", "fault_n", "in_clk", "out_clk", "out_valid",
        "out_port[0]", "out_port[1]", "out_port[2]", "out_port[3]", "out_port[4]", "out_port[5]",
        "out_port[6]", "out_port[7]", "out_port[8]", "out_port[9]", "out_port[10]", "out_port[11]",
        "out_port[12]", "out_port[13]", "out_port[14]", "out_port[15]"
    };

    // ========================================================================
    // Pins and chip
    // ========================================================================

    logic [INPUTS-1:0]  pin_in = '0;
    wire  [OUTPUTS-1:0] pin_out;

    chimes_chip dut (
        .clk       (pin_in[0]),
        .rst_n     (pin_in[1]),
        .spi_sck   (pin_in[2]),
        .spi_cs_n  (pin_in[3]),
        .spi_mosi  (pin_in[4]),
        .tck       (pin_in[5]),
        .tms       (pin_in[6]),
        .tdi       (pin_in[7]),
        .trst_n    (pin_in[8]),
        .scan_en   (pin_in[9]),
        .in_port   (pin_in[25:10]),
        .tdo       (pin_out[0]),
        .spi_miso  (pin_out[1]),
        .fault_n   (pin_out[2]),
        .in_clk    (pin_out[3]),
        .out_clk   (pin_out[4]),
        .out_valid (pin_out[5]),
        .out_port  (pin_out[21:6])
    );

    // In the timed runs the synchronizers' first stages check their timing
    // only while this is high, and it is low in the asynchronous parts
    logic sync_checks = 1'b1;

    // ========================================================================
    // Program file
    // ========================================================================

    int    program_file;
    string program_path;
    int    line_number;

    // Order of the file's signals in the pin tables
    int    input_pin  [INPUTS];
    int    output_pin [OUTPUTS];

    typedef struct {
        string   name;
        realtime period;
        bit      is_pulse [INPUTS];
        realtime change   [INPUTS];
        realtime rise     [INPUTS];
        realtime fall     [INPUTS];
        realtime strobe;
        bit      has_strobe;
    } timing_t;

    timing_t timings [MAX_TIMINGS];
    int      timing_count;

    function automatic void stop(input string message);
        $fatal(1, "PROGRAM FAIL: %s, line %0d: %s", program_path, line_number, message);
    endfunction

    function automatic void split(input string text, output string words [$]);
        string word;
        words.delete();
        word = "";
        for (int index = 0; index < text.len(); index++) begin
            if (text[index] == "#") break;
            if (text[index] inside {8'd9, 8'd10, 8'd13, 8'd32}) begin
                if (word.len() > 0) words.push_back(word);
                word = "";
            end else begin
                word = {word, text.substr(index, index)};
            end
        end
        if (word.len() > 0) words.push_back(word);
    endfunction

    // The next line that holds words, or an empty queue at the end
    task automatic next_words(output string words [$]);
        string text;
        words.delete();
        while (words.size() == 0 && !$feof(program_file)) begin
            text = "";
            if ($fgets(text, program_file) == 0) break;
            line_number++;
            split(text, words);
        end
    endtask

    function automatic int find_name(input string name, input string names [], input int count);
        for (int index = 0; index < count; index++) begin
            if (names[index] == name) return index;
        end
        return -1;
    endfunction

    function automatic realtime to_time(input string word);
        real value;
        if ($sscanf(word, "%f", value) != 1) stop($sformatf("'%s' is not a time", word));
        return value * 1ns;
    endfunction

    function automatic int timing_index(input string name);
        for (int index = 0; index < timing_count; index++) begin
            if (timings[index].name == name) return index;
        end
        stop($sformatf("no timing set %s", name));
        return -1;
    endfunction

    // ========================================================================
    // Header
    // ========================================================================

    task automatic read_signals();
        string words [$];
        bit    seen_input  [INPUTS];
        bit    seen_output [OUTPUTS];
        int    inputs_read;
        int    outputs_read;
        int    pin;

        inputs_read  = 0;
        outputs_read = 0;
        forever begin
            next_words(words);
            if (words.size() == 0) stop("file ends in the signals block");
            if (words[0] == "end") break;
            if (words[0] == "input") begin
                for (int index = 1; index < words.size(); index++) begin
                    pin = find_name(words[index], INPUT_NAMES, INPUTS);
                    if (pin < 0) stop($sformatf("%s is not an input of chimes_chip", words[index]));
                    if (seen_input[pin]) stop($sformatf("input %s is listed twice", words[index]));
                    seen_input[pin] = 1'b1;
                    input_pin[inputs_read++] = pin;
                end
            end else if (words[0] == "output") begin
                for (int index = 1; index < words.size(); index++) begin
                    pin = find_name(words[index], OUTPUT_NAMES, OUTPUTS);
                    if (pin < 0) stop($sformatf("%s is not an output of chimes_chip", words[index]));
                    if (seen_output[pin]) stop($sformatf("output %s is listed twice", words[index]));
                    seen_output[pin] = 1'b1;
                    output_pin[outputs_read++] = pin;
                end
            end else begin
                stop($sformatf("'%s' in the signals block", words[0]));
            end
        end
        if (inputs_read != INPUTS) stop($sformatf("%0d of %0d inputs listed", inputs_read, INPUTS));
        if (outputs_read != OUTPUTS) stop($sformatf("%0d of %0d outputs listed", outputs_read, OUTPUTS));
    endtask

    task automatic read_timing(input string words [$]);
        timing_t timing;
        string   line [$];
        int      pin;
        int      signals;
        realtime edges [$];

        if (words.size() != 3) stop("timing takes a name and a period");
        if (timing_count == MAX_TIMINGS) stop($sformatf("more than %0d timing sets", MAX_TIMINGS));
        timing.name       = words[1];
        timing.period     = to_time(words[2]);
        timing.has_strobe = 1'b0;
        for (int index = 0; index < INPUTS; index++) begin
            timing.is_pulse[index] = 1'b0;
            timing.change[index]   = 0;
        end
        for (int index = 0; index < timing_count; index++) begin
            if (timings[index].name == timing.name) stop($sformatf("timing set %s is defined twice", timing.name));
        end
        if (timing.period <= 0) stop("the period must be positive");

        forever begin
            next_words(line);
            if (line.size() == 0) stop("file ends in a timing block");
            if (line[0] == "end") break;
            if (line[0] == "strobe") begin
                if (line.size() != 2) stop("strobe takes one time");
                timing.strobe     = to_time(line[1]);
                timing.has_strobe = 1'b1;
                if (timing.strobe < 0 || timing.strobe >= timing.period) stop("strobe lies outside the period");
            end else if (line[0] == "pulse" || line[0] == "nrz") begin
                signals = line.size() - ((line[0] == "pulse") ? 3 : 2);
                if (signals < 1) stop($sformatf("%s names no signal", line[0]));
                for (int index = 1; index <= signals; index++) begin
                    pin = find_name(line[index], INPUT_NAMES, INPUTS);
                    if (pin < 0) stop($sformatf("%s is not an input", line[index]));
                    if (line[0] == "pulse") begin
                        timing.is_pulse[pin] = 1'b1;
                        timing.rise[pin]     = to_time(line[line.size() - 2]);
                        timing.fall[pin]     = to_time(line[line.size() - 1]);
                        if (!(0 < timing.rise[pin] && timing.rise[pin] < timing.fall[pin] && timing.fall[pin] < timing.period)) begin
                            stop($sformatf("pulse of %s must have 0 < rise < fall < period", line[index]));
                        end
                    end else begin
                        timing.is_pulse[pin] = 1'b0;
                        timing.change[pin]   = to_time(line[line.size() - 1]);
                        if (timing.change[pin] < 0 || timing.change[pin] >= timing.period) begin
                            stop($sformatf("nrz time of %s lies outside the period", line[index]));
                        end
                    end
                end
            end else begin
                stop($sformatf("'%s' in a timing block", line[0]));
            end
        end
        if (!timing.has_strobe) stop($sformatf("timing set %s has no strobe", timing.name));

        // No input may change on a pulse edge, nor at the strobe
        for (int pin = 0; pin < INPUTS; pin++) begin
            if (timing.is_pulse[pin]) begin
                edges.push_back(timing.rise[pin]);
                edges.push_back(timing.fall[pin]);
            end
        end
        foreach (edges[index]) begin
            if (timing.strobe == edges[index]) stop($sformatf("strobe of timing set %s lies on a pulse edge", timing.name));
            for (int pin = 0; pin < INPUTS; pin++) begin
                if (!timing.is_pulse[pin] && timing.change[pin] == edges[index]) begin
                    stop($sformatf("%s changes on a pulse edge of timing set %s", INPUT_NAMES[pin], timing.name));
                end
            end
        end
        for (int pin = 0; pin < INPUTS; pin++) begin
            if (!timing.is_pulse[pin] && timing.change[pin] == timing.strobe) begin
                stop($sformatf("%s changes at the strobe of timing set %s", INPUT_NAMES[pin], timing.name));
            end
        end

        timings[timing_count++] = timing;
    endtask

    // ========================================================================
    // Cycles
    // ========================================================================

    typedef struct {
        string   name;
        string   macros;
        longint  first_cycle;
        realtime start;
        int      mismatches;
    } segment_t;

    segment_t segments [$];

    longint  cycle;
    int      mismatches;
    int      pin_mismatches [OUTPUTS];
    int      compared;
    string   segment;
    int      pattern_number;
    realtime cycle_start;
    realtime first_strobe_allowed;

    task automatic wait_until(input realtime moment);
        if (moment > $realtime) #(moment - $realtime);
    endtask

    task automatic compare(input string expects);
        logic expected;
        logic actual;
        byte  character;
        for (int index = 0; index < OUTPUTS; index++) begin
            character = expects[index];
            if (character == "X") continue;
            if ($realtime < first_strobe_allowed) stop("a bit is strobed while the supervisor holds the chip in reset");
            expected = (character == "H");
            actual   = pin_out[output_pin[index]];
            compared++;
            if (actual !== expected) begin
                mismatches++;
                pin_mismatches[output_pin[index]]++;
                if (segments.size() > 0) segments[segments.size() - 1].mismatches++;
                if (mismatches <= PRINT_LIMIT) begin
                    $display("mismatch  cycle %0d  segment %s%s  pin %s  expected %s  got %b  at %t",
                             cycle, segment, (pattern_number < 0) ? "" : $sformatf("  pattern %0d", pattern_number),
                             OUTPUT_NAMES[output_pin[index]], character, actual, $realtime);
                end
            end
        end
    endtask

    // One tester cycle: every event of the timing set in time order, the
    // strobe among them
    task automatic apply(input int set, input string drives, input string expects);
        timing_t timing;
        realtime moments [$];
        realtime moment;
        bit      value;
        int      pin;

        timing = timings[set];
        moments.push_back(0);
        moments.push_back(timing.strobe);
        for (int index = 0; index < INPUTS; index++) begin
            pin = input_pin[index];
            if (timing.is_pulse[pin]) begin
                moments.push_back(timing.rise[pin]);
                moments.push_back(timing.fall[pin]);
            end else begin
                moments.push_back(timing.change[pin]);
            end
        end
        moments.sort();
        moments = moments.unique();

        foreach (moments[slot]) begin
            moment = moments[slot];
            wait_until(cycle_start + moment);
            for (int index = 0; index < INPUTS; index++) begin
                pin   = input_pin[index];
                value = (drives[index] == "1");
                // A pulse returns to zero, also after a cycle that drove
                // the same pin as data
                if (timing.is_pulse[pin]) begin
                    if (moment == 0 || moment == timing.fall[pin]) pin_in[pin] = 1'b0;
                    if (value && moment == timing.rise[pin]) pin_in[pin] = 1'b1;
                end else if (moment == timing.change[pin]) begin
                    pin_in[pin] = value;
                end
            end
            if (moment == timing.strobe) compare(expects);
        end

        // Nets settle from x until the first input changes after time 0
        if (cycle == 0) begin
            foreach (moments[slot]) begin
                if (moments[slot] > 0 && moments[slot] != timing.strobe) begin
                    $display("FIGURE settled %0d ps", longint'(moments[slot] / 1ps));
                    break;
                end
            end
        end

        cycle_start += timing.period;
        wait_until(cycle_start);
        cycle++;
    endtask

    function automatic void check_characters(input string drives, input string expects);
        if (drives.len() != INPUTS) stop($sformatf("%0d drive characters, %0d inputs", drives.len(), INPUTS));
        if (expects.len() != OUTPUTS) stop($sformatf("%0d expect characters, %0d outputs", expects.len(), OUTPUTS));
        for (int index = 0; index < INPUTS; index++) begin
            if (!(drives[index] inside {"0", "1"})) stop($sformatf("drive character '%s'", drives.substr(index, index)));
        end
        for (int index = 0; index < OUTPUTS; index++) begin
            if (expects[index] == "S") stop("strobe mark S in a completed program");
            if (!(expects[index] inside {"L", "H", "X"})) stop($sformatf("expect character '%s'", expects.substr(index, index)));
        end
    endfunction

    // ========================================================================
    // Segments
    // ========================================================================

    function automatic bit checks_waived(input string name);
        return name inside {"bist", "functional", "idcode"};
    endfunction

    task automatic start_segment(input string words [$]);
        segment_t entry;
        if (words.size() < 2 || words.size() > 3) stop("segment takes a name and at most one of standin, model");
        if (words.size() == 3 && !(words[2] inside {"standin", "model"})) stop($sformatf("segment kind '%s'", words[2]));
        entry.name        = words[1];
        entry.macros      = (words.size() == 3) ? words[2] : "model";
        entry.first_cycle = cycle;
        entry.start       = cycle_start;
        entry.mismatches  = 0;
        segments.push_back(entry);
        segment        = entry.name;
        pattern_number = -1;
        sync_checks    = !checks_waived(entry.name);
        $display("segment %s  macros %s  from cycle %0d  at %t  synchronizer checks %s", entry.name, entry.macros, cycle,
                 cycle_start, sync_checks ? "on" : "off");
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        string   words [$];
        int      count;
        int      set;
        realtime finish;

        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("program=%s", program_path)) $fatal(1, "PROGRAM FAIL: no +program=FILE");
        program_file = $fopen(program_path, "r");
        if (program_file == 0) $fatal(1, "PROGRAM FAIL: cannot open %s", program_path);

        line_number          = 0;
        timing_count         = 0;
        cycle                = 0;
        mismatches           = 0;
        pin_mismatches       = '{default: 0};
        compared             = 0;
        segment              = "(none)";
        pattern_number       = -1;
        cycle_start          = 0;
        first_strobe_allowed = SUPPLY_START;

        next_words(words);
        if (words.size() != 2 || words[0] != "pvec" || words[1] != "1") stop("the file does not start with 'pvec 1'");

        forever begin
            next_words(words);
            if (words.size() == 0) break;
            case (words[0])
                "signals": read_signals();
                "timing":  read_timing(words);
                "segment": start_segment(words);
                "pattern": begin
                    if (words.size() != 2 || $sscanf(words[1], "%d", pattern_number) != 1) stop("pattern takes a number");
                end
                "V": begin
                    if (words.size() != 4) stop("V takes a timing set, drives and expects");
                    set = timing_index(words[1]);
                    check_characters(words[2], words[3]);
                    apply(set, words[2], words[3]);
                end
                "R": begin
                    if (words.size() != 5 || $sscanf(words[1], "%d", count) != 1 || count < 1) stop("R takes a count, a timing set, drives and expects");
                    set = timing_index(words[2]);
                    check_characters(words[3], words[4]);
                    for (int index = 0; index < OUTPUTS; index++) begin
                        if (words[4][index] != "X") stop("R repeats only cycles that strobe nothing");
                    end
                    repeat (count) apply(set, words[3], words[4]);
                end
                default: stop($sformatf("'%s' is not a program line", words[0]));
            endcase
        end
        $fclose(program_file);

        // Segment times
        finish = cycle_start;
        foreach (segments[index]) begin
            longint  cycles;
            realtime span;
            cycles = ((index + 1 < segments.size()) ? segments[index + 1].first_cycle : cycle) - segments[index].first_cycle;
            span   = ((index + 1 < segments.size()) ? segments[index + 1].start : finish) - segments[index].start;
            $display("FIGURE segment %s  cycles %0d  time %t  mismatches %0d", segments[index].name, cycles, span,
                     segments[index].mismatches);
        end
        for (int pin = 0; pin < OUTPUTS; pin++) begin
            if (pin_mismatches[pin] != 0) $display("FIGURE pin %s  mismatches %0d", OUTPUT_NAMES[pin], pin_mismatches[pin]);
        end
        $display("read %0d lines, %0d cycles, %t, %0d bits compared, %0d mismatches", line_number, cycle, finish, compared, mismatches);

        if (cycle == 0) $fatal(1, "PROGRAM FAIL: %s holds no cycle", program_path);
        if (mismatches != 0) $fatal(1, "PROGRAM FAIL: %0d mismatches", mismatches);
        $display("PROGRAM PASS");
        $finish;
    end

endmodule
