// ============================================================================
// core_model.sv      Behavioural core for the voter group benches
// ============================================================================

// Runs a fixed program of load-modify-store operations with the cpu's port
// timing: issue, then commit one cycle later, with the memory port, state
// port, stall, hold, clear and commit_full behaviour of the unit contract.
module core_model (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        run,
    input  logic        stall,
    input  logic        hold,
    output logic        held,
    output logic        halted,
    input  logic        force_halt,
    input  logic        force_wait,
    input  logic [15:0] op_limit,
    input  logic [1:0]  store_period,

    output logic        commit_valid,
    output logic        commit_output,
    output logic [8:0]  commit_word,
    output logic [3:0]  commit_be,
    output logic [31:0] commit_data,
    input  logic        commit_full,
    output logic        in_wait,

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
    input  logic [4:0]  inject_bit
);

    logic [31:0] memory [512];
    logic [31:0] register [16];
    logic        m_valid;
    logic [31:0] m_pc;
    logic [31:0] read_pipe [2];
    logic        port_conflict;
    logic        frozen;
    logic        issue;

    // ------------------------------------------------------------------------
    // Program
    // ------------------------------------------------------------------------

    // Period 0 stores in every operation, 1 in an irregular pattern, 2 and 3
    // in every second and third.
    function automatic logic is_store(input logic [31:0] pc, input logic [1:0] period);
        case (period)
            2'd0:    return 1'b1;
            2'd1:    return ((pc * 32'd2654435761) >> 29) < 32'd5;
            default: return (pc % 32'(period)) == 32'd0;
        endcase
    endfunction

    function automatic logic is_output(input logic [31:0] pc);
        return (pc % 32'd13) == 32'd12;
    endfunction

    function automatic logic [8:0] source_word(input logic [31:0] pc);
        return 9'((pc * 32'd97 + 32'd5) % 32'd512);
    endfunction

    function automatic logic [8:0] target_word(input logic [31:0] pc);
        return 9'((pc * 32'd173 + 32'd11) % 32'd512);
    endfunction

    function automatic logic [3:0] byte_enables(input logic [31:0] pc);
        case (pc % 32'd7)
            32'd3:   return 4'b0001;
            32'd5:   return 4'b1100;
            default: return 4'b1111;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Commit stage
    // ------------------------------------------------------------------------

    logic        m_store;
    logic        m_output;
    logic [8:0]  m_word;
    logic [3:0]  m_be;
    logic [31:0] m_value;
    logic [31:0] m_lanes;

    assign m_store  = m_valid & is_store(m_pc, store_period);
    assign m_output = m_store & is_output(m_pc);
    assign m_word   = m_output ? 9'd0 : target_word(m_pc);
    assign m_be     = m_output ? 4'b0011 : byte_enables(m_pc);
    assign m_value  = memory[source_word(m_pc)] + register[1] + m_pc;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            m_lanes[8*lane +: 8] = m_be[lane] ? m_value[8*lane +: 8] : memory[m_word][8*lane +: 8];
        end
    end

    // The memory port has priority and the core stalls if it needs the port.
    assign port_conflict = mem_req & ~mem_imem & m_valid;
    assign frozen        = stall | port_conflict | (m_valid & force_wait);
    assign in_wait       = m_valid & force_wait & ~stall;

    assign commit_valid  = m_store & ~frozen & ~clear;
    assign commit_output = m_output;
    assign commit_word   = m_word;
    assign commit_be     = m_be;
    assign commit_data   = m_output ? {16'd0, m_value[15:0]} : m_lanes;

    assign issue = run & ~hold & ~halted & ~force_halt & (register[0] < {16'd0, op_limit})
                 & ~(is_store(register[0], store_period) & commit_full);
    assign held  = (hold | ~run) & ~m_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_valid <= 1'b0;
            halted  <= 1'b0;
        end else if (clear) begin
            m_valid <= 1'b0;
            halted  <= 1'b0;
        end else begin
            if (force_halt) begin
                halted <= 1'b1;
            end
            if (!frozen) begin
                m_valid <= issue;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            register[0] <= '0;
        end else if (state_write) begin
            register[state_index[3:0]] <= state_wdata;
        end else begin
            if (!frozen) begin
                if (m_valid) begin
                    if (m_store && !m_output) begin
                        memory[m_word] <= m_lanes;
                    end
                    if (m_store) begin
                        register[1] <= m_value;
                    end else begin
                        register[2] <= register[2] + register[1];
                    end
                end
                if (issue) begin
                    m_pc        <= register[0];
                    register[0] <= register[0] + 32'd1;
                end
            end
            if (inject) begin
                register[inject_reg] <= register[inject_reg] ^ (32'd1 << inject_bit);
            end
        end

        if (mem_req && !mem_imem && mem_write) begin
            memory[mem_addr[8:0]] <= mem_wdata;
        end
        read_pipe[0] <= memory[mem_addr[8:0]];
        read_pipe[1] <= read_pipe[0];
    end

    assign mem_rdata   = read_pipe[1];
    assign state_rdata = register[state_index[3:0]];

    // ------------------------------------------------------------------------
    // Bench access
    // ------------------------------------------------------------------------

    function automatic logic [31:0] peek_memory(input int word);
        return memory[word];
    endfunction

    function automatic logic [31:0] peek_register(input int index);
        return register[index];
    endfunction

    task automatic load_memory(input int word, input logic [31:0] value);
        memory[word] = value;
    endtask

    task automatic load_register(input int index, input logic [31:0] value);
        register[index] = value;
    endtask

endmodule
