// ============================================================================
// resync.sv      Reintegration of a failed core from a survivor
// ============================================================================

module resync (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             host_clear,

    input  logic             fail_safe,
    input  logic [2:0]       failed,
    input  logic [17:0]      release_sequence,
    output logic [2:0]       restart,

    input  logic [2:0]       halted,
    input  logic [2:0]       held,
    input  logic [2:0]       commit_valid,
    input  logic [2:0]       commit_output,
    input  logic [2:0][8:0]  commit_word,
    input  logic [2:0][3:0]  commit_be,
    input  logic [2:0][31:0] commit_data,

    input  logic [2:0][17:0] sequence_next,
    output logic [2:0]       sequence_load,
    output logic [17:0]      sequence_value,

    output logic [2:0]       resync_clear,
    output logic [2:0]       resync_block,
    output logic [2:0]       resync_stall,
    output logic [2:0]       resync_hold,
    output logic [2:0]       resync_halt,

    output logic [2:0]       mem_req,
    output logic [2:0]       mem_write,
    output logic [2:0]       mem_imem,
    output logic [2:0][9:0]  mem_addr,
    output logic [2:0][31:0] mem_wdata,
    input  logic [2:0][31:0] mem_rdata,

    output logic [2:0]       state_write,
    output logic [2:0][4:0]  state_index,
    output logic [2:0][31:0] state_wdata,
    input  logic [2:0][31:0] state_rdata,

    output logic             index_copy,
    output logic [1:0]       index_source,
    output logic [1:0]       index_target
);

    localparam int FORWARD_DEPTH = 2;
    localparam int WORD_COUNT    = 512;

    typedef enum logic [2:0] {
        IDLE,
        START,
        COPY,
        DRAIN,
        TRANSFER,
        RESTART
    } phase_t;

    typedef enum logic [1:0] {
        MERGE_IDLE,
        MERGE_WAIT,
        MERGE_PENDING
    } merge_t;

    phase_t      phase;
    phase_t      phase_next;
    logic [2:0]  target;
    logic [2:0]  source;
    logic [2:0]  other;
    logic        abort;

    // ------------------------------------------------------------------------
    // Roles
    // ------------------------------------------------------------------------

    logic [2:0]  pick_source;
    logic [2:0]  pick_other;

    // The lower-numbered survivor is the source.
    always_comb begin
        case (target)
            3'b001:  begin pick_source = 3'b010; pick_other = 3'b100; end
            3'b010:  begin pick_source = 3'b001; pick_other = 3'b100; end
            default: begin pick_source = 3'b001; pick_other = 3'b010; end
        endcase
    end

    assign abort = fail_safe | host_clear;

    // ------------------------------------------------------------------------
    // Selected core signals
    // ------------------------------------------------------------------------

    logic        source_commit;
    logic [8:0]  source_word;
    logic [3:0]  source_be;
    logic [31:0] source_data;
    logic [31:0] source_rdata;
    logic [31:0] target_rdata;
    logic [31:0] source_state;
    logic [17:0] source_sequence;
    logic        source_held;
    logic        target_held;
    logic        source_halted;
    logic        other_halted;

    always_comb begin
        source_commit   = 1'b0;
        source_word     = '0;
        source_be       = '0;
        source_data     = '0;
        source_rdata    = '0;
        target_rdata    = '0;
        source_state    = '0;
        source_sequence = '0;
        for (int core = 0; core < 3; core++) begin
            if (source[core]) begin
                source_commit   = commit_valid[core] & ~commit_output[core];
                source_word     = commit_word[core];
                source_be       = commit_be[core];
                source_data     = commit_data[core];
                source_rdata    = mem_rdata[core];
                source_state    = state_rdata[core];
                source_sequence = sequence_next[core];
            end
            if (target[core]) begin
                target_rdata = mem_rdata[core];
            end
        end
    end

    assign source_held   = |(held & source);
    assign target_held   = |(held & target);
    assign source_halted = |(halted & source);
    assign other_halted  = |(halted & other);

    // ------------------------------------------------------------------------
    // Forward queue of the source's data stores
    // ------------------------------------------------------------------------

    logic [8:0]  forward_word [FORWARD_DEPTH];
    logic [3:0]  forward_be   [FORWARD_DEPTH];
    logic [31:0] forward_data [FORWARD_DEPTH];
    logic [2:0]  forward_count;
    logic [2:0]  forward_count_next;
    logic        forward_push;
    logic        forward_pop;

    assign forward_push       = source_commit & ((phase == COPY) | (phase == DRAIN));
    assign forward_count_next = forward_count + 3'(forward_push) - 3'(forward_pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_count <= '0;
        end else if (abort || phase == IDLE) begin
            forward_count <= '0;
        end else begin
            forward_count <= forward_count_next;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < FORWARD_DEPTH; i++) begin
            if (forward_push && (3'(i) == forward_count - 3'(forward_pop))) begin
                forward_word[i] <= source_word;
                forward_be[i]   <= source_be;
                forward_data[i] <= source_data;
            end else if (forward_pop && (i < FORWARD_DEPTH - 1)) begin
                forward_word[i] <= forward_word[(i + 1) % FORWARD_DEPTH];
                forward_be[i]   <= forward_be[(i + 1) % FORWARD_DEPTH];
                forward_data[i] <= forward_data[(i + 1) % FORWARD_DEPTH];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Copy and target port
    // ------------------------------------------------------------------------

    // copy_address counts the source reads requested up to this cycle,
    // copy_written the target copy writes up to this cycle.
    logic [9:0]  copy_address;
    logic [9:0]  copy_written;
    logic        source_read;
    logic [8:0]  source_address;
    logic        pipe_first;
    logic [8:0]  pipe_first_word;
    logic        pipe_second;
    logic [8:0]  pipe_second_word;

    logic        target_req;
    logic        target_write;
    logic [8:0]  target_address;
    logic [31:0] target_wdata;

    merge_t      merge;
    logic [1:0]  merge_wait;
    logic [8:0]  merge_word;
    logic [3:0]  merge_be;
    logic [31:0] merge_data;
    logic [31:0] merged;

    logic        source_read_next;
    logic        copy_write_next;
    logic        target_req_next;
    logic        target_write_next;
    logic [8:0]  target_address_next;
    logic [31:0] target_wdata_next;
    merge_t      merge_next;
    logic        merge_start;
    logic        merge_hold_result;
    logic        forward_ready;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            merged[8*lane +: 8] = merge_be[lane] ? merge_data[8*lane +: 8] : target_rdata[8*lane +: 8];
        end
    end

    assign source_read_next = (phase == COPY) & ~source_read & (copy_address < 10'(WORD_COUNT));
    assign copy_write_next  = pipe_second;

    // A store to a word that the copy has not read yet is dropped, because
    // the copy reads it later. A store to a word in the copy pipeline waits
    // for the copy write.
    assign forward_ready = (forward_count != 3'd0) & (merge == MERGE_IDLE)
                         & ({1'b0, forward_word[0]} < copy_written);

    always_comb begin
        target_req_next     = 1'b0;
        target_write_next   = 1'b0;
        target_address_next = target_address;
        target_wdata_next   = target_wdata;
        merge_next          = merge;
        merge_start         = 1'b0;
        merge_hold_result   = 1'b0;
        forward_pop         = 1'b0;

        if (copy_write_next) begin
            target_req_next     = 1'b1;
            target_write_next   = 1'b1;
            target_address_next = pipe_second_word;
            target_wdata_next   = source_rdata;
        end

        case (merge)
            MERGE_WAIT: begin
                if (merge_wait == 2'd0) begin
                    if (copy_write_next) begin
                        merge_hold_result = 1'b1;
                        merge_next        = MERGE_PENDING;
                    end else begin
                        target_req_next     = 1'b1;
                        target_write_next   = 1'b1;
                        target_address_next = merge_word;
                        target_wdata_next   = merged;
                        merge_next          = MERGE_IDLE;
                    end
                end
            end
            MERGE_PENDING: begin
                if (!copy_write_next) begin
                    target_req_next     = 1'b1;
                    target_write_next   = 1'b1;
                    target_address_next = merge_word;
                    target_wdata_next   = merge_data;
                    merge_next          = MERGE_IDLE;
                end
            end
            default: begin
                if (forward_count != 3'd0 && {1'b0, forward_word[0]} >= copy_address) begin
                    forward_pop = 1'b1;
                end else if (forward_ready && !copy_write_next) begin
                    forward_pop         = 1'b1;
                    target_req_next     = 1'b1;
                    target_address_next = forward_word[0];
                    if (forward_be[0] == 4'b1111) begin
                        target_write_next = 1'b1;
                        target_wdata_next = forward_data[0];
                    end else begin
                        merge_start = 1'b1;
                        merge_next  = MERGE_WAIT;
                    end
                end
            end
        endcase

        // The target port is idle while registers move, so its data register
        // carries them.
        if (phase == TRANSFER) begin
            target_wdata_next = source_state;
        end

        if (abort || phase == IDLE) begin
            target_req_next   = 1'b0;
            target_write_next = 1'b0;
            merge_next        = MERGE_IDLE;
            forward_pop       = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_address  <= '0;
            copy_written  <= '0;
            source_read   <= 1'b0;
            pipe_first    <= 1'b0;
            pipe_second   <= 1'b0;
            target_req    <= 1'b0;
            target_write  <= 1'b0;
            merge         <= MERGE_IDLE;
            merge_wait    <= '0;
        end else begin
            if (abort || phase == IDLE) begin
                copy_address <= '0;
                copy_written <= '0;
            end else begin
                if (source_read_next) begin
                    copy_address <= copy_address + 10'd1;
                end
                if (copy_write_next) begin
                    copy_written <= copy_written + 10'd1;
                end
            end
            source_read  <= source_read_next & ~abort;
            pipe_first   <= source_read & ~abort;
            pipe_second  <= pipe_first & ~abort;
            target_req   <= target_req_next;
            target_write <= target_write_next;
            merge        <= merge_next;
            if (merge_start) begin
                merge_wait <= 2'd2;
            end else if (merge_wait != 2'd0) begin
                merge_wait <= merge_wait - 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (source_read_next) begin
            source_address <= copy_address[8:0];
        end
        pipe_first_word  <= source_address;
        pipe_second_word <= pipe_first_word;
        target_address   <= target_address_next;
        target_wdata     <= target_wdata_next;
        // A merged word that must wait for a copy write is kept in place of
        // the store data.
        if (merge_start) begin
            merge_word <= forward_word[0];
            merge_be   <= forward_be[0];
            merge_data <= forward_data[0];
        end else if (merge_hold_result) begin
            merge_data <= merged;
        end
    end

    // ------------------------------------------------------------------------
    // Register transfer
    // ------------------------------------------------------------------------

    logic [4:0]  transfer_read_index;
    logic [4:0]  transfer_write_index;
    logic        transfer_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transfer_read_index <= '0;
            transfer_write      <= 1'b0;
        end else begin
            transfer_write <= (phase == TRANSFER) & ~abort;
            if (phase == TRANSFER) begin
                transfer_read_index <= transfer_read_index + 5'd1;
            end else begin
                transfer_read_index <= '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        transfer_write_index <= transfer_read_index;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic boundary;

    // The source is held at its boundary once the voter has released every
    // entry it committed and the last forwarded store is written.
    assign boundary = source_held & target_held & ~(|(commit_valid & source))
                    & (copy_written == 10'(WORD_COUNT)) & ~pipe_first & ~pipe_second
                    & (forward_count == 3'd0) & (merge == MERGE_IDLE) & ~target_req
                    & (release_sequence == source_sequence)
                    & ~(source_halted & ~other_halted);

    always_comb begin
        phase_next = phase;
        case (phase)
            IDLE:     if (failed != 3'b000) phase_next = START;
            START:    phase_next = COPY;
            COPY:     if (copy_address == 10'(WORD_COUNT) && !source_read_next) phase_next = DRAIN;
            DRAIN:    if (boundary) phase_next = TRANSFER;
            TRANSFER: if (transfer_read_index == 5'd15) phase_next = RESTART;
            default:  phase_next = IDLE;
        endcase
        if (abort) begin
            phase_next = IDLE;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase  <= IDLE;
            target <= 3'b000;
            source <= 3'b000;
            other  <= 3'b000;
        end else begin
            phase <= phase_next;
            if (abort) begin
                target <= 3'b000;
                source <= 3'b000;
                other  <= 3'b000;
            end else if (phase == IDLE && failed != 3'b000) begin
                target <= failed;
            end else if (phase == START) begin
                source <= pick_source;
                other  <= pick_other;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Drift balance of the other survivor
    // ------------------------------------------------------------------------

    // The other survivor loses one cycle for every cycle that the copy stalls
    // the source, in the same cycle, and one for every cycle that the source
    // is held, once the voter no longer needs it. The debt counts the cycles
    // lost by the source and not yet by the other survivor.
    logic [10:0] debt;
    logic [10:0] debt_next;
    logic        source_hold_next;
    logic        copy_stall_next;
    logic        debt_stall_next;
    logic        debt_allowed_next;
    logic        source_lost;
    logic        other_lost;
    logic        debt_grow;
    logic        debt_shrink;

    assign source_hold_next  = (phase_next == DRAIN) | (phase_next == TRANSFER) | (phase_next == RESTART);
    assign copy_stall_next   = ((phase_next == COPY) | (phase_next == DRAIN))
                             & (source_read_next | (forward_count_next == 3'(FORWARD_DEPTH)));
    assign source_lost       = |((resync_hold | resync_stall) & source);
    assign other_lost        = |(resync_stall & other);
    assign debt_grow         = source_lost & ~other_lost;
    assign debt_shrink       = other_lost & ~source_lost;
    assign debt_next         = debt + 11'(debt_grow) - 11'(debt_shrink);
    assign debt_allowed_next = (phase_next == TRANSFER) | (phase_next == RESTART) | (phase_next == IDLE);
    assign debt_stall_next   = debt_allowed_next & ~abort & (other != 3'b000)
                             & ((debt_next != 11'd0) | source_hold_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            debt <= '0;
        end else if (abort || (phase == IDLE && failed != 3'b000)) begin
            debt <= '0;
        end else begin
            debt <= debt_next;
        end
    end

    // ------------------------------------------------------------------------
    // Core control, registered
    // ------------------------------------------------------------------------

    // The roles of the survivors are set in START, when no control of the
    // next cycle needs them yet.
    logic [2:0] next_target;

    assign next_target = (phase == IDLE) ? failed : target;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resync_clear  <= '0;
            resync_block  <= '0;
            resync_stall  <= '0;
            resync_hold   <= '0;
            resync_halt   <= '0;
            sequence_load <= '0;
            index_copy    <= 1'b0;
            restart       <= '0;
        end else if (abort) begin
            resync_clear  <= '0;
            resync_block  <= '0;
            resync_stall  <= '0;
            resync_hold   <= '0;
            resync_halt   <= '0;
            sequence_load <= {3{host_clear}};
            index_copy    <= 1'b0;
            restart       <= '0;
        end else begin
            resync_clear  <= (phase_next == START) ? next_target : 3'b000;
            resync_block  <= (phase_next != IDLE) ? next_target : 3'b000;
            resync_hold   <= ((phase_next != IDLE) ? next_target : 3'b000)
                           | (source_hold_next ? source : 3'b000);
            resync_stall  <= (copy_stall_next ? (source | other) : 3'b000)
                           | (debt_stall_next ? other : 3'b000);
            // A halted source passes its halt on, because its PC already
            // points past the halting instruction.
            resync_halt   <= (phase_next == RESTART && source_halted) ? target : 3'b000;
            sequence_load <= (phase_next == RESTART) ? target : 3'b000;
            index_copy    <= (phase_next == RESTART);
            restart       <= (phase_next == RESTART) ? target : 3'b000;
        end
    end

    assign sequence_value = (phase == RESTART) ? source_sequence : 18'd0;

    always_comb begin
        index_source = 2'd0;
        index_target = 2'd0;
        for (int core = 0; core < 3; core++) begin
            if (source[core]) index_source = 2'(core);
            if (target[core]) index_target = 2'(core);
        end
    end

    // ------------------------------------------------------------------------
    // Memory and state ports
    // ------------------------------------------------------------------------

    always_comb begin
        for (int core = 0; core < 3; core++) begin
            mem_req[core]     = (source[core] & source_read) | (target[core] & target_req);
            mem_write[core]   = target[core] & target_write;
            mem_imem[core]    = 1'b0;
            mem_addr[core]    = {1'b0, source[core] ? source_address : target_address};
            mem_wdata[core]   = target_wdata;
            state_write[core] = target[core] & transfer_write;
            state_index[core] = source[core] ? transfer_read_index : transfer_write_index;
            state_wdata[core] = target_wdata;
        end
    end

endmodule
