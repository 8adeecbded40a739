// ============================================================================
// chimes_programs.sv      Test programs for the three cores
// ============================================================================

package chimes_programs;

    import rv32e_assembler::*;

    typedef logic [31:0] program_t [$];

    // Data word that the host writes to select a part of a program
    localparam int MODE_WORD = 511;

    localparam logic [15:0] END_MARKER = 16'h07E5;

    // Register use: x6 data SRAM base, x7 port base, x8 to x15 store data,
    // x1 to x5 counters and scratch
    function automatic void emit_bases(ref program_t image);
        image.push_back(lui(6, 32'h10));
        image.push_back(lui(7, 32'h20));
    endfunction

    function automatic void emit_end(ref program_t image);
        image.push_back(addi(1, 0, int'(END_MARKER)));
        image.push_back(sw(1, 0, 7));
        image.push_back(jal(0, 0));
    endfunction

    function automatic void emit_branch_back(ref program_t image, input int counter, input int target);
        image.push_back(addi(counter, counter, -1));
        image.push_back(bne(counter, 0, 4 * (target - image.size())));
    endfunction

    // ------------------------------------------------------------------------
    // Sustained workload
    // ------------------------------------------------------------------------

    // Bursts of output writes come first. They leave the skew buffers full of
    // data stores, so the release rate that follows is the voter's own and
    // not that of the store loop with its branch.
    function automatic program_t workload_program(int bursts, int passes);
        program_t image;
        int loop;

        emit_bases(image);
        for (int index = 0; index < 8; index++) image.push_back(addi(8 + index, 0, 'h100 + 'h23 * index));

        image.push_back(addi(1, 0, bursts));
        loop = image.size();
        for (int index = 0; index < 16; index++) image.push_back(sw(8 + index % 8, 0, 7));
        image.push_back(addi(8, 8, 1));
        emit_branch_back(image, 1, loop);

        image.push_back(addi(1, 0, passes));
        loop = image.size();
        for (int index = 0; index < 32; index++) image.push_back(sw(8 + index % 8, 4 * index, 6));
        image.push_back(addi(9, 9, 3));
        image.push_back(xori(6, 6, 256));
        emit_branch_back(image, 1, loop);

        emit_end(image);
        return image;
    endfunction

    // ------------------------------------------------------------------------
    // Output writes beside data word 0, bursts and partial writes
    // ------------------------------------------------------------------------

    function automatic program_t outputs_program(int passes);
        program_t image;
        int loop;

        emit_bases(image);
        for (int index = 0; index < 8; index++) image.push_back(addi(8 + index, 0, 'h200 + 'h13 * index));
        image.push_back(addi(1, 0, passes));
        loop = image.size();

        // Data word 0 between output writes
        image.push_back(sw(8, 0, 6));
        image.push_back(sw(9, 0, 7));
        image.push_back(sw(10, 0, 6));
        image.push_back(sw(11, 0, 7));
        image.push_back(sw(12, 0, 6));
        image.push_back(sw(13, 0, 7));

        // Back-to-back writes and writes of equal values
        for (int index = 0; index < 8; index++) image.push_back(sw(8 + index, 0, 7));
        for (int index = 0; index < 3; index++) image.push_back(sw(14, 0, 7));

        // Halfword and byte writes to the output port
        image.push_back(sh(15, 0, 7));
        image.push_back(sb(14, 0, 7));
        image.push_back(sb(13, 1, 7));
        image.push_back(sh(12, 2, 7));
        image.push_back(sb(11, 3, 7));

        // Entries after gaps of every length from 0 to 7 instructions
        for (int gap = 0; gap < 8; gap++) begin
            for (int index = 0; index < gap; index++) image.push_back(nop());
            image.push_back(sw(8 + gap, 0, 7));
            image.push_back(sw(9 + gap % 7, 4 + 4 * gap, 6));
            image.push_back(sw(10 + gap % 6, 36 + 4 * gap, 6));
            image.push_back(sw(15 - gap, 0, 7));
            image.push_back(sw(8 + gap, 68 + 4 * gap, 6));
        end

        // Bursts of data stores two cycles apart, so that a store can
        // arrive while a read of its core's skew buffer is in flight
        for (int burst = 0; burst < 6; burst++) begin
            for (int index = 0; index < 3 + burst % 2; index++) image.push_back(sw(8 + (burst + index) % 8, 4 * (41 + index), 6));
            image.push_back(nop());
            image.push_back(nop());
        end

        // Long burst, then data stores that wait behind it
        for (int index = 0; index < 24; index++) image.push_back(sw(8 + (3 * index) % 8, 0, 7));
        for (int index = 0; index < 16; index++) image.push_back(sw(8 + index % 8, 100 + 4 * index, 6));

        for (int index = 0; index < 8; index++) image.push_back(addi(8 + index, 8 + index, 'h101));
        emit_branch_back(image, 1, loop);

        emit_end(image);
        return image;
    endfunction

    // ------------------------------------------------------------------------
    // Isolated output writes at known instruction positions
    // ------------------------------------------------------------------------

    // Straight code from address 0 with no load, branch or stall, so the
    // store at word index i commits i cycles after the first instruction.
    // The position of each output write is returned in store_indices.
    function automatic program_t latency_program(int count, int spacing, ref int store_indices [$]);
        program_t image;

        store_indices.delete();
        image.push_back(lui(7, 32'h20));
        image.push_back(addi(8, 0, 'h35));
        for (int write = 0; write < count; write++) begin
            store_indices.push_back(image.size());
            image.push_back(sw(8, 0, 7));
            image.push_back(addi(8, 8, 'h35));
            while (image.size() < store_indices[write] + spacing) image.push_back(nop());
        end
        image.push_back(jal(0, 0));
        return image;
    endfunction

    // ------------------------------------------------------------------------
    // Data stores for reintegration and fail-safe
    // ------------------------------------------------------------------------

    // x8 is stored and incremented in every pair, so one flipped bit in it
    // gives a different entry at the next store. Words 256 to 263 are
    // written once, before any fault, and reach a restarted core only by the
    // copy.
    function automatic program_t store_every_two_program(int iterations);
        program_t image;
        int loop;

        emit_bases(image);
        image.push_back(addi(8, 0, 1));
        image.push_back(addi(9, 0, 'h5A));
        for (int index = 0; index < 8; index++) begin
            image.push_back(sw(9, 1024 + 4 * index, 6));
            image.push_back(addi(9, 9, 'h35));
        end

        image.push_back(addi(1, 0, iterations));
        loop = image.size();
        for (int index = 0; index < 16; index++) begin
            image.push_back(sw(8, 4 * index, 6));
            image.push_back(addi(8, 8, 3));
        end
        image.push_back(sw(8, 0, 7));
        emit_branch_back(image, 1, loop);

        emit_end(image);
        return image;
    endfunction

    // Stores in every cycle, so that the copy's alternate cycles on the
    // source's port stall the source as much as they can. x8 changes once
    // in each pass.
    function automatic program_t store_every_cycle_program(int iterations);
        program_t image;
        int loop;

        emit_bases(image);
        image.push_back(addi(8, 0, 1));
        for (int index = 0; index < 7; index++) image.push_back(addi(9 + index, 0, 'h111 * (index + 1)));
        image.push_back(addi(9, 0, 'h5A));
        for (int index = 0; index < 8; index++) image.push_back(sw(9 + index % 7, 1024 + 4 * index, 6));

        image.push_back(addi(1, 0, iterations));
        loop = image.size();
        for (int index = 0; index < 24; index++) image.push_back(sw(8 + index % 8, 4 * index, 6));
        image.push_back(addi(8, 8, 3));
        image.push_back(sw(8, 0, 7));
        emit_branch_back(image, 1, loop);

        emit_end(image);
        return image;
    endfunction

    // Output writes only, for about 1,000 cycles, then data stores through
    // x6. A fault in x6 injected during the first part halts a core at the
    // first data store, at the same point in every core so injected.
    function automatic program_t failsafe_program();
        program_t image;
        int loop;

        emit_bases(image);
        image.push_back(addi(8, 0, 1));
        image.push_back(addi(1, 0, 40));
        loop = image.size();
        image.push_back(addi(8, 8, 1));
        image.push_back(sw(8, 0, 7));
        for (int index = 0; index < 20; index++) image.push_back(nop());
        emit_branch_back(image, 1, loop);

        image.push_back(addi(1, 0, 200));
        loop = image.size();
        image.push_back(sw(8, 0, 6));
        image.push_back(addi(8, 8, 1));
        image.push_back(sw(8, 4, 6));
        image.push_back(addi(8, 8, 1));
        image.push_back(sw(8, 0, 7));
        emit_branch_back(image, 1, loop);
        emit_end(image);
        return image;
    endfunction

    // Eight output writes a pass, of x8 and x10, for the given passes, then
    // pairs of writes of x10 and x9, each write or pair followed by the given
    // nops. Faults injected into x9 of two cores in the first part give three
    // different entries at the first write of x9, which directly follows a
    // write of x10. Without nops the writes come faster than out_clk and
    // queue in the voter. No write is 0, the port's value in fail-safe.
    function automatic program_t safe_stream_program(int passes, int spacing);
        program_t image;
        int loop;

        emit_bases(image);
        image.push_back(addi(8, 0, 1));
        image.push_back(addi(9, 0, 'h200));
        image.push_back(addi(10, 0, 'h5A5));
        image.push_back(addi(1, 0, passes));
        loop = image.size();
        image.push_back(addi(8, 8, 1));
        for (int index = 0; index < 8; index++) begin
            image.push_back(sw((index % 2 == 0) ? 8 : 10, 0, 7));
            for (int count = 0; count < spacing; count++) image.push_back(nop());
        end
        emit_branch_back(image, 1, loop);

        image.push_back(addi(1, 0, 8));
        loop = image.size();
        image.push_back(sw(10, 0, 7));
        image.push_back(sw(9, 0, 7));
        image.push_back(addi(9, 9, 1));
        for (int count = 0; count < spacing; count++) image.push_back(nop());
        emit_branch_back(image, 1, loop);
        emit_end(image);
        return image;
    endfunction

    // Passes over all 512 data words with word, halfword and byte stores,
    // then a sum of every word written to the output port. Mode 0 stores
    // in every second cycle and mode 1 in nearly every cycle. Each pass and
    // the sum begin with an output write of x13, so a flipped bit there is
    // found as the pass starts, when the copy starts at word 0 with the
    // stores right behind it, or as the sum starts.
    function automatic program_t sweep_program(int passes);
        program_t image;
        int dispatch;
        int pass_loop;
        int loop;
        int every_cycle;
        int sum_start;
        int jump;

        emit_bases(image);
        image.push_back(lw(1, 4 * MODE_WORD, 6));
        image.push_back(addi(8, 0, 'h11));
        for (int index = 0; index < 4; index++) image.push_back(addi(9 + index, 0, 'h123 * (index + 1)));
        image.push_back(addi(13, 0, 'h40));
        image.push_back(addi(2, 0, passes));

        pass_loop = image.size();
        image.push_back(sw(13, 0, 7));
        image.push_back(addi(13, 13, 1));
        image.push_back(addi(3, 6, 0));
        dispatch = image.size();
        image.push_back(nop());

        // One store every two cycles, 16 words a turn
        image.push_back(addi(4, 0, 32));
        loop = image.size();
        for (int index = 0; index < 16; index++) begin
            image.push_back(sw(8, 4 * index, 3));
            image.push_back(addi(8, 8, 1));
            if (index % 4 == 1) begin
                image.push_back(sb(8, 4 * index + 1, 3));
                image.push_back(addi(8, 8, 1));
            end
            if (index % 4 == 3) begin
                image.push_back(sh(8, 4 * index + 2, 3));
                image.push_back(addi(8, 8, 1));
            end
        end
        image.push_back(addi(3, 3, 64));
        emit_branch_back(image, 4, loop);
        jump = image.size();
        image.push_back(nop());

        // A store in nearly every cycle, 16 words a turn
        every_cycle = image.size();
        image[dispatch] = bne(1, 0, 4 * (every_cycle - dispatch));
        image.push_back(addi(4, 0, 32));
        loop = image.size();
        for (int index = 0; index < 16; index++) begin
            image.push_back(sw(8 + index % 5, 4 * index, 3));
            if (index % 4 == 1) image.push_back(sb(8 + index % 5, 4 * index + 3, 3));
            if (index % 4 == 2) image.push_back(sh(9, 4 * index, 3));
        end
        image.push_back(addi(8, 8, 1));
        image.push_back(addi(3, 3, 64));
        emit_branch_back(image, 4, loop);

        sum_start = image.size();
        image[jump] = jal(0, 4 * (sum_start - jump));
        image.push_back(addi(2, 2, -1));
        image.push_back(bne(2, 0, 4 * (pass_loop - image.size())));

        // Sum of all words, four a turn, after an output write of x13. The
        // loads are back to back, so that a copy stall can meet a load held
        // in write-back.
        image.push_back(sw(13, 0, 7));
        image.push_back(addi(5, 0, 0));
        image.push_back(addi(3, 6, 0));
        image.push_back(addi(4, 0, 128));
        loop = image.size();
        for (int index = 0; index < 4; index++) image.push_back(lw(10 + index, 4 * index, 3));
        for (int index = 0; index < 4; index++) image.push_back(add_(5, 5, 10 + index));
        image.push_back(slli(15, 5, 1));
        image.push_back(xor_(5, 5, 15));
        image.push_back(addi(3, 3, 16));
        emit_branch_back(image, 4, loop);
        image.push_back(sw(5, 0, 7));
        image.push_back(srli(5, 5, 16));
        image.push_back(sw(5, 0, 7));
        emit_end(image);
        return image;
    endfunction

    // ------------------------------------------------------------------------
    // Input port programs, chosen by the mode word
    // ------------------------------------------------------------------------

    // Mode 0 reads the input port about every 20 cycles, in the cycle after
    // a data store commits, echoes each sample to the output port, keeps
    // the last 64 in data words 64 to 127 and their sum in word 1. Its
    // delay count stays in x12, so a flipped bit there changes the timing of
    // one core and none of its entries. Mode 1 reads in batches of 128 with
    // no entry in between and writes the batch number after each.
    function automatic program_t inputs_program(int echo_reads, int batches);
        program_t image;
        int dispatch;
        int loop;
        int delay;

        emit_bases(image);
        image.push_back(lw(1, 4 * MODE_WORD, 6));
        dispatch = image.size();
        image.push_back(nop());

        image.push_back(addi(2, 0, echo_reads));
        image.push_back(addi(8, 0, 0));
        image.push_back(addi(9, 0, 0));
        image.push_back(addi(4, 6, 256));
        image.push_back(addi(12, 0, 3));
        loop = image.size();
        image.push_back(sw(8, 4, 6));
        image.push_back(lw(5, 4, 7));
        image.push_back(sw(5, 0, 7));
        image.push_back(add_(3, 4, 9));
        image.push_back(sw(5, 0, 3));
        image.push_back(add_(8, 8, 5));
        image.push_back(addi(9, 9, 4));
        image.push_back(andi(9, 9, 255));
        image.push_back(add_(11, 12, 0));
        delay = image.size();
        emit_branch_back(image, 11, delay);
        emit_branch_back(image, 2, loop);
        emit_end(image);

        image[dispatch] = bne(1, 0, 4 * (image.size() - dispatch));
        image.push_back(addi(9, 0, 0));
        image.push_back(addi(2, 0, batches));
        loop = image.size();
        image.push_back(addi(10, 0, 128));
        delay = image.size();
        image.push_back(lw(5, 4, 7));
        emit_branch_back(image, 10, delay);
        image.push_back(addi(9, 9, 1));
        image.push_back(sw(9, 0, 7));
        emit_branch_back(image, 2, loop);
        emit_end(image);
        return image;
    endfunction

    // ------------------------------------------------------------------------
    // Instruction set and halts
    // ------------------------------------------------------------------------

    localparam int HALT_CASES = 13;

    // Mode 0 runs every instruction group, with each result stored to data
    // words 16 to 63 and some also written to the output port. Mode k from
    // 1 to HALT_CASES writes 0x100 + k to the output port and jumps to case
    // k of a table, where a halting instruction stands before a second
    // write. The last case is FENCE, which must not halt, so a core that
    // misses the misaligned load of case 12 runs on into it.
    function automatic program_t isa_program();
        program_t image;
        int dispatch;
        int table_start;
        int slot;
        int word;
        int target;

        emit_bases(image);
        image.push_back(lw(1, 4 * MODE_WORD, 6));
        dispatch = image.size();
        image.push_back(nop());

        // Operands
        image.push_back(lui(8, upper20(32'h8765_4321)));
        image.push_back(addi(8, 8, lower12(32'h8765_4321)));
        image.push_back(lui(9, upper20(32'h0000_F0F3)));
        image.push_back(addi(9, 9, lower12(32'h0000_F0F3)));
        image.push_back(addi(10, 0, -7));
        image.push_back(addi(11, 0, 13));
        word = 16;

        // Register and immediate arithmetic
        image.push_back(add_(12, 8, 9));   image.push_back(sw(12, 4 * word++, 6));
        image.push_back(sub_(12, 8, 9));   image.push_back(sw(12, 4 * word++, 6));
        image.push_back(sll_(12, 8, 11));  image.push_back(sw(12, 4 * word++, 6));
        image.push_back(slt_(12, 10, 11)); image.push_back(sw(12, 4 * word++, 6));
        image.push_back(sltu_(12, 10, 11)); image.push_back(sw(12, 4 * word++, 6));
        image.push_back(xor_(12, 8, 9));   image.push_back(sw(12, 4 * word++, 6));
        image.push_back(srl_(12, 8, 11));  image.push_back(sw(12, 4 * word++, 6));
        image.push_back(sra_(12, 8, 11));  image.push_back(sw(12, 4 * word++, 6));
        image.push_back(or_(12, 8, 9));    image.push_back(sw(12, 4 * word++, 6));
        image.push_back(and_(12, 8, 9));   image.push_back(sw(12, 4 * word++, 6));
        image.push_back(addi(12, 8, -2048)); image.push_back(sw(12, 4 * word++, 6));
        image.push_back(slti(12, 10, -6)); image.push_back(sw(12, 4 * word++, 6));
        image.push_back(sltiu(12, 11, -1)); image.push_back(sw(12, 4 * word++, 6));
        image.push_back(xori(12, 8, -1));  image.push_back(sw(12, 4 * word++, 6));
        image.push_back(ori(12, 9, 'h70F)); image.push_back(sw(12, 4 * word++, 6));
        image.push_back(andi(12, 8, 'h5F0)); image.push_back(sw(12, 4 * word++, 6));
        image.push_back(slli(12, 8, 31));  image.push_back(sw(12, 4 * word++, 6));
        image.push_back(srli(12, 8, 1));   image.push_back(sw(12, 4 * word++, 6));
        image.push_back(srai(12, 8, 17));  image.push_back(sw(12, 4 * word++, 6));
        image.push_back(auipc(12, 'h12345)); image.push_back(sw(12, 4 * word++, 6));
        image.push_back(sw(12, 0, 7));

        // Byte and halfword stores and loads, with the load result used at once
        image.push_back(sw(8, 4 * word, 6));
        image.push_back(sb(9, 4 * word + 1, 6));
        image.push_back(sh(10, 4 * word + 2, 6));
        image.push_back(lb(12, 4 * word + 3, 6));
        image.push_back(sw(12, 4 * word + 4, 6));
        image.push_back(lbu(12, 4 * word + 1, 6));
        image.push_back(sw(12, 4 * word + 8, 6));
        image.push_back(lh(12, 4 * word + 2, 6));
        image.push_back(sw(12, 4 * word + 12, 6));
        image.push_back(lhu(12, 4 * word + 2, 6));
        image.push_back(sw(12, 4 * word + 16, 6));
        image.push_back(lw(12, 4 * word, 6));
        image.push_back(add_(13, 12, 12));
        image.push_back(sw(13, 4 * word + 20, 6));
        image.push_back(sw(13, 0, 7));
        word += 6;

        // Branches taken and not taken; each taken one skips a store
        image.push_back(addi(13, 0, 0));
        image.push_back(beq(10, 10, 8));  image.push_back(addi(13, 13, 1));
        image.push_back(bne(10, 10, 8));  image.push_back(addi(13, 13, 2));
        image.push_back(blt(10, 11, 8));  image.push_back(addi(13, 13, 4));
        image.push_back(bge(10, 11, 8));  image.push_back(addi(13, 13, 8));
        image.push_back(bltu(10, 11, 8)); image.push_back(addi(13, 13, 16));
        image.push_back(bgeu(10, 11, 8)); image.push_back(addi(13, 13, 32));
        image.push_back(sw(13, 4 * word++, 6));
        image.push_back(sw(13, 0, 7));

        // Jumps and their links
        image.push_back(jal(14, 8));
        image.push_back(addi(13, 13, 64));
        image.push_back(sw(14, 4 * word++, 6));
        image.push_back(auipc(15, 0));
        image.push_back(jalr(14, 15, 12));
        image.push_back(addi(13, 13, 128));
        image.push_back(sw(14, 4 * word++, 6));
        image.push_back(sw(13, 4 * word++, 6));
        image.push_back(sw(13, 0, 7));
        emit_end(image);

        // Halt cases
        image[dispatch] = bne(1, 0, 4 * (image.size() - dispatch));
        image.push_back(addi(8, 1, 'h100));
        image.push_back(sw(8, 0, 7));
        image.push_back(slli(2, 1, 3));
        image.push_back(auipc(3, 0));
        image.push_back(add_(3, 3, 2));
        image.push_back(jalr(0, 3, 4));
        table_start = image.size();
        for (int halt_case = 1; halt_case <= HALT_CASES; halt_case++) begin
            slot = image.size();
            case (halt_case)
                1:  image.push_back(ecall());
                2:  image.push_back(ebreak());
                3:  image.push_back(add_(16, 0, 0));
                4:  image.push_back(32'h3000_1073);
                5:  image.push_back(sw(8, 2, 6));
                6:  image.push_back(lw(9, 0, 0));
                7:  image.push_back(sw(8, 4, 7));
                8:  image.push_back(lw(9, 0, 7));
                9:  image.push_back(lw(9, -4, 6));
                10: image.push_back(jalr(0, 0, 2));
                11: image.push_back(lui(4, 1));
                12: image.push_back(lw(9, 2, 6));
                default: image.push_back(fence());
            endcase
            if (halt_case == 11) image.push_back(jalr(0, 4, 0));
            else image.push_back(sw(8, 0, 7));
        end
        image.push_back(jal(0, 0));
        return image;
    endfunction

    // ------------------------------------------------------------------------
    // Halt behind the last entry, for a restart from halted survivors
    // ------------------------------------------------------------------------

    localparam logic [15:0] HALTED_OUTPUT = 16'h1234;

    // x1 counts up by 3 and is stored to data word 16 in every pass, then x13
    // is written to the output port and an ECALL halts the core. The code
    // behind the halt stores 0xBAD0 + i to data words 0 to 7 and writes the
    // port, so a core that runs past the halt leaves a mark. Each pass takes
    // five cycles, because the taken branch discards the fetch behind it,
    // and output_position gives the output write's place as a word of
    // straight code.
    function automatic program_t halted_source_program(int iterations, output int output_position);
        program_t image;
        int loop;

        image.push_back(lui(15, 32'h20));
        image.push_back(lui(14, 32'h10));
        image.push_back(lui(13, upper20(HALTED_OUTPUT)));
        image.push_back(addi(13, 13, lower12(HALTED_OUTPUT)));
        image.push_back(addi(12, 0, iterations));
        image.push_back(addi(1, 0, 0));
        loop = image.size();
        image.push_back(addi(1, 1, 3));
        image.push_back(sw(1, 64, 14));
        emit_branch_back(image, 12, loop);
        output_position = image.size() + 5 * (iterations - 1);
        image.push_back(sw(13, 0, 15));
        image.push_back(ecall());

        for (int word = 0; word < 8; word++) begin
            image.push_back(lui(1, upper20(32'hBAD0 + word)));
            image.push_back(addi(1, 1, lower12(32'hBAD0 + word)));
            image.push_back(sw(1, 4 * word, 14));
        end
        image.push_back(sw(1, 0, 15));
        image.push_back(jal(0, 0));
        return image;
    endfunction

    // Adds data words 0 to count - 1 to a marker, writes the sum to the
    // output port and halts. Each core loads from its own data SRAM, so a
    // core whose words differ presents a different entry and is outvoted.
    function automatic program_t data_sum_program(int count);
        program_t image;
        int loop;

        image.push_back(lui(14, 32'h10));
        image.push_back(lui(15, 32'h20));
        image.push_back(addi(2, 0, 'h5A5));
        image.push_back(addi(3, 0, count));
        loop = image.size();
        image.push_back(lw(1, 0, 14));
        image.push_back(add_(2, 2, 1));
        image.push_back(addi(14, 14, 4));
        emit_branch_back(image, 3, loop);
        image.push_back(sw(2, 0, 15));
        image.push_back(ecall());
        return image;
    endfunction

    // ------------------------------------------------------------------------
    // Counter on the output port, for traffic during resets and test
    // ------------------------------------------------------------------------

    function automatic program_t counter_program(int iterations);
        program_t image;
        int loop;

        emit_bases(image);
        image.push_back(addi(8, 0, 0));
        image.push_back(addi(1, 0, iterations));
        loop = image.size();
        image.push_back(addi(8, 8, 1));
        image.push_back(sw(8, 0, 7));
        image.push_back(sw(8, 8, 6));
        for (int index = 0; index < 4; index++) image.push_back(nop());
        emit_branch_back(image, 1, loop);
        emit_end(image);
        return image;
    endfunction

endpackage
