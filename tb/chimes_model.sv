// ============================================================================
// chimes_model.sv      Reference model of the cores and the release stream
// ============================================================================

package chimes_model;

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------

    localparam logic [31:0] INSTRUCTION_BASE = 32'h0000_0000;
    localparam logic [31:0] DATA_BASE        = 32'h0001_0000;
    localparam logic [31:0] OUTPUT_ADDRESS   = 32'h0002_0000;
    localparam logic [31:0] INPUT_ADDRESS    = 32'h0002_0004;
    localparam int          INSTRUCTION_WORDS = 1024;
    localparam int          DATA_WORDS        = 512;

    typedef struct {
        logic [31:0] data;
        logic [3:0]  byte_enables;
        bit          output_port;
        int          word;
    } entry_t;

    typedef enum {
        STEP_RETIRED,
        STEP_ENTRY,
        STEP_READ,
        STEP_NEEDS_SAMPLE,
        STEP_HALTED,
        STEP_IDLE
    } step_e;

    // ------------------------------------------------------------------------
    // One RV32E core with its own memories
    // ------------------------------------------------------------------------

    class rv32e_core;

        logic [31:0] instruction_memory [INSTRUCTION_WORDS];
        logic [31:0] data_memory        [DATA_WORDS];
        bit          data_written       [DATA_WORDS];
        logic [31:0] registers          [16];
        logic [31:0] pc;
        bit          halted;
        bit          idle;
        string       halt_reason;
        string       model_error;
        int          retired;
        int          reads;
        logic [15:0] samples [$];
        entry_t      entries [$];
        entry_t      outputs [$];

        function new();
            foreach (instruction_memory[index]) instruction_memory[index] = 32'h0000_0000;
            foreach (data_memory[index]) data_memory[index] = 32'h0000_0000;
            foreach (data_written[index]) data_written[index] = 1'b0;
            start();
        endfunction

        function void load_program(logic [31:0] words [$]);
            foreach (instruction_memory[index]) instruction_memory[index] = 32'h0000_0000;
            foreach (words[index]) instruction_memory[index] = words[index];
        endfunction

        // Data memory keeps its contents across a start, as the chip's does
        function void start();
            foreach (registers[index]) registers[index] = 32'h0000_0000;
            pc = 32'h0000_0000;
            halted = 1'b0;
            idle = 1'b0;
            halt_reason = "";
            model_error = "";
            retired = 0;
            reads = 0;
            samples.delete();
            entries.delete();
            outputs.delete();
        endfunction

        function void halt(string reason);
            halted = 1'b1;
            halt_reason = reason;
        endfunction

        function void write_register(int index, logic [31:0] value);
            if (index != 0) registers[index] = value;
        endfunction

        // --------------------------------------------------------------------
        // Memory access
        // --------------------------------------------------------------------

        function bit in_data(logic [31:0] address);
            return address >= DATA_BASE && address < DATA_BASE + 4 * DATA_WORDS;
        endfunction

        function bit in_input(logic [31:0] address);
            return address >= INPUT_ADDRESS && address < INPUT_ADDRESS + 4;
        endfunction

        function bit in_output(logic [31:0] address);
            return address >= OUTPUT_ADDRESS && address < OUTPUT_ADDRESS + 4;
        endfunction

        function step_e load(int funct3, int rd, logic [31:0] address);
            int size;
            logic [31:0] word;
            logic [31:0] shifted;
            logic [31:0] value;
            bit is_read;

            size = (funct3[1:0] == 2'd0) ? 1 : (funct3[1:0] == 2'd1) ? 2 : 4;
            if (funct3 == 3 || funct3 > 5) begin
                halt("illegal load");
                return STEP_HALTED;
            end
            if ((address & (size - 1)) != 0) begin
                halt("misaligned load");
                return STEP_HALTED;
            end

            is_read = 1'b0;
            if (in_data(address)) begin
                int word_index;
                word_index = (address - DATA_BASE) >> 2;
                if (!data_written[word_index]) model_error = $sformatf("program loads unwritten data word %0d", word_index);
                word = data_memory[word_index];
            end else if (in_input(address)) begin
                if (samples.size() <= reads) return STEP_NEEDS_SAMPLE;
                word = {16'h0000, samples[reads]};
                is_read = 1'b1;
            end else begin
                halt($sformatf("load outside the map at %08h", address));
                return STEP_HALTED;
            end

            shifted = word >> (8 * address[1:0]);
            case (funct3)
                0: value = {{24{shifted[7]}}, shifted[7:0]};
                1: value = {{16{shifted[15]}}, shifted[15:0]};
                4: value = {24'h000000, shifted[7:0]};
                5: value = {16'h0000, shifted[15:0]};
                default: value = shifted;
            endcase
            write_register(rd, value);
            if (is_read) begin
                reads++;
                return STEP_READ;
            end
            return STEP_RETIRED;
        endfunction

        function step_e store(int funct3, logic [31:0] source, logic [31:0] address);
            int size;
            logic [3:0] lanes;
            logic [31:0] data;
            entry_t entry;

            if (funct3 > 2) begin
                halt("illegal store");
                return STEP_HALTED;
            end
            size = 1 << funct3;
            if ((address & (size - 1)) != 0) begin
                halt("misaligned store");
                return STEP_HALTED;
            end

            lanes = (funct3 == 0) ? 4'b0001 : (funct3 == 1) ? 4'b0011 : 4'b1111;
            lanes = lanes << address[1:0];
            data = (funct3 == 0) ? {24'h0, source[7:0]} : (funct3 == 1) ? {16'h0, source[15:0]} : source;
            data = data << (8 * address[1:0]);

            entry.data = data;
            entry.byte_enables = lanes;
            if (in_data(address)) begin
                int word_index;
                word_index = (address - DATA_BASE) >> 2;
                for (int lane = 0; lane < 4; lane++) begin
                    if (lanes[lane]) data_memory[word_index][8 * lane +: 8] = data[8 * lane +: 8];
                end
                data_written[word_index] = 1'b1;
                entry.output_port = 1'b0;
                entry.word = word_index;
            end else if (in_output(address)) begin
                entry.output_port = 1'b1;
                entry.word = 0;
                outputs.push_back(entry);
            end else begin
                halt($sformatf("store outside the map at %08h", address));
                return STEP_HALTED;
            end
            entries.push_back(entry);
            return STEP_ENTRY;
        endfunction

        // --------------------------------------------------------------------
        // One instruction
        // --------------------------------------------------------------------

        function step_e step();
            logic [31:0] instruction;
            logic [31:0] next_pc;
            logic [31:0] operand1;
            logic [31:0] operand2;
            logic [31:0] immediate_i;
            logic [31:0] immediate_s;
            logic [31:0] immediate_b;
            logic [31:0] immediate_j;
            logic [31:0] result;
            logic [6:0] opcode;
            logic [4:0] rd;
            logic [4:0] rs1;
            logic [4:0] rs2;
            logic [2:0] funct3;
            logic [6:0] funct7;
            bit uses_rd;
            bit uses_rs1;
            bit uses_rs2;
            step_e outcome;

            if (halted) return STEP_HALTED;
            if (idle) return STEP_IDLE;
            if (pc[1:0] != 2'b00 || pc >= INSTRUCTION_BASE + 4 * INSTRUCTION_WORDS) begin
                halt($sformatf("fetch outside the map at %08h", pc));
                return STEP_HALTED;
            end

            instruction = instruction_memory[pc >> 2];
            opcode = instruction[6:0];
            rd = instruction[11:7];
            funct3 = instruction[14:12];
            rs1 = instruction[19:15];
            rs2 = instruction[24:20];
            funct7 = instruction[31:25];
            immediate_i = {{20{instruction[31]}}, instruction[31:20]};
            immediate_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
            immediate_b = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25], instruction[11:8], 1'b0};
            immediate_j = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20], instruction[30:21], 1'b0};

            // Register fields that the format names
            uses_rd = opcode inside {7'h37, 7'h17, 7'h6f, 7'h67, 7'h03, 7'h13, 7'h33};
            uses_rs1 = opcode inside {7'h67, 7'h63, 7'h03, 7'h23, 7'h13, 7'h33};
            uses_rs2 = opcode inside {7'h63, 7'h23, 7'h33};
            if ((uses_rd && rd > 15) || (uses_rs1 && rs1 > 15) || (uses_rs2 && rs2 > 15)) begin
                halt("register outside x0 to x15");
                return STEP_HALTED;
            end

            operand1 = registers[rs1[3:0]];
            operand2 = registers[rs2[3:0]];
            next_pc = pc + 4;
            outcome = STEP_RETIRED;

            case (opcode)
                7'h37: write_register(rd, {instruction[31:12], 12'h000});
                7'h17: write_register(rd, pc + {instruction[31:12], 12'h000});

                7'h6f: begin
                    next_pc = pc + immediate_j;
                    if (next_pc[1:0] != 2'b00) begin
                        halt("misaligned jump target");
                        return STEP_HALTED;
                    end
                    write_register(rd, pc + 4);
                end

                7'h67: begin
                    if (funct3 != 0) begin
                        halt("illegal instruction");
                        return STEP_HALTED;
                    end
                    next_pc = (operand1 + immediate_i) & 32'hffff_fffe;
                    if (next_pc[1:0] != 2'b00) begin
                        halt("misaligned jump target");
                        return STEP_HALTED;
                    end
                    write_register(rd, pc + 4);
                end

                7'h63: begin
                    bit taken;
                    case (funct3)
                        0: taken = operand1 == operand2;
                        1: taken = operand1 != operand2;
                        4: taken = $signed(operand1) < $signed(operand2);
                        5: taken = $signed(operand1) >= $signed(operand2);
                        6: taken = operand1 < operand2;
                        7: taken = operand1 >= operand2;
                        default: begin
                            halt("illegal branch");
                            return STEP_HALTED;
                        end
                    endcase
                    if (taken) begin
                        next_pc = pc + immediate_b;
                        if (next_pc[1:0] != 2'b00) begin
                            halt("misaligned branch target");
                            return STEP_HALTED;
                        end
                    end
                end

                7'h03: begin
                    outcome = load(funct3, rd, operand1 + immediate_i);
                    if (outcome == STEP_HALTED || outcome == STEP_NEEDS_SAMPLE) return outcome;
                end

                7'h23: begin
                    outcome = store(funct3, operand2, operand1 + immediate_s);
                    if (outcome == STEP_HALTED) return outcome;
                end

                7'h13: begin
                    case (funct3)
                        0: result = operand1 + immediate_i;
                        2: result = {31'b0, $signed(operand1) < $signed(immediate_i)};
                        3: result = {31'b0, operand1 < immediate_i};
                        4: result = operand1 ^ immediate_i;
                        6: result = operand1 | immediate_i;
                        7: result = operand1 & immediate_i;
                        1: begin
                            if (funct7 != 0) begin
                                halt("illegal shift");
                                return STEP_HALTED;
                            end
                            result = operand1 << instruction[24:20];
                        end
                        default: begin
                            if (funct7 == 7'h00) result = operand1 >> instruction[24:20];
                            else if (funct7 == 7'h20) result = $signed(operand1) >>> instruction[24:20];
                            else begin
                                halt("illegal shift");
                                return STEP_HALTED;
                            end
                        end
                    endcase
                    write_register(rd, result);
                end

                7'h33: begin
                    if (funct7 == 7'h00) begin
                        case (funct3)
                            0: result = operand1 + operand2;
                            1: result = operand1 << operand2[4:0];
                            2: result = {31'b0, $signed(operand1) < $signed(operand2)};
                            3: result = {31'b0, operand1 < operand2};
                            4: result = operand1 ^ operand2;
                            5: result = operand1 >> operand2[4:0];
                            6: result = operand1 | operand2;
                            default: result = operand1 & operand2;
                        endcase
                    end else if (funct7 == 7'h20 && funct3 == 0) begin
                        result = operand1 - operand2;
                    end else if (funct7 == 7'h20 && funct3 == 5) begin
                        result = $signed(operand1) >>> operand2[4:0];
                    end else begin
                        halt("illegal instruction");
                        return STEP_HALTED;
                    end
                    write_register(rd, result);
                end

                7'h0f: begin
                    if (funct3 != 0) begin
                        halt("illegal instruction");
                        return STEP_HALTED;
                    end
                end

                7'h73: begin
                    if (instruction == 32'h0000_0073) halt("ecall");
                    else if (instruction == 32'h0010_0073) halt("ebreak");
                    else halt("illegal instruction");
                    return STEP_HALTED;
                end

                default: begin
                    halt("illegal instruction");
                    return STEP_HALTED;
                end
            endcase

            if (next_pc == pc && outcome == STEP_RETIRED) idle = 1'b1;
            pc = next_pc;
            retired++;
            return outcome;
        endfunction

        // Runs until the core halts, idles, waits for a sample or reaches the
        // step limit
        function step_e run(int step_limit);
            step_e outcome;
            outcome = STEP_RETIRED;
            for (int count = 0; count < step_limit; count++) begin
                outcome = step();
                if (outcome inside {STEP_HALTED, STEP_IDLE, STEP_NEEDS_SAMPLE}) return outcome;
            end
            return outcome;
        endfunction

        // Runs until at least the given number of output writes exist
        function step_e run_to_output(int count, int step_limit);
            step_e outcome;
            outcome = STEP_RETIRED;
            for (int steps = 0; steps < step_limit && outputs.size() < count; steps++) begin
                outcome = step();
                if (outcome inside {STEP_HALTED, STEP_IDLE, STEP_NEEDS_SAMPLE}) return outcome;
            end
            return outcome;
        endfunction

    endclass

    // ------------------------------------------------------------------------
    // Release stream seen at the pins
    // ------------------------------------------------------------------------

    // Bits of out_port that an output write defines: lanes 0 and 1 of the
    // aligned store data
    function automatic logic [15:0] output_mask(entry_t entry);
        return {{8{entry.byte_enables[1]}}, {8{entry.byte_enables[0]}}};
    endfunction

    function automatic logic [15:0] output_value(entry_t entry);
        return entry.data[15:0] & output_mask(entry);
    endfunction

    // ------------------------------------------------------------------------
    // Output port in fail-safe
    // ------------------------------------------------------------------------

    // The port is written 0 once, at the first edge after the entry where
    // out_clk falls. That is the next edge where out_clk is high after the
    // entry edge, and the one after it where out_clk is low.
    localparam logic [15:0] SAFE_OUTPUT = 16'h0000;

    function automatic longint safe_write_cycle(longint entry_cycle, logic out_clk_after_entry);
        return entry_cycle + (out_clk_after_entry ? 1 : 2);
    endfunction

endpackage
