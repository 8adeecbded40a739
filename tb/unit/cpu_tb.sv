// ============================================================================
// cpu_tb.sv      Unit testbench of the RV32E core
// ============================================================================

`timescale 1ns/1ps

module cpu_tb;

    // ------------------------------------------------------------------------
    // Clock, reset and run control
    // ------------------------------------------------------------------------

    real         period_ns = 8.51;
    logic        clk       = 1'b0;
    logic        rst_n     = 1'b0;
    int unsigned cycle     = 0;
    int unsigned errors    = 0;
    string       test_name = "random";
    int unsigned seed      = 1;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
    end

    always #(period_ns / 2.0) clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        clear;
    logic        run;
    logic        stall;
    logic        hold;
    logic        held;
    logic        halted;
    logic        commit_valid;
    logic        commit_output;
    logic [8:0]  commit_word;
    logic [3:0]  commit_be;
    logic [31:0] commit_data;
    logic        commit_full;
    logic        in_read;
    logic        in_ready;
    logic [15:0] in_data;
    logic        mem_req;
    logic        mem_write;
    logic        mem_imem;
    logic [9:0]  mem_addr;
    logic [31:0] mem_wdata;
    logic [31:0] mem_rdata;
    logic        state_write;
    logic [4:0]  state_index;
    logic [31:0] state_wdata;
    logic [31:0] state_rdata;
    logic        inject;
    logic [3:0]  inject_reg;
    logic [4:0]  inject_bit;
    logic        bist_active;
    logic        bist_write;
    logic        bist_read;
    logic        bist_data;
    logic        bist_clear;
    logic [8:0]  bist_addr;
    logic [1:0]  bist_fail;

    cpu dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .clear         (clear),
        .run           (run),
        .stall         (stall),
        .hold          (hold),
        .halt          (1'b0),
        .held          (held),
        .halted        (halted),
        .commit_valid  (commit_valid),
        .commit_output (commit_output),
        .commit_word   (commit_word),
        .commit_be     (commit_be),
        .commit_data   (commit_data),
        .commit_full   (commit_full),
        .in_read       (in_read),
        .in_ready      (in_ready),
        .in_data       (in_data),
        .mem_req       (mem_req),
        .mem_write     (mem_write),
        .mem_imem      (mem_imem),
        .mem_addr      (mem_addr),
        .mem_wdata     (mem_wdata),
        .mem_rdata     (mem_rdata),
        .state_write   (state_write),
        .state_index   (state_index),
        .state_wdata   (state_wdata),
        .state_rdata   (state_rdata),
        .inject        (inject),
        .inject_reg    (inject_reg),
        .inject_bit    (inject_bit),
        .bist_active   (bist_active),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_data     (bist_data),
        .bist_clear    (bist_clear),
        .bist_addr     (bist_addr),
        .bist_fail     (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Stimulus sources
    // ------------------------------------------------------------------------

    // Directed tasks and the noise generators drive separate variables.
    logic        task_stall      = 1'b0;
    logic        task_hold       = 1'b0;
    logic        task_full       = 1'b0;
    logic        task_mem_req    = 1'b0;
    logic        task_mem_write  = 1'b0;
    logic        task_mem_imem   = 1'b0;
    logic [9:0]  task_mem_addr   = '0;
    logic [31:0] task_mem_wdata  = '0;
    logic        noise_on        = 1'b0;
    logic        noise_stall     = 1'b0;
    logic        noise_hold      = 1'b0;
    logic        noise_full      = 1'b0;
    logic        noise_ready     = 1'b1;
    logic        noise_mem_req   = 1'b0;
    logic        noise_mem_write = 1'b0;
    logic        noise_mem_imem  = 1'b0;
    logic [9:0]  noise_mem_addr  = '0;
    logic [31:0] noise_mem_wdata = '0;

    assign stall       = task_stall | noise_stall;
    assign hold        = task_hold | noise_hold;
    assign commit_full = task_full | noise_full;
    assign in_ready    = noise_ready;
    assign mem_req     = task_mem_req | noise_mem_req;
    assign mem_write   = noise_mem_req ? noise_mem_write : task_mem_write;
    assign mem_imem    = noise_mem_req ? noise_mem_imem : task_mem_imem;
    assign mem_addr    = noise_mem_req ? noise_mem_addr : task_mem_addr;
    assign mem_wdata   = noise_mem_req ? noise_mem_wdata : task_mem_wdata;

    initial begin
        clear       = 1'b0;
        run         = 1'b0;
        state_write = 1'b0;
        state_index = '0;
        state_wdata = '0;
        inject      = 1'b0;
        inject_reg  = '0;
        inject_bit  = '0;
        bist_active = 1'b0;
        bist_write  = 1'b0;
        bist_read   = 1'b0;
        bist_data   = 1'b0;
        bist_clear  = 1'b0;
        bist_addr   = '0;
    end

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    // Own generators keep programs equal in every simulator.
    logic [31:0] program_random_state = 32'h1234_5678;
    logic [31:0] noise_random_state   = 32'h8765_4321;

    function automatic logic [31:0] next_random(inout logic [31:0] state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic int unsigned pick(input int unsigned limit);
        return next_random(program_random_state) % limit;
    endfunction

    function automatic int unsigned noise(input int unsigned limit);
        return next_random(noise_random_state) % limit;
    endfunction

    // ------------------------------------------------------------------------
    // Instruction encoding
    // ------------------------------------------------------------------------

    localparam logic [6:0] LUI    = 7'b0110111;
    localparam logic [6:0] AUIPC  = 7'b0010111;
    localparam logic [6:0] JAL    = 7'b1101111;
    localparam logic [6:0] JALR   = 7'b1100111;
    localparam logic [6:0] BRANCH = 7'b1100011;
    localparam logic [6:0] LOAD   = 7'b0000011;
    localparam logic [6:0] STORE  = 7'b0100011;
    localparam logic [6:0] OP_IMM = 7'b0010011;
    localparam logic [6:0] OP     = 7'b0110011;
    localparam logic [6:0] FENCE  = 7'b0001111;
    localparam logic [6:0] SYSTEM = 7'b1110011;

    localparam logic [31:0] ECALL  = 32'h0000_0073;
    localparam logic [31:0] EBREAK = 32'h0010_0073;
    localparam logic [31:0] NOP    = 32'h0000_0013;

    // funct3 names
    localparam logic [2:0] F_ADD  = 3'd0;
    localparam logic [2:0] F_SLL  = 3'd1;
    localparam logic [2:0] F_SLT  = 3'd2;
    localparam logic [2:0] F_SLTU = 3'd3;
    localparam logic [2:0] F_XOR  = 3'd4;
    localparam logic [2:0] F_SR   = 3'd5;
    localparam logic [2:0] F_OR   = 3'd6;
    localparam logic [2:0] F_AND  = 3'd7;
    localparam logic [2:0] F_B    = 3'd0;
    localparam logic [2:0] F_H    = 3'd1;
    localparam logic [2:0] F_W    = 3'd2;
    localparam logic [2:0] F_BU   = 3'd4;
    localparam logic [2:0] F_HU   = 3'd5;
    localparam logic [2:0] F_BEQ  = 3'd0;
    localparam logic [2:0] F_BNE  = 3'd1;
    localparam logic [2:0] F_BLT  = 3'd4;
    localparam logic [2:0] F_BGE  = 3'd5;
    localparam logic [2:0] F_BLTU = 3'd6;
    localparam logic [2:0] F_BGEU = 3'd7;

    function automatic logic [31:0] r_type(input logic [6:0] funct7, input int rs2, input int rs1,
                                           input logic [2:0] funct3, input int rd, input logic [6:0] opcode);
        return {funct7, 5'(rs2), 5'(rs1), funct3, 5'(rd), opcode};
    endfunction

    function automatic logic [31:0] i_type(input int immediate, input int rs1, input logic [2:0] funct3,
                                           input int rd, input logic [6:0] opcode);
        logic [31:0] value;
        value = 32'(immediate);
        return {value[11:0], 5'(rs1), funct3, 5'(rd), opcode};
    endfunction

    function automatic logic [31:0] s_type(input int immediate, input int rs2, input int rs1, input logic [2:0] funct3);
        logic [31:0] value;
        value = 32'(immediate);
        return {value[11:5], 5'(rs2), 5'(rs1), funct3, value[4:0], STORE};
    endfunction

    function automatic logic [31:0] b_type(input int offset, input int rs1, input int rs2, input logic [2:0] funct3);
        logic [31:0] value;
        value = 32'(offset);
        return {value[12], value[10:5], 5'(rs2), 5'(rs1), funct3, value[4:1], value[11], BRANCH};
    endfunction

    function automatic logic [31:0] u_type(input logic [19:0] upper, input int rd, input logic [6:0] opcode);
        return {upper, 5'(rd), opcode};
    endfunction

    function automatic logic [31:0] j_type(input int offset, input int rd);
        logic [31:0] value;
        value = 32'(offset);
        return {value[20], value[10:1], value[11], value[19:12], 5'(rd), JAL};
    endfunction

    // ------------------------------------------------------------------------
    // Program and memory images
    // ------------------------------------------------------------------------

    logic [31:0] imem_image [1024];
    logic [31:0] dmem_image [512];
    int unsigned program_length;

    function automatic void new_program();
        for (int index = 0; index < 1024; index++) begin
            imem_image[index] = ECALL;
        end
        program_length = 0;
    endfunction

    function automatic void emit(input logic [31:0] word);
        imem_image[program_length] = word;
        program_length++;
    endfunction

    function automatic void emit_at(input int unsigned byte_address, input logic [31:0] word);
        imem_image[byte_address / 4] = word;
    endfunction

    function automatic void load_immediate(input int rd, input logic [31:0] value);
        logic [31:0] upper;
        upper = value + 32'h800;
        emit(u_type(upper[31:12], rd, LUI));
        emit(i_type(int'(value[11:0]), rd, F_ADD, rd, OP_IMM));
    endfunction

    function automatic void random_data();
        for (int index = 0; index < 512; index++) begin
            dmem_image[index] = next_random(program_random_state);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Input port samples
    // ------------------------------------------------------------------------

    function automatic logic [15:0] sample(input int unsigned number);
        return 16'((number * 40503 + 12345) ^ (seed * 977));
    endfunction

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic        output_port;
        logic [8:0]  word;
        logic [3:0]  be;
        logic [31:0] data;
    } commit_t;

    logic [31:0] model_registers [16];
    logic [31:0] model_dmem [512];
    commit_t     expected_commits [$];
    int unsigned model_inputs;

    function automatic logic [31:0] alu_reference(input logic [2:0] funct3, input logic alternate,
                                                  input logic [31:0] a, input logic [31:0] b);
        case (funct3)
            F_ADD:   return alternate ? a - b : a + b;
            F_SLL:   return a << b[4:0];
            F_SLT:   return {31'd0, $signed(a) < $signed(b)};
            F_SLTU:  return {31'd0, a < b};
            F_XOR:   return a ^ b;
            F_SR:    return alternate ? 32'($signed(a) >>> b[4:0]) : a >> b[4:0];
            F_OR:    return a | b;
            default: return a & b;
        endcase
    endfunction

    function automatic void model_write(input logic [4:0] rd, input logic [31:0] value);
        if (rd != 5'd0) begin
            model_registers[rd[3:0]] = value;
        end
    endfunction

    // Runs from PC 0 until the core must halt and returns the steps taken.
    function automatic int unsigned model_run(input int unsigned step_limit);
        logic [31:0] pc;
        logic [31:0] instruction;
        logic [31:0] next_pc;
        logic [6:0]  opcode;
        logic [4:0]  rd;
        logic [4:0]  rs1;
        logic [4:0]  rs2;
        logic [2:0]  funct3;
        logic [6:0]  funct7;
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] immediate_i;
        logic [31:0] immediate_s;
        logic [31:0] immediate_b;
        logic [31:0] immediate_j;
        logic [31:0] address;
        logic [31:0] word;
        logic [31:0] value;
        logic [31:0] mask;
        logic [3:0]  be;
        logic        stop;
        logic        taken;
        int unsigned steps;

        pc    = 0;
        steps = 0;
        for (int index = 0; index < 512; index++) begin
            model_dmem[index] = dmem_image[index];
        end
        model_inputs = 0;
        expected_commits.delete();

        while (steps < step_limit) begin
            if (pc[31:12] != 0 || pc[1:0] != 0) begin
                break;
            end
            instruction = imem_image[pc[11:2]];
            opcode      = instruction[6:0];
            rd          = instruction[11:7];
            funct3      = instruction[14:12];
            rs1         = instruction[19:15];
            rs2         = instruction[24:20];
            funct7      = instruction[31:25];
            a           = model_registers[rs1[3:0]];
            b           = model_registers[rs2[3:0]];
            immediate_i = {{20{instruction[31]}}, instruction[31:20]};
            immediate_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
            immediate_b = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25], instruction[11:8], 1'b0};
            immediate_j = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20], instruction[30:21], 1'b0};
            next_pc     = pc + 4;
            stop        = 1'b0;

            case (opcode)
                LUI: begin
                    stop = rd[4];
                    if (!stop) model_write(rd, {instruction[31:12], 12'd0});
                end
                AUIPC: begin
                    stop = rd[4];
                    if (!stop) model_write(rd, pc + {instruction[31:12], 12'd0});
                end
                JAL: begin
                    stop = rd[4];
                    if (!stop) begin
                        model_write(rd, pc + 4);
                        next_pc = pc + immediate_j;
                    end
                end
                JALR: begin
                    stop = rd[4] | rs1[4] | (funct3 != 0);
                    if (!stop) begin
                        next_pc = (a + immediate_i) & ~32'd1;
                        model_write(rd, pc + 4);
                    end
                end
                BRANCH: begin
                    stop = rs1[4] | rs2[4] | (funct3 == 3'd2) | (funct3 == 3'd3);
                    case (funct3)
                        F_BEQ:   taken = a == b;
                        F_BNE:   taken = a != b;
                        F_BLT:   taken = $signed(a) < $signed(b);
                        F_BGE:   taken = $signed(a) >= $signed(b);
                        F_BLTU:  taken = a < b;
                        default: taken = a >= b;
                    endcase
                    if (!stop && taken) next_pc = pc + immediate_b;
                end
                LOAD: begin
                    address = a + immediate_i;
                    stop    = rd[4] | rs1[4] | (funct3 == 3'd3) | (funct3 > 3'd5);
                    stop    = stop | (funct3[1:0] == 2'd1 && address[0]) | (funct3[1:0] == 2'd2 && address[1:0] != 0);
                    if (!stop) begin
                        if (address[31:11] == 21'h20) begin
                            word = model_dmem[address[10:2]];
                        end else if (address[31:2] == 30'h8001) begin
                            word = {16'd0, sample(model_inputs)};
                            model_inputs++;
                        end else begin
                            stop = 1'b1;
                        end
                    end
                    if (!stop) begin
                        value = word >> (8 * address[1:0]);
                        case (funct3)
                            F_B:     value = {{24{value[7]}}, value[7:0]};
                            F_H:     value = {{16{value[15]}}, value[15:0]};
                            F_BU:    value = {24'd0, value[7:0]};
                            F_HU:    value = {16'd0, value[15:0]};
                            default: value = word;
                        endcase
                        model_write(rd, value);
                    end
                end
                STORE: begin
                    address = a + immediate_s;
                    stop    = rs1[4] | rs2[4] | (funct3 > 3'd2);
                    stop    = stop | (funct3 == F_H && address[0]) | (funct3 == F_W && address[1:0] != 0);
                    stop    = stop | !(address[31:11] == 21'h20 || address[31:2] == 30'h8000);
                    if (!stop) begin
                        case (funct3)
                            F_B:     be = 4'b0001 << address[1:0];
                            F_H:     be = address[1] ? 4'b1100 : 4'b0011;
                            default: be = 4'b1111;
                        endcase
                        mask  = {{8{be[3]}}, {8{be[2]}}, {8{be[1]}}, {8{be[0]}}};
                        value = (b << (8 * address[1:0])) & mask;
                        if (address[31:11] == 21'h20) begin
                            model_dmem[address[10:2]] = (model_dmem[address[10:2]] & ~mask) | value;
                            expected_commits.push_back({1'b0, address[10:2], be, value});
                        end else begin
                            expected_commits.push_back({1'b1, 9'd0, be, value});
                        end
                    end
                end
                OP_IMM: begin
                    stop = rd[4] | rs1[4];
                    if (funct3 == F_SLL) stop = stop | (funct7 != 0);
                    if (funct3 == F_SR) stop = stop | (funct7 != 0 && funct7 != 7'h20);
                    if (!stop) model_write(rd, alu_reference(funct3, funct3 == F_SR && funct7 == 7'h20, a, immediate_i));
                end
                OP: begin
                    stop = rd[4] | rs1[4] | rs2[4];
                    stop = stop | !(funct7 == 0 || (funct7 == 7'h20 && (funct3 == F_ADD || funct3 == F_SR)));
                    if (!stop) model_write(rd, alu_reference(funct3, funct7 == 7'h20, a, b));
                end
                FENCE: begin
                    stop = funct3 != 0;
                end
                default: begin
                    stop = 1'b1;
                end
            endcase

            if (stop) begin
                break;
            end
            pc = next_pc;
            steps++;
        end
        return steps;
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    task automatic fail(input string message);
        errors++;
        $error("cycle %0d: %s", cycle, message);
    endtask

    // commit stream and skew-buffer occupancy
    int unsigned skew_capacity    = 0;
    int unsigned skew_drain       = 100;
    int unsigned skew_count       = 0;
    int unsigned commit_count     = 0;
    int unsigned commit_cycles [$];
    logic [31:0] output_values [$];
    logic        check_commits    = 1'b1;
    logic        previous_full    = 1'b0;
    logic        previous_stall   = 1'b0;
    logic        previous_port    = 1'b0;
    logic        previous_allowed = 1'b0;

    always @(posedge clk) begin
        commit_t seen;
        commit_t wanted;

        if (rst_n && commit_valid) begin
            seen = {commit_output, commit_word, commit_be, commit_data};
            commit_count++;
            commit_cycles.push_back(cycle);
            if (commit_output) begin
                output_values.push_back(commit_data);
            end
            if (check_commits) begin
                if (expected_commits.size() == 0) begin
                    fail($sformatf("unexpected commit %h", seen));
                end else begin
                    wanted = expected_commits.pop_front();
                    if (seen !== wanted) begin
                        fail($sformatf("commit %h, expected %h", seen, wanted));
                    end
                end
            end
            if (!previous_stall && (previous_full || previous_port || !previous_allowed)) begin
                fail("a store entered the memory stage while it was not allowed");
            end
        end

        if (rst_n && held && (commit_valid || in_read)) begin
            fail("held while a commit or an input read is active");
        end
        if (rst_n && in_read && stall) begin
            fail("in_read while stalled");
        end

        // skew buffer with commit_full while two or fewer entries are free
        if (commit_valid) begin
            skew_count++;
        end
        if (skew_count > 0 && noise(100) < skew_drain) begin
            skew_count--;
        end
        if (skew_capacity != 0 && skew_count > skew_capacity) begin
            fail("skew buffer overflow");
        end
        noise_full <= skew_capacity != 0 && skew_capacity - skew_count <= 2;

        previous_full    = commit_full;
        previous_stall   = stall;
        previous_port    = mem_req & (~mem_imem | mem_write);
        previous_allowed = run & ~hold;
    end

    // input port, whose n-th read in a program returns sample n
    int unsigned input_reads    = 0;
    int unsigned input_cycles [$];
    int unsigned ready_percent  = 100;

    assign in_data = sample(input_reads);

    always @(posedge clk) begin
        if (in_read) begin
            input_cycles.push_back(cycle);
        end
        if (in_read && in_ready) begin
            input_reads <= input_reads + 1;
        end
        noise_ready <= noise(100) < ready_percent;
    end

    // ------------------------------------------------------------------------
    // Noise on stall, hold and the memory access port
    // ------------------------------------------------------------------------

    // Port writes to the instruction SRAM rewrite a word with its own value.

    int unsigned stall_percent = 0;
    int unsigned hold_percent  = 0;
    int unsigned port_percent  = 0;
    int unsigned hold_left     = 0;
    logic [31:0] port_shadow [512];
    logic        rdata_check [4];
    logic [31:0] rdata_expect [4];
    logic [31:0] held_state [16];
    logic [15:0] held_known;
    int unsigned held_index;

    always @(posedge clk) begin
        logic [31:0] word;
        int unsigned choice;

        // mem_rdata two cycles after the request cycle
        if (rdata_check[3] && mem_rdata !== rdata_expect[3]) begin
            fail($sformatf("mem_rdata %h, expected %h", mem_rdata, rdata_expect[3]));
        end
        rdata_check[3]  = rdata_check[2];
        rdata_expect[3] = rdata_expect[2];
        rdata_check[2]  = rdata_check[1];
        rdata_expect[2] = rdata_expect[1];
        rdata_check[1]  = 1'b0;

        noise_stall     <= noise_on && noise(100) < stall_percent;
        noise_mem_req   <= 1'b0;
        noise_mem_write <= 1'b0;
        if (noise_on && noise(100) < port_percent) begin
            choice = noise(4);
            noise_mem_req <= 1'b1;
            if (choice == 3) begin
                word = noise(1024);
                noise_mem_imem  <= 1'b1;
                noise_mem_write <= 1'b1;
                noise_mem_addr  <= word[9:0];
                noise_mem_wdata <= imem_image[word];
            end else if (choice == 0) begin
                word = noise(1024);
                noise_mem_imem  <= 1'b1;
                noise_mem_addr  <= word[9:0];
                rdata_check[1]  = 1'b1;
                rdata_expect[1] = imem_image[word];
            end else if (choice == 1) begin
                word = 256 + noise(256);
                noise_mem_imem  <= 1'b0;
                noise_mem_addr  <= word[9:0];
                rdata_check[1]  = 1'b1;
                rdata_expect[1] = port_shadow[word];
            end else begin
                word = 384 + noise(128);
                noise_mem_imem     <= 1'b0;
                noise_mem_write    <= 1'b1;
                noise_mem_addr     <= word[9:0];
                port_shadow[word]  = next_random(noise_random_state);
                noise_mem_wdata    <= port_shadow[word];
            end
        end

        // hold windows, with the state port read while held
        if (hold_left > 0) begin
            hold_left--;
        end else if (noise_on && noise(100) < hold_percent) begin
            hold_left = 1 + noise(24);
        end
        noise_hold <= hold_left > 0;
        if (!(noise_on && hold && held)) begin
            held_known = '0;
            held_index = 0;
        end else begin
            if (held_known[held_index] && state_rdata !== held_state[held_index]) begin
                fail($sformatf("state %0d changed while held", held_index));
            end
            held_state[held_index] = state_rdata;
            held_known[held_index] = 1'b1;
            held_index = (held_index + 1) % 16;
        end
    end

    // state port index follows the held scan unless a task owns it
    logic task_state = 1'b0;

    always @(negedge clk) begin
        if (!task_state) begin
            state_index <= 5'(held_index);
        end
    end

    // ------------------------------------------------------------------------
    // Tasks
    // ------------------------------------------------------------------------

    task automatic step(input int unsigned count = 1);
        repeat (count) @(posedge clk);
    endtask

    task automatic load_memories();
        for (int index = 0; index < 1024; index++) begin
            @(posedge clk);
            task_mem_req   <= 1'b1;
            task_mem_write <= 1'b1;
            task_mem_imem  <= 1'b1;
            task_mem_addr  <= 10'(index);
            task_mem_wdata <= imem_image[index];
        end
        for (int index = 0; index < 512; index++) begin
            @(posedge clk);
            task_mem_imem  <= 1'b0;
            task_mem_addr  <= 10'(index);
            task_mem_wdata <= dmem_image[index];
            port_shadow[index] = dmem_image[index];
        end
        @(posedge clk);
        task_mem_req   <= 1'b0;
        task_mem_write <= 1'b0;
    endtask

    task automatic port_read(input logic imem, input logic [9:0] address, output logic [31:0] data);
        @(posedge clk);
        task_mem_req   <= 1'b1;
        task_mem_write <= 1'b0;
        task_mem_imem  <= imem;
        task_mem_addr  <= address;
        @(posedge clk);
        task_mem_req <= 1'b0;
        @(posedge clk);
        @(negedge clk);
        data = mem_rdata;
    endtask

    task automatic pulse_clear();
        @(posedge clk);
        clear <= 1'b1;
        @(posedge clk);
        clear <= 1'b0;
    endtask

    task automatic wait_for(input string what, ref logic signal_value, input int unsigned limit);
        int unsigned waited;
        waited = 0;
        while (signal_value !== 1'b1) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("timeout waiting for %s", what));
                return;
            end
        end
    endtask

    task automatic read_state(input int index, output logic [31:0] value);
        task_state = 1'b1;
        @(posedge clk);
        state_index <= 5'(index);
        @(negedge clk);
        value = state_rdata;
        task_state = 1'b0;
    endtask

    task automatic write_state(input int index, input logic [31:0] value);
        task_state = 1'b1;
        @(posedge clk);
        state_write <= 1'b1;
        state_index <= 5'(index);
        state_wdata <= value;
        @(posedge clk);
        state_write <= 1'b0;
        task_state = 1'b0;
    endtask

    task automatic flip_bit(input int index, input int bit_number);
        @(posedge clk);
        inject     <= 1'b1;
        inject_reg <= 4'(index);
        inject_bit <= 5'(bit_number);
        @(posedge clk);
        inject <= 1'b0;
    endtask

    task automatic check_registers(input string name);
        logic [31:0] value;
        for (int index = 1; index < 16; index++) begin
            read_state(index, value);
            if (value !== model_registers[index]) begin
                fail($sformatf("%s: x%0d = %h, expected %h", name, index, value, model_registers[index]));
            end
        end
    endtask

    // Loads the images, runs from PC 0 until the core halts and compares the
    // commits and registers with the reference model.
    task automatic run_program(input string name, input int unsigned cycle_limit = 20000);
        int unsigned steps;

        steps = model_run(100000);
        run <= 1'b0;
        load_memories();
        input_reads <= 0;
        pulse_clear();
        @(posedge clk);
        run      <= 1'b1;
        noise_on <= stall_percent != 0 || hold_percent != 0 || port_percent != 0;
        wait_for("halted", halted, cycle_limit);
        noise_on <= 1'b0;
        hold_left = 0;
        step(4);
        run <= 1'b0;
        wait_for("held", held, 50);
        if (expected_commits.size() != 0) begin
            fail($sformatf("%s: %0d commits missing", name, expected_commits.size()));
            expected_commits.delete();
        end
        check_registers(name);
        $display("%s: %0d instructions, %0d commits", name, steps, commit_count);
        commit_count = 0;
    endtask

    // ------------------------------------------------------------------------
    // Test: instruction set with known answers
    // ------------------------------------------------------------------------

    logic [31:0] known_answers [$];

    function automatic void put(input int rd, input logic [31:0] answer);
        emit(s_type(0, rd, 2, F_W));
        known_answers.push_back(answer);
    endfunction

    task automatic test_isa();
        int unsigned here;

        new_program();
        known_answers.delete();
        output_values.delete();
        for (int index = 0; index < 512; index++) begin
            dmem_image[index] = 32'(index) * 32'h0101_0101;
        end

        load_immediate(1, 32'h0001_0000);
        load_immediate(2, 32'h0002_0000);
        load_immediate(3, 32'h8000_0000);
        load_immediate(4, 32'd3);

        // register-register
        emit(r_type(7'h00, 4, 3, F_ADD, 5, OP));   put(5, 32'h8000_0003);
        emit(r_type(7'h20, 4, 3, F_ADD, 5, OP));   put(5, 32'h7fff_fffd);
        emit(r_type(7'h00, 4, 4, F_SLL, 5, OP));   put(5, 32'h0000_0018);
        emit(r_type(7'h00, 4, 3, F_SLT, 5, OP));   put(5, 32'h0000_0001);
        emit(r_type(7'h00, 4, 3, F_SLTU, 5, OP));  put(5, 32'h0000_0000);
        emit(r_type(7'h00, 4, 3, F_XOR, 5, OP));   put(5, 32'h8000_0003);
        emit(r_type(7'h00, 4, 3, F_SR, 5, OP));    put(5, 32'h1000_0000);
        emit(r_type(7'h20, 4, 3, F_SR, 5, OP));    put(5, 32'hf000_0000);
        emit(r_type(7'h00, 4, 3, F_OR, 5, OP));    put(5, 32'h8000_0003);
        emit(r_type(7'h00, 4, 3, F_AND, 5, OP));   put(5, 32'h0000_0000);

        // register-immediate
        emit(i_type(-1, 3, F_ADD, 5, OP_IMM));     put(5, 32'h7fff_ffff);
        emit(i_type(-1, 3, F_SLT, 5, OP_IMM));     put(5, 32'h0000_0001);
        emit(i_type(-1, 4, F_SLTU, 5, OP_IMM));    put(5, 32'h0000_0001);
        emit(i_type(-1, 4, F_XOR, 5, OP_IMM));     put(5, 32'hffff_fffc);
        emit(i_type(12'h70, 4, F_OR, 5, OP_IMM));  put(5, 32'h0000_0073);
        emit(i_type(-1, 3, F_AND, 5, OP_IMM));     put(5, 32'h8000_0000);
        emit(i_type(31, 4, F_SLL, 5, OP_IMM));     put(5, 32'h8000_0000);
        emit(i_type(31, 3, F_SR, 5, OP_IMM));      put(5, 32'h0000_0001);
        emit(i_type(32'h400 + 31, 3, F_SR, 5, OP_IMM)); put(5, 32'hffff_ffff);

        // upper immediates
        emit(u_type(20'habcde, 5, LUI));           put(5, 32'habcd_e000);
        here = program_length * 4;
        emit(u_type(20'h00001, 5, AUIPC));         put(5, here + 32'h1000);

        // loads and stores of every size
        load_immediate(6, 32'h8899_aabb);
        emit(s_type(0, 6, 1, F_W));
        emit(i_type(0, 1, F_B, 5, LOAD));          put(5, 32'hffff_ffbb);
        emit(i_type(0, 1, F_BU, 5, LOAD));         put(5, 32'h0000_00bb);
        emit(i_type(1, 1, F_B, 5, LOAD));          put(5, 32'hffff_ffaa);
        emit(i_type(2, 1, F_H, 5, LOAD));          put(5, 32'hffff_8899);
        emit(i_type(2, 1, F_HU, 5, LOAD));         put(5, 32'h0000_8899);
        emit(i_type(0, 1, F_W, 5, LOAD));          put(5, 32'h8899_aabb);
        emit(i_type(8, 1, F_W, 5, LOAD));          put(5, 32'h0202_0202);
        emit(i_type(12'h55, 0, F_ADD, 7, OP_IMM));
        emit(s_type(1, 7, 1, F_B));
        emit(s_type(2, 4, 1, F_H));
        emit(i_type(0, 1, F_W, 5, LOAD));          put(5, 32'h0003_55bb);
        emit(s_type(4, 6, 1, F_H));
        emit(s_type(7, 6, 1, F_B));
        emit(i_type(4, 1, F_W, 5, LOAD));          put(5, 32'hbb01_aabb);
        emit(i_type(4, 2, F_W, 5, LOAD));          put(5, {16'd0, sample(0)});
        emit(i_type(6, 2, F_H, 5, LOAD));          put(5, 32'h0000_0000);

        // load followed at once by a use, and x0 stays zero
        emit(i_type(0, 1, F_W, 5, LOAD));
        emit(r_type(7'h00, 5, 5, F_ADD, 5, OP));   put(5, 32'h0006_ab76);
        emit(i_type(0, 1, F_W, 0, LOAD));
        emit(i_type(5, 0, F_ADD, 0, OP_IMM));      put(0, 32'h0000_0000);

        // branches, each taken one skipping a zero marker
        load_immediate(8, 32'hffff_fff0);
        for (int funct3 = 0; funct3 < 8; funct3++) begin
            if (funct3 == 2 || funct3 == 3) continue;
            emit(b_type(8, 8, 4, 3'(funct3)));
            emit(s_type(0, 0, 2, F_W));
            if (funct3 == F_BEQ || funct3 == F_BGE || funct3 == F_BLTU) begin
                known_answers.push_back(32'h0);
            end
            emit(i_type(funct3, 0, F_ADD, 5, OP_IMM)); put(5, 32'(funct3));
        end

        // jumps and link values
        here = program_length * 4;
        emit(j_type(8, 9));
        emit(EBREAK);
        put(9, here + 4);
        here = program_length * 4;
        emit(u_type(20'h0, 10, AUIPC));
        emit(i_type(13, 10, 0, 11, JALR));
        emit(EBREAK);
        put(11, here + 8);
        emit(32'h0ff0_000f);
        put(4, 32'd3);
        emit(ECALL);

        run_program("isa");
        if (output_values.size() != known_answers.size()) begin
            fail($sformatf("isa: %0d output writes, expected %0d", output_values.size(), known_answers.size()));
        end
        for (int index = 0; index < known_answers.size() && index < output_values.size(); index++) begin
            if (output_values[index] !== known_answers[index]) begin
                fail($sformatf("isa: answer %0d is %h, expected %h", index, output_values[index], known_answers[index]));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Test: every cause of a halt
    // ------------------------------------------------------------------------

    // Each case stores once, meets the halting instruction and must never
    // reach the store behind it.
    task automatic halt_case(input string name, input logic [31:0] word);
        new_program();
        load_immediate(1, 32'h0001_0000);
        load_immediate(2, 32'h0002_0000);
        load_immediate(4, 32'h0001_0800);
        load_immediate(5, 32'h0000_0555);
        emit(s_type(0, 5, 2, F_W));
        emit(word);
        emit(s_type(0, 5, 2, F_W));
        run_program(name, 2000);
        if (!halted) begin
            fail($sformatf("%s: not halted", name));
        end
    endtask

    task automatic test_halts();
        random_data();
        halt_case("ecall", ECALL);
        halt_case("ebreak", EBREAK);
        halt_case("csrrw", 32'h3400_1073);
        halt_case("zero word", 32'h0000_0000);
        halt_case("x16 destination", r_type(7'h00, 1, 1, F_ADD, 16, OP));
        halt_case("x17 source", i_type(0, 17, F_ADD, 3, OP_IMM));
        halt_case("x31 store data", s_type(0, 31, 1, F_W));
        halt_case("bad funct7", r_type(7'h01, 1, 1, F_ADD, 3, OP));
        halt_case("bad shift", i_type(32'h200 + 1, 1, F_SLL, 3, OP_IMM));
        halt_case("bad load size", i_type(0, 1, 3'd3, 3, LOAD));
        halt_case("bad store size", s_type(0, 1, 1, 3'd3));
        halt_case("bad jalr", i_type(0, 1, 3'd1, 3, JALR));
        halt_case("bad branch", b_type(8, 1, 1, 3'd2));
        halt_case("fence.i", 32'h0000_100f);
        halt_case("lw misaligned", i_type(2, 1, F_W, 3, LOAD));
        halt_case("lh misaligned", i_type(1, 1, F_H, 3, LOAD));
        halt_case("sw misaligned", s_type(1, 5, 1, F_W));
        halt_case("sh misaligned", s_type(3, 5, 1, F_H));
        halt_case("load from instruction memory", i_type(0, 0, F_W, 3, LOAD));
        halt_case("store to instruction memory", s_type(256, 5, 0, F_W));
        halt_case("load from output port", i_type(0, 2, F_W, 3, LOAD));
        halt_case("store to input port", s_type(4, 5, 2, F_W));
        halt_case("store past data memory", s_type(0, 5, 4, F_W));
        halt_case("load unmapped", i_type(8, 2, F_W, 3, LOAD));
        halt_case("store below data memory", s_type(-4, 5, 1, F_W));
        halt_case("jal misaligned", j_type(6, 3));
        halt_case("jalr outside", i_type(-2048, 0, 0, 3, JALR));

        // running off the end of the instruction memory
        new_program();
        load_immediate(2, 32'h0002_0000);
        load_immediate(5, 32'h0000_0777);
        emit(j_type(32'hff8 - 16, 0));
        emit_at(32'hff8, s_type(0, 5, 2, F_W));
        emit_at(32'hffc, i_type(1, 0, F_ADD, 7, OP_IMM));
        run_program("end of memory", 2000);

        // a halted core stays halted until clear
        step(20);
        if (!halted) begin
            fail("halted fell without clear");
        end
        pulse_clear();
        @(negedge clk);
        if (halted) begin
            fail("clear did not end the halt");
        end
    endtask

    // ------------------------------------------------------------------------
    // Test: cycle behaviour
    // ------------------------------------------------------------------------

    task automatic start_program();
        run <= 1'b0;
        load_memories();
        input_reads <= 0;
        commit_cycles.delete();
        input_cycles.delete();
        pulse_clear();
        @(posedge clk);
        run <= 1'b1;
    endtask

    task automatic expect_gaps(input string name, input int unsigned first, input int unsigned count, input int unsigned gap);
        for (int index = first + 1; index < first + count; index++) begin
            if (index >= commit_cycles.size()) begin
                fail($sformatf("%s: only %0d commits", name, commit_cycles.size()));
                return;
            end
            if (commit_cycles[index] - commit_cycles[index - 1] != gap) begin
                fail($sformatf("%s: commit %0d after %0d cycles, expected %0d", name, index,
                               commit_cycles[index] - commit_cycles[index - 1], gap));
            end
        end
    endtask

    task automatic test_timing();
        int unsigned hold_cycle;
        logic [31:0] value;
        logic [31:0] loaded;
        logic [31:0] pc;

        random_data();
        check_commits = 1'b0;

        // a straight run of stores commits one per cycle
        new_program();
        load_immediate(1, 32'h0001_0000);
        for (int index = 0; index < 40; index++) begin
            emit(s_type(4 * index, 0, 1, F_W));
        end
        emit(32'h0000_006f);
        start_program();
        step(80);
        expect_gaps("store stream", 0, 40, 1);

        // no commit after the cycle in which hold rises
        new_program();
        load_immediate(1, 32'h0001_0000);
        emit(s_type(0, 0, 1, F_W));
        emit(j_type(-4, 0));
        start_program();
        step(20);
        task_hold <= 1'b1;
        hold_cycle = cycle + 1;
        step(1);
        commit_cycles.delete();
        wait_for("held", held, 4);
        if (cycle - hold_cycle > 2) begin
            fail($sformatf("held %0d cycles after hold", cycle - hold_cycle));
        end
        step(10);
        if (commit_cycles.size() > 0 && commit_cycles[commit_cycles.size() - 1] > hold_cycle) begin
            fail("commit after hold");
        end

        // held only once the last load is written, with x3 reloading x4 every turn
        task_hold <= 1'b0;
        new_program();
        load_immediate(1, 32'h0001_0000);
        emit(i_type(1, 4, F_ADD, 4, OP_IMM));
        emit(s_type(0, 4, 1, F_W));
        emit(i_type(0, 1, F_W, 3, LOAD));
        emit(j_type(-12, 0));
        start_program();
        step(20);
        for (int phase = 0; phase < 10; phase++) begin
            task_state = 1'b1;
            state_index <= 5'd3;
            task_hold <= 1'b1;
            do @(negedge clk); while (!held);
            value = state_rdata;
            task_state = 1'b0;
            read_state(4, loaded);
            read_state(0, pc);
            if (pc == 32'h0c || pc == 32'h10) begin
                loaded = loaded - 1;
            end
            if (value !== loaded) begin
                fail($sformatf("held at %h with x3 = %h, expected %h", pc, value, loaded));
            end
            task_hold <= 1'b0;
            step(7 + phase);
        end

        // a taken branch costs one cycle, so the store loop commits every 4 cycles
        task_hold <= 1'b0;
        new_program();
        load_immediate(1, 32'h0001_0000);
        load_immediate(3, 32'd20);
        emit(s_type(0, 3, 1, F_W));
        emit(i_type(-1, 3, F_ADD, 3, OP_IMM));
        emit(b_type(-8, 3, 0, F_BNE));
        emit(32'h0000_006f);
        start_program();
        step(120);
        expect_gaps("branch loop", 0, 20, 4);

        // one stall cycle for a use right after a load, none one instruction later
        new_program();
        load_immediate(1, 32'h0001_0000);
        emit(s_type(0, 0, 1, F_W));
        emit(i_type(8, 1, F_W, 3, LOAD));
        emit(s_type(4, 3, 1, F_W));
        emit(s_type(0, 0, 1, F_W));
        emit(i_type(8, 1, F_W, 3, LOAD));
        emit(NOP);
        emit(s_type(4, 3, 1, F_W));
        emit(s_type(0, 0, 1, F_W));
        emit(i_type(8, 1, F_W, 3, LOAD));
        emit(s_type(4, 4, 1, F_W));
        emit(32'h0000_006f);
        start_program();
        step(40);
        expect_gaps("load-use", 0, 2, 3);
        expect_gaps("load, nop, use", 2, 2, 3);
        expect_gaps("load, other", 4, 2, 2);

        // an input read shows in_read in the cycle after the store before it
        new_program();
        load_immediate(1, 32'h0001_0000);
        load_immediate(2, 32'h0002_0000);
        emit(s_type(0, 0, 1, F_W));
        emit(i_type(4, 2, F_W, 3, LOAD));
        emit(s_type(0, 3, 1, F_W));
        emit(32'h0000_006f);
        ready_percent = 0;
        start_program();
        step(30);
        if (input_cycles.size() < 20 || commit_cycles.size() != 1 || input_cycles[0] != commit_cycles[0] + 1) begin
            fail("in_read does not wait in the memory stage as expected");
        end
        ready_percent = 100;
        step(8);
        if (commit_cycles.size() != 2 || commit_cycles[1] != input_cycles[input_cycles.size() - 1] + 2) begin
            fail("store behind the input read is not two cycles after it");
        end

        // mem_rdata of a port read is valid two cycles after the request
        run <= 1'b0;
        port_read(1'b1, 10'd3, value);
        if (value !== imem_image[3]) fail("port read of instruction memory");
        port_read(1'b0, 10'd77, value);
        if (value !== dmem_image[77]) fail("port read of data memory");
        check_commits = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Test: hold, clear, state port and injection
    // ------------------------------------------------------------------------

    task automatic test_control();
        logic [31:0] value;
        logic [31:0] later;
        int unsigned loop_address;

        random_data();
        check_commits = 1'b0;

        // counter loop storing x5 + 1 each turn
        new_program();
        load_immediate(1, 32'h0001_0000);
        load_immediate(2, 32'h0002_0000);
        loop_address = program_length * 4;
        emit(i_type(1, 5, F_ADD, 5, OP_IMM));
        emit(s_type(0, 5, 2, F_W));
        emit(j_type(-8, 0));
        emit_at(32'h200, i_type(-1, 6, F_ADD, 6, OP_IMM));
        emit_at(32'h204, s_type(0, 6, 2, F_W));
        emit_at(32'h208, j_type(0, 0));
        start_program();
        step(30);

        // hold and read the PC and registers
        task_hold <= 1'b1;
        wait_for("held", held, 10);
        read_state(0, value);
        if (value < loop_address || value > loop_address + 8) fail($sformatf("held PC %h", value));
        read_state(1, value);
        if (value !== 32'h0001_0000) fail("x1 through the state port");
        read_state(16, value);
        if (value !== 32'h0) fail("state index 16 reads nonzero");

        // state writes to PC and x6, then to x7 with a flip in the same cycle
        write_state(0, 32'h200);
        write_state(6, 32'h100);
        task_state = 1'b1;
        @(posedge clk);
        state_write <= 1'b1;
        state_index <= 5'd7;
        state_wdata <= 32'hf0;
        inject      <= 1'b1;
        inject_reg  <= 4'd7;
        inject_bit  <= 5'd0;
        @(posedge clk);
        state_write <= 1'b0;
        inject      <= 1'b0;
        task_state = 1'b0;
        read_state(7, value);
        if (value !== 32'hf1) fail($sformatf("flip with a write gives %h", value));
        flip_bit(6, 31);
        read_state(6, value);
        if (value !== 32'h8000_0100) fail($sformatf("flip gives %h", value));
        read_state(0, value);
        if (value !== 32'h200) fail($sformatf("written PC reads %h", value));

        // on release the routine at 0x200 stores x6 - 1
        output_values.delete();
        task_hold <= 1'b0;
        step(10);
        if (output_values.size() != 1 || output_values[0] !== 32'h8000_00ff) begin
            fail("routine at the written PC");
        end

        // flip while running and see it in the next stores
        output_values.delete();
        pulse_clear();
        step(30);
        flip_bit(5, 20);
        step(30);
        value = output_values[output_values.size() - 1];
        if (value[20] !== 1'b1 || value < 32'h0010_0000) fail("flip while running");

        // clear keeps registers and restarts at 0
        task_hold <= 1'b1;
        wait_for("held", held, 10);
        read_state(5, value);
        output_values.delete();
        pulse_clear();
        task_hold <= 1'b0;
        step(10);
        if (output_values.size() == 0 || output_values[0] !== value + 1) begin
            fail("clear does not keep registers");
        end

        // a program change while held takes effect at release
        task_hold <= 1'b1;
        wait_for("held", held, 10);
        read_state(5, value);
        @(posedge clk);
        task_mem_req   <= 1'b1;
        task_mem_write <= 1'b1;
        task_mem_imem  <= 1'b1;
        task_mem_addr  <= 10'(loop_address / 4);
        task_mem_wdata <= i_type(16, 5, F_ADD, 5, OP_IMM);
        @(posedge clk);
        task_mem_req   <= 1'b0;
        task_mem_write <= 1'b0;
        output_values.delete();
        task_hold <= 1'b0;
        step(10);
        if (output_values.size() < 2 || output_values[output_values[0] === value ? 1 : 0] !== value + 16) begin
            fail("program change while held");
        end

        // run low also holds
        run <= 1'b0;
        wait_for("held", held, 10);
        read_state(5, value);
        step(20);
        read_state(5, later);
        if (value !== later) fail("state moved while run was low");

        // stall freezes all, and the core goes on afterwards
        run <= 1'b1;
        step(10);
        task_stall <= 1'b1;
        step(1);
        commit_cycles.delete();
        step(20);
        if (commit_cycles.size() > 0) fail("commit under stall");
        task_stall <= 1'b0;
        step(10);
        if (commit_cycles.size() == 0) fail("no commit after stall");

        // commit_full stops stores, not the rest
        task_full <= 1'b1;
        step(3);
        commit_cycles.delete();
        step(20);
        if (commit_cycles.size() > 0) fail("commit while full");
        task_full <= 1'b0;
        step(10);
        if (commit_cycles.size() == 0) fail("no commit after full");
        run <= 1'b0;
        wait_for("held", held, 10);
        check_commits = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Test: BIST bus
    // ------------------------------------------------------------------------

    task automatic bist_operation(input logic write, input logic [8:0] address, input logic background);
        @(posedge clk);
        bist_write <= write;
        bist_read  <= ~write;
        bist_addr  <= address;
        bist_data  <= background;
        @(posedge clk);
        bist_write <= 1'b0;
        bist_read  <= 1'b0;
    endtask

    task automatic bist_mode(input logic active);
        @(posedge clk);
        bist_active <= active;
        step(2);
    endtask

    task automatic test_bist();
        random_data();
        test_isa();

        // clean passes with both backgrounds
        bist_mode(1'b1);
        for (int background = 0; background < 2; background++) begin
            for (int address = 0; address < 512; address += 73) begin
                bist_operation(1'b1, 9'(address), 1'(background));
            end
            for (int address = 0; address < 512; address += 73) begin
                bist_operation(1'b0, 9'(address), 1'(background));
            end
        end
        step(3);
        if (bist_fail !== 2'b00) fail($sformatf("bist_fail %b on a clean pass", bist_fail));

        // a word changed by the port between BIST write and read fails its memory
        bist_mode(1'b0);
        @(posedge clk);
        task_mem_req   <= 1'b1;
        task_mem_write <= 1'b1;
        task_mem_imem  <= 1'b1;
        task_mem_addr  <= {9'd73, 1'b1};
        task_mem_wdata <= 32'h0000_0100;
        @(posedge clk);
        task_mem_imem  <= 1'b0;
        task_mem_addr  <= 10'd146;
        @(posedge clk);
        task_mem_req   <= 1'b0;
        task_mem_write <= 1'b0;
        bist_mode(1'b1);
        bist_operation(1'b0, 9'd73, 1'b1);
        step(3);
        if (bist_fail !== 2'b01) fail($sformatf("bist_fail %b after an instruction word fault", bist_fail));
        bist_operation(1'b0, 9'd146, 1'b1);
        step(3);
        if (bist_fail !== 2'b11) fail($sformatf("bist_fail %b after a data word fault", bist_fail));
        @(posedge clk);
        bist_clear <= 1'b1;
        @(posedge clk);
        bist_clear <= 1'b0;
        step(1);
        if (bist_fail !== 2'b00) fail("bist_clear");
        bist_mode(1'b0);

        // the core runs again afterwards
        test_isa();
    endtask

    // ------------------------------------------------------------------------
    // Test: random programs against the reference model
    // ------------------------------------------------------------------------

    function automatic int pick_rd();
        return pick(8) == 0 ? 0 : 3 + int'(pick(12));
    endfunction

    function automatic void random_instruction(input int unsigned room);
        int unsigned kind;
        int          size;
        int          offset;
        int unsigned skip;

        kind = pick(100);
        skip = room > 1 ? pick(room < 4 ? room : 4) : 0;
        if (kind < 30) begin
            size = pick(8);
            emit(r_type((size == 0 || size == 5) && pick(2) == 1 ? 7'h20 : 7'h00,
                        pick(16), pick(16), 3'(size), pick_rd(), OP));
        end else if (kind < 50) begin
            size = pick(8);
            if (size == 1) begin
                emit(i_type(pick(32), pick(16), 3'(size), pick_rd(), OP_IMM));
            end else if (size == 5) begin
                emit(i_type(pick(32) + (pick(2) == 1 ? 32'h400 : 0), pick(16), 3'(size), pick_rd(), OP_IMM));
            end else begin
                emit(i_type(int'(pick(4096)) - 2048, pick(16), 3'(size), pick_rd(), OP_IMM));
            end
        end else if (kind < 53) begin
            emit(u_type(20'(next_random(program_random_state)), pick_rd(), pick(2) == 1 ? LUI : AUIPC));
        end else if (kind < 65) begin
            size   = pick(3);
            offset = (int'(pick(256)) - 128) * 4 + (size == 0 ? int'(pick(4)) : size == 1 ? 2 * int'(pick(2)) : 0);
            emit(i_type(offset, 1, size == 2 ? F_W : 3'(size + 4 * int'(pick(2))), pick_rd(), LOAD));
            if (pick(2) == 1) begin
                emit(r_type(7'h00, pick(16), 3 + pick(12), F_XOR, pick_rd(), OP));
            end
        end else if (kind < 78) begin
            size   = pick(3);
            offset = (int'(pick(256)) - 128) * 4 + (size == 0 ? int'(pick(4)) : size == 1 ? 2 * int'(pick(2)) : 0);
            emit(s_type(offset, pick(16), 1, 3'(size)));
        end else if (kind < 82) begin
            size = pick(3);
            emit(s_type(size == 0 ? int'(pick(4)) : size == 1 ? 2 * int'(pick(2)) : 0, pick(16), 2, 3'(size)));
        end else if (kind < 85) begin
            size = pick(3);
            emit(i_type(4 + (size == 0 ? int'(pick(4)) : size == 1 ? 2 * int'(pick(2)) : 0), 2,
                        size == 2 ? F_W : 3'(size + 4 * int'(pick(2))), pick_rd(), LOAD));
        end else if (kind < 94) begin
            size = pick(6);
            emit(b_type(4 * (int'(skip) + 1), pick(16), pick(16), size < 2 ? 3'(size) : 3'(size + 2)));
        end else if (kind < 96) begin
            emit(j_type(4 * (int'(skip) + 1), pick_rd()));
        end else if (kind < 98) begin
            emit(i_type(4 * int'(program_length + skip + 1), 0, 3'd0, pick_rd(), JALR));
        end else begin
            emit(32'h0ff0_000f);
        end
    endfunction

    task automatic random_program(input string name, input int unsigned body_length);
        int unsigned loop_start;
        int unsigned body_end;

        new_program();
        random_data();
        load_immediate(1, 32'h0001_0200);
        load_immediate(2, 32'h0002_0000);
        for (int index = 3; index < 15; index++) begin
            load_immediate(index, next_random(program_random_state));
        end
        load_immediate(15, 32'd3);

        // three turns of the body, counted in x15
        loop_start = program_length;
        body_end   = loop_start + body_length;
        while (program_length < body_end) begin
            random_instruction(body_end - program_length);
        end
        emit(i_type(-1, 15, F_ADD, 15, OP_IMM));
        emit(b_type(-4 * int'(program_length - loop_start), 15, 0, F_BNE));
        emit(ECALL);
        run_program(name, 40000);
    endtask

    task automatic test_random();
        program_random_state = 32'h1234_5678 ^ (seed * 32'h9e37_79b9);
        noise_random_state   = 32'h8765_4321 ^ (seed * 32'h85eb_ca6b);
        for (int number = 0; number < 12; number++) begin
            stall_percent = 0;
            hold_percent  = 0;
            port_percent  = 0;
            skew_capacity = 0;
            skew_drain    = 100;
            ready_percent = 100;
            if (number % 2 == 1) begin
                stall_percent = 5 + noise(20);
                hold_percent  = noise(4);
                port_percent  = noise(30);
                skew_capacity = 3 + noise(4);
                skew_drain    = 20 + noise(70);
                ready_percent = 10 + noise(90);
            end
            random_program($sformatf("random %0d.%0d", seed, number), 60 + pick(140));
        end
        stall_percent = 0;
        hold_percent  = 0;
        port_percent  = 0;
        skew_capacity = 0;
        ready_percent = 100;
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    // The sequence runs in an always process, because Verilator turns
    // non-blocking assignments of an initial process into blocking ones.
    always begin
        for (int index = 0; index < 16; index++) begin
            model_registers[index] = '0;
        end
        for (int index = 0; index < 4; index++) begin
            rdata_check[index] = 1'b0;
        end
        held_known = '0;
        held_index = 0;

        step(3);
        rst_n <= 1'b1;
        step(2);

        case (test_name)
            "isa":     test_isa();
            "halts":   test_halts();
            "timing":  test_timing();
            "control": test_control();
            "bist":    test_bist();
            default:   test_random();
        endcase

        step(5);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
        @(posedge clk);
    end

    // watchdog
    initial begin
        #(50_000_000);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
