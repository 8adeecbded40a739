// ============================================================================
// cpu.sv      Three-stage RV32E core with private SRAMs
// ============================================================================

module cpu (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clear,
    input  logic        run,
    input  logic        stall,
    input  logic        hold,
    input  logic        halt,
    output logic        held,
    output logic        halted,

    output logic        commit_valid,
    output logic        commit_output,
    output logic [8:0]  commit_word,
    output logic [3:0]  commit_be,
    output logic [31:0] commit_data,
    input  logic        commit_full,

    output logic        in_read,
    input  logic        in_ready,
    input  logic [15:0] in_data,

    input  logic        mem_req,
    input  logic        mem_write,
    input  logic        mem_imem,
    input  logic [9:0]  mem_addr,
    input  logic [31:0] mem_wdata,
    output logic [31:0] mem_rdata,

    input  logic        state_write,
    input  logic [4:0]  state_index,
    input  logic [31:0] state_wdata,
    output logic [31:0] state_rdata,

    input  logic        inject,
    input  logic [3:0]  inject_reg,
    input  logic [4:0]  inject_bit,

    input  logic        bist_active,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic        bist_data,
    input  logic        bist_clear,
    input  logic [8:0]  bist_addr,
    output logic [1:0]  bist_fail
);

    // ------------------------------------------------------------------------
    // Opcodes
    // ------------------------------------------------------------------------

    localparam logic [6:0] OPCODE_LUI    = 7'b0110111;
    localparam logic [6:0] OPCODE_AUIPC  = 7'b0010111;
    localparam logic [6:0] OPCODE_JAL    = 7'b1101111;
    localparam logic [6:0] OPCODE_JALR   = 7'b1100111;
    localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
    localparam logic [6:0] OPCODE_LOAD   = 7'b0000011;
    localparam logic [6:0] OPCODE_STORE  = 7'b0100011;
    localparam logic [6:0] OPCODE_OP_IMM = 7'b0010011;
    localparam logic [6:0] OPCODE_OP     = 7'b0110011;
    localparam logic [6:0] OPCODE_FENCE  = 7'b0001111;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    // front end
    logic [12:2] fetch_pc;
    logic        fetch_valid;
    logic [12:2] execute_pc;
    logic        execute_valid;
    logic [12:2] next_fetch_pc;
    logic        imem_free;
    logic        imem_foreign;
    logic        fetch_allowed;
    logic        fetch_keep;
    logic        fetch_read;
    logic        instruction_accept;
    logic        execute_lost;
    logic [31:0] instruction;

    // decode
    logic [6:0]  opcode;
    logic [3:0]  rd;
    logic [3:0]  rs1;
    logic [3:0]  rs2;
    logic [2:0]  funct3;
    logic        is_lui;
    logic        is_auipc;
    logic        is_jal;
    logic        is_jalr;
    logic        is_branch;
    logic        is_load;
    logic        is_store;
    logic        is_op_imm;
    logic        is_op;
    logic        is_fence;
    logic        uses_rd;
    logic        uses_rs1;
    logic        uses_rs2;
    logic        form_legal;
    logic        register_legal;
    logic        execute_bad;
    logic [31:0] immediate_a;
    logic [31:0] immediate_b;
    logic [31:0] immediate_u;
    logic [31:0] immediate_j;

    // execute
    logic [31:0] rs1_stored;
    logic [31:0] rs2_stored;
    logic [31:0] rs1_value;
    logic [31:0] rs2_value;
    logic [3:0]  rs2_read_index;
    logic [31:0] operand_b;
    logic        alu_subtract;
    logic        alu_arithmetic;
    logic [31:0] alu_result;
    logic        alu_equal;
    logic        alu_less;
    logic        alu_less_unsigned;
    logic        branch_taken;
    logic [31:0] pc_target;
    logic [31:1] jump_target;
    logic [31:0] link_value;
    logic [31:0] execute_result;
    logic        redirect;

    // load and store
    logic [31:0] address;
    logic [1:0]  access_size;
    logic        misaligned;
    logic        at_dmem;
    logic        at_output;
    logic        at_input;
    logic        address_fault;
    logic [3:0]  byte_enable;
    logic [31:0] store_lanes;
    logic [31:0] lane_mask;
    logic        core_dmem_enable;
    logic [31:0] write_data;

    // hazards and stalls
    logic        dmem_busy;
    logic        load_use;
    logic        memory_blocked;
    logic        execute_fire;
    logic        execute_effect;
    logic        execute_writes;
    logic        execute_to_memory;
    logic        execute_fault;

    // memory stage
    logic        memory_valid;
    logic        memory_load;
    logic        memory_input;
    logic        memory_store;
    logic        memory_writes;
    logic [3:0]  memory_rd;
    logic [1:0]  memory_size;
    logic        memory_unsigned;
    logic [1:0]  memory_offset;
    logic        memory_done;
    logic        load_sent;

    // write-back stage
    logic        writeback_valid;
    logic        writeback_writes;
    logic [3:0]  writeback_rd;
    logic [1:0]  writeback_size;
    logic        writeback_unsigned;
    logic [1:0]  writeback_offset;
    logic        writeback_input;
    logic [15:0] input_sample;
    logic [31:0] saved_load;
    logic        writeback_saved;
    logic [31:0] load_word;
    logic [15:0] load_shifted;
    logic [31:0] writeback_value;
    logic        writeback_enable;

    // memory access port
    logic        port_imem;
    logic        port_dmem;
    logic        port_write;
    logic        imem_port_used;
    logic        imem_port_read;
    logic        dmem_port_read;
    logic        port_half;
    logic        rdata_from_imem;
    logic [31:0] dmem_load_data;
    logic [31:0] dmem_port_data;

    // register file ports
    logic        write_a;
    logic [3:0]  write_a_index;
    logic [31:0] write_a_data;
    logic        write_b;
    logic [3:0]  write_b_index;
    logic [31:0] write_b_data;
    logic        state_port;
    logic [3:0]  side_index;
    logic        inject_write;
    logic [31:0] inject_base;
    logic [31:0] architectural_pc;

    // ------------------------------------------------------------------------
    // Memory access port
    // ------------------------------------------------------------------------

    assign port_imem  = mem_req & mem_imem;
    assign port_dmem  = mem_req & ~mem_imem;
    assign port_write = mem_req & mem_write;
    assign imem_free  = ~port_imem & ~bist_active;
    assign dmem_busy  = port_dmem | bist_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            imem_port_used  <= 1'b0;
            imem_port_read  <= 1'b0;
            dmem_port_read  <= 1'b0;
            port_half       <= 1'b0;
            rdata_from_imem <= 1'b0;
        end else begin
            imem_port_used  <= port_imem;
            imem_port_read  <= port_imem & ~mem_write;
            dmem_port_read  <= port_dmem & ~mem_write;
            port_half       <= mem_addr[0];
            rdata_from_imem <= imem_port_read;
        end
    end

    assign mem_rdata = rdata_from_imem ? instruction : dmem_port_data;

    // The loader writes the instruction SRAM over the store data bus, so that
    // a single write bus runs to the memory strip. A store waits while the
    // port writes either SRAM.
    assign write_data = port_write ? mem_wdata : store_lanes & lane_mask;

    // ------------------------------------------------------------------------
    // Fetch
    // ------------------------------------------------------------------------

    // A port access or BIST leaves the instruction register and the macro
    // output unusable, so the front end fetches the oldest unexecuted
    // instruction again.
    assign imem_foreign       = port_imem | imem_port_used | bist_active;
    assign execute_lost       = imem_foreign & execute_valid & ~execute_fire;
    assign instruction_accept = fetch_valid & ~stall & ~clear & ~redirect & ~imem_foreign
                              & (~execute_valid | execute_fire);

    always_comb begin
        if (redirect) begin
            next_fetch_pc = {(|jump_target[31:12]) | jump_target[1], jump_target[11:2]};
        end else if (execute_lost) begin
            next_fetch_pc = execute_pc;
        end else if (instruction_accept) begin
            next_fetch_pc = {fetch_pc[12] | (&fetch_pc[11:2]), fetch_pc[11:2] + 10'd1};
        end else begin
            next_fetch_pc = fetch_pc;
        end
    end

    // The macro output holds the last read word, so a fetch that is not yet
    // taken is kept there instead of being read again.
    assign fetch_allowed = run & ~hold & ~halted;
    assign fetch_keep    = fetch_valid & ~instruction_accept & ~redirect & ~imem_foreign;
    assign fetch_read    = fetch_allowed & imem_free & ~fetch_keep;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_pc      <= '0;
            fetch_valid   <= 1'b0;
            execute_pc    <= '0;
            execute_valid <= 1'b0;
        end else if (clear) begin
            fetch_pc      <= '0;
            fetch_valid   <= 1'b0;
            execute_valid <= 1'b0;
        end else if (state_write && state_index == 5'd0) begin
            fetch_pc      <= {(|state_wdata[31:12]) | (|state_wdata[1:0]), state_wdata[11:2]};
            fetch_valid   <= 1'b0;
            execute_valid <= 1'b0;
        end else begin
            fetch_pc    <= next_fetch_pc;
            fetch_valid <= fetch_read | (fetch_keep & imem_free);
            if (instruction_accept) begin
                execute_pc    <= fetch_pc;
                execute_valid <= 1'b1;
            end else if (execute_fire || imem_foreign) begin
                execute_valid <= 1'b0;
            end
        end
    end

    sram_imem u_imem (
        .clk          (clk),
        .rst_n        (rst_n),
        .enable       (port_imem | fetch_read),
        .write        (port_imem & mem_write),
        .address      (port_imem ? mem_addr[9:1] : next_fetch_pc[11:3]),
        .write_half   (mem_addr[0]),
        .write_data   (write_data),
        .capture      (instruction_accept | imem_port_read),
        .capture_half (imem_port_read ? port_half : fetch_pc[2]),
        .read_word    (instruction),
        .bist_active  (bist_active),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_addr    (bist_addr),
        .bist_fail    (bist_fail[0])
    );

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    assign opcode = instruction[6:0];
    assign rd     = instruction[10:7];
    assign funct3 = instruction[14:12];
    assign rs1    = instruction[18:15];
    assign rs2    = instruction[23:20];

    assign is_lui    = opcode == OPCODE_LUI;
    assign is_auipc  = opcode == OPCODE_AUIPC;
    assign is_jal    = opcode == OPCODE_JAL;
    assign is_jalr   = opcode == OPCODE_JALR;
    assign is_branch = opcode == OPCODE_BRANCH;
    assign is_load   = opcode == OPCODE_LOAD;
    assign is_store  = opcode == OPCODE_STORE;
    assign is_op_imm = opcode == OPCODE_OP_IMM;
    assign is_op     = opcode == OPCODE_OP;
    assign is_fence  = opcode == OPCODE_FENCE;

    assign uses_rd  = is_lui | is_auipc | is_jal | is_jalr | is_load | is_op_imm | is_op;
    assign uses_rs1 = is_jalr | is_branch | is_load | is_store | is_op_imm | is_op;
    assign uses_rs2 = is_branch | is_store | is_op;

    // field checks per format
    always_comb begin
        form_legal = 1'b0;
        case (1'b1)
            is_lui, is_auipc, is_jal: form_legal = 1'b1;
            is_jalr:   form_legal = funct3 == 3'b000;
            is_branch: form_legal = funct3[2:1] != 2'b01;
            is_load:   form_legal = funct3 != 3'b011 && funct3[2:1] != 2'b11;
            is_store:  form_legal = funct3[2] == 1'b0 && funct3[1:0] != 2'b11;
            is_op_imm: form_legal = funct3[1:0] != 2'b01 ||
                                    (instruction[31:25] == 7'b0000000) ||
                                    (instruction[31:25] == 7'b0100000 && funct3 == 3'b101);
            is_op:     form_legal = instruction[31:25] == 7'b0000000 ||
                                    (instruction[31:25] == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101));
            is_fence:  form_legal = funct3 == 3'b000;
            default:   form_legal = 1'b0;
        endcase
    end

    // x16..x31 do not exist in RV32E
    assign register_legal = ~(uses_rd & instruction[11]) & ~(uses_rs1 & instruction[19]) & ~(uses_rs2 & instruction[24]);

    // The fetch-fault bit of the PC marks an address outside the instruction
    // SRAM. The word read there is never executed.
    assign execute_bad = ~form_legal | ~register_legal | execute_pc[12];

    assign immediate_a = {{20{instruction[31]}}, instruction[31:25], is_store ? instruction[11:7] : instruction[24:20]};
    assign immediate_b = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25], instruction[11:8], 1'b0};
    assign immediate_u = {instruction[31:12], 12'd0};
    assign immediate_j = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20], instruction[30:21], 1'b0};

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    // The second read port serves the state port while the core is held, and
    // an injection in any cycle, which holds execute for that cycle.
    assign state_port     = hold | ~run;
    assign side_index     = inject ? inject_reg : state_index[3:0];
    assign rs2_read_index = (state_port | inject) ? side_index : rs2;

    // A flip acts on the value that a write to the same register brings in
    // the same cycle.
    assign inject_write = inject & inject_reg != 4'd0;
    assign inject_base  = (write_b && write_b_index == inject_reg) ? write_b_data : rs2_stored;

    assign write_a       = inject_write | execute_writes;
    assign write_a_index = inject_write ? inject_reg : rd;
    assign write_a_data  = inject_write ? inject_base ^ (32'd1 << inject_bit) : execute_result;

    // State writes come only while held, when write-back is empty.
    assign write_b       = state_write ? (state_index[4] == 1'b0 && state_index[3:0] != 4'd0) : writeback_enable;
    assign write_b_index = state_write ? state_index[3:0] : writeback_rd;
    assign write_b_data  = state_write ? state_wdata : writeback_value;

    register_file u_register_file (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_a       (write_a),
        .write_a_index (write_a_index),
        .write_a_data  (write_a_data),
        .write_b       (write_b),
        .write_b_index (write_b_index),
        .write_b_data  (write_b_data),
        .read_1_index  (rs1),
        .read_1_data   (rs1_stored),
        .read_2_index  (rs2_read_index),
        .read_2_data   (rs2_stored)
    );

    assign architectural_pc = {19'd0, execute_valid ? execute_pc : fetch_pc, 2'b00};
    assign state_rdata      = state_index[4]          ? 32'd0 :
                              state_index[3:0] == 4'd0 ? architectural_pc :
                                                         rs2_stored;

    // load bypass from write-back
    assign rs1_value = (writeback_valid && writeback_writes && writeback_rd == rs1) ? writeback_value : rs1_stored;
    assign rs2_value = (writeback_valid && writeback_writes && writeback_rd == rs2) ? writeback_value : rs2_stored;

    // ------------------------------------------------------------------------
    // Execute
    // ------------------------------------------------------------------------

    // The adder also forms load, store and JALR addresses, whose immediates
    // differ only in their low five bits.
    assign operand_b      = (is_op | is_branch) ? rs2_value : immediate_a;
    assign alu_subtract   = (funct3 != 3'b000 && !is_load && !is_store) || (is_op && instruction[30]);
    assign alu_arithmetic = instruction[30];

    alu u_alu (
        .operation     (funct3),
        .subtract      (alu_subtract),
        .arithmetic    (alu_arithmetic),
        .operand_a     (rs1_value),
        .operand_b     (operand_b),
        .result        (alu_result),
        .sum           (address),
        .equal         (alu_equal),
        .less          (alu_less),
        .less_unsigned (alu_less_unsigned)
    );

    always_comb begin
        case (funct3[2:1])
            2'b00:   branch_taken = alu_equal ^ funct3[0];
            2'b10:   branch_taken = alu_less ^ funct3[0];
            default: branch_taken = alu_less_unsigned ^ funct3[0];
        endcase
    end

    assign pc_target   = {19'd0, execute_pc[12:2], 2'b00} + (is_jal ? immediate_j : is_auipc ? immediate_u : immediate_b);
    assign jump_target = is_jalr ? address[31:1] : pc_target[31:1];
    assign link_value  = {19'd0, execute_pc[12:2] + 11'd1, 2'b00};

    always_comb begin
        if (is_lui) begin
            execute_result = immediate_u;
        end else if (is_auipc) begin
            execute_result = pc_target;
        end else if (is_jal || is_jalr) begin
            execute_result = link_value;
        end else begin
            execute_result = alu_result;
        end
    end

    // ------------------------------------------------------------------------
    // Load and store address
    // ------------------------------------------------------------------------

    assign access_size = funct3[1:0];
    assign misaligned  = (access_size == 2'b01 && address[0]) || (access_size == 2'b10 && address[1:0] != 2'b00);
    assign at_dmem     = address[31:11] == 21'h000020;
    assign at_output   = address[31:2] == 30'h00008000;
    assign at_input    = address[31:2] == 30'h00008001;

    assign address_fault = misaligned
                         | (is_load & ~at_dmem & ~at_input)
                         | (is_store & ~at_dmem & ~at_output);

    always_comb begin
        case (access_size)
            2'b00:   byte_enable = 4'b0001 << address[1:0];
            2'b01:   byte_enable = address[1] ? 4'b1100 : 4'b0011;
            default: byte_enable = 4'b1111;
        endcase
    end

    always_comb begin
        case (access_size)
            2'b00:   store_lanes = {4{rs2_value[7:0]}};
            2'b01:   store_lanes = {2{rs2_value[15:0]}};
            default: store_lanes = rs2_value;
        endcase
    end

    assign lane_mask = {{8{byte_enable[3]}}, {8{byte_enable[2]}}, {8{byte_enable[1]}}, {8{byte_enable[0]}}};

    // ------------------------------------------------------------------------
    // Hazards and stalls
    // ------------------------------------------------------------------------

    // A load still in the memory stage has no data to bypass yet.
    assign load_use = memory_valid & memory_load & memory_writes
                    & ((uses_rs1 & rs1 == memory_rd) | (uses_rs2 & rs2 == memory_rd));

    // An input read waiting in the memory stage blocks execute, so that
    // in_ready never reaches the fetch path.
    assign memory_blocked = memory_valid & memory_input;

    assign execute_fire = execute_valid & run & ~hold & ~halted & ~stall & ~clear & ~inject
                        & ~memory_blocked & ~load_use
                        & ~((is_load | is_store) & dmem_busy)
                        & ~(is_store & (port_write | commit_full));

    assign execute_effect    = execute_fire & ~execute_bad;
    assign execute_fault     = execute_fire & (execute_bad | ((is_load | is_store) & address_fault));
    assign execute_writes    = execute_effect & uses_rd & ~is_load & rd != 4'd0;
    assign execute_to_memory = execute_effect & (is_load | is_store) & ~address_fault;
    assign redirect          = execute_effect & (is_jal | is_jalr | (is_branch & branch_taken));
    assign core_dmem_enable  = execute_to_memory & at_dmem;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            halted <= 1'b0;
        end else if (clear) begin
            halted <= 1'b0;
        end else if (execute_fault || halt) begin
            halted <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Data SRAM
    // ------------------------------------------------------------------------

    sram_dmem u_dmem (
        .clk          (clk),
        .rst_n        (rst_n),
        .enable       (port_dmem | core_dmem_enable),
        .write        (port_dmem ? mem_write : is_store),
        .address      (port_dmem ? mem_addr[8:0] : address[10:2]),
        .byte_enable  (port_dmem ? 4'b1111 : byte_enable),
        .write_data   (write_data),
        .capture_load (load_sent),
        .capture_port (dmem_port_read),
        .load_data    (dmem_load_data),
        .port_data    (dmem_port_data),
        .bist_active  (bist_active),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_addr    (bist_addr),
        .bist_fail    (bist_fail[1])
    );

    // ------------------------------------------------------------------------
    // Memory stage
    // ------------------------------------------------------------------------

    assign memory_done  = memory_valid & ~stall & ~clear & (~memory_input | in_ready);
    assign commit_valid = memory_valid & memory_store & ~stall & ~clear;
    assign in_read      = memory_valid & memory_input & ~stall & ~clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_sent <= 1'b0;
        end else begin
            load_sent <= core_dmem_enable & is_load;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_valid <= 1'b0;
        end else if (clear) begin
            memory_valid <= 1'b0;
        end else if (execute_fire) begin
            memory_valid <= execute_to_memory;
        end else if (memory_done) begin
            memory_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_load     <= 1'b0;
            memory_input    <= 1'b0;
            memory_store    <= 1'b0;
            memory_writes   <= 1'b0;
            memory_rd       <= '0;
            memory_size     <= '0;
            memory_unsigned <= 1'b0;
            memory_offset   <= '0;
            commit_output   <= 1'b0;
            commit_word     <= '0;
            commit_be       <= '0;
            commit_data     <= '0;
        end else if (execute_to_memory) begin
            memory_load     <= is_load;
            memory_input    <= is_load & at_input;
            memory_store    <= is_store;
            memory_writes   <= is_load & rd != 4'd0;
            memory_rd       <= rd;
            memory_size     <= access_size;
            memory_unsigned <= funct3[2];
            memory_offset   <= address[1:0];
            commit_output   <= at_output;
            commit_word     <= at_dmem ? address[10:2] : 9'd0;
            commit_be       <= byte_enable;
            commit_data     <= store_lanes & lane_mask;
        end
    end

    // ------------------------------------------------------------------------
    // Write-back stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writeback_valid <= 1'b0;
        end else if (clear) begin
            writeback_valid <= 1'b0;
        end else if (!stall) begin
            writeback_valid <= memory_done & memory_load;
        end
    end

    // An instruction in execute that writes the load's register is younger
    // but writes first, so the load's own write is cancelled.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writeback_writes   <= 1'b0;
            writeback_rd       <= '0;
            writeback_size     <= '0;
            writeback_unsigned <= 1'b0;
            writeback_offset   <= '0;
            writeback_input    <= 1'b0;
        end else if (memory_done && memory_load) begin
            writeback_writes   <= memory_writes & ~(execute_writes & rd == memory_rd);
            writeback_rd       <= memory_rd;
            writeback_size     <= memory_size;
            writeback_unsigned <= memory_unsigned;
            writeback_offset   <= memory_offset;
            writeback_input    <= memory_input;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_sample <= '0;
        end else if (in_read && in_ready) begin
            input_sample <= in_data;
        end
    end

    // A load frozen in write-back by stall would lose its data when the next
    // load captures at the macro pins, so that data is copied aside first.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saved_load      <= '0;
            writeback_saved <= 1'b0;
        end else if (!stall) begin
            writeback_saved <= 1'b0;
        end else if (load_sent && writeback_valid && !writeback_input && !writeback_saved) begin
            saved_load      <= dmem_load_data;
            writeback_saved <= 1'b1;
        end
    end

    // load alignment
    assign load_word    = writeback_input ? {16'd0, input_sample} :
                          writeback_saved ? saved_load :
                                            dmem_load_data;
    assign load_shifted = 16'(load_word >> {writeback_offset, 3'b000});

    always_comb begin
        case (writeback_size)
            2'b00:   writeback_value = {{24{~writeback_unsigned & load_shifted[7]}}, load_shifted[7:0]};
            2'b01:   writeback_value = {{16{~writeback_unsigned & load_shifted[15]}}, load_shifted[15:0]};
            default: writeback_value = load_word;
        endcase
    end

    assign writeback_enable = writeback_valid & writeback_writes & ~stall & ~clear;

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    assign held = (hold | ~run) & ~memory_valid & ~writeback_valid;

endmodule
