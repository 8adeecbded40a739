// ============================================================================
// voter_group_tb.sv      Skew buffers, voter and resync with three cores
// ============================================================================

`timescale 1ns / 1ps

module voter_group_tb #(
    parameter int WINDOW_DEPTH = 4,
    parameter bit SHORT        = 0
);

    localparam int LAG_LIMIT = 512;

    logic clk = 1'b0;
    logic rst_n;

    always #4.255 clk = ~clk;

    // ------------------------------------------------------------------------
    // Bench controls
    // ------------------------------------------------------------------------

    logic        host_clear;
    logic [2:0]  host_run;
    logic        golden_run;
    logic [2:0]  force_halt;
    logic [2:0]  force_wait;
    logic [15:0] op_limit;
    logic [1:0]  store_period;
    logic [2:0]  inject;
    logic [3:0]  inject_reg;
    logic [4:0]  inject_bit;
    logic        out_ready_hold;

    // ------------------------------------------------------------------------
    // Cores and skew buffers
    // ------------------------------------------------------------------------

    logic [2:0]       core_clear;
    logic [2:0]       core_run;
    logic [2:0]       core_stall;
    logic [2:0]       core_hold;
    logic [2:0]       held;
    logic [2:0]       halted;
    logic [2:0]       in_wait;
    logic [2:0]       commit_valid;
    logic [2:0]       commit_output;
    logic [2:0][8:0]  commit_word;
    logic [2:0][3:0]  commit_be;
    logic [2:0][31:0] commit_data;
    logic [2:0]       commit_full;

    logic [2:0]       skew_write_valid;
    logic [2:0][63:0] skew_write_entry;
    logic [2:0]       skew_empty;
    logic [2:0]       skew_read_enable;
    logic [2:0]       skew_read_skip;
    logic [2:0][63:0] skew_read_entry;
    logic [2:0]       skew_flush;
    logic [2:0][17:0] sequence_next;
    logic [2:0]       sequence_load;
    logic [17:0]      sequence_value;
    logic [2:0][1:0]  skew_bist_fail;

    logic [2:0]       resync_clear;
    logic [2:0]       resync_block;
    logic [2:0]       resync_stall;
    logic [2:0]       resync_hold;
    logic [2:0]       mem_req;
    logic [2:0]       mem_write;
    logic [2:0]       mem_imem;
    logic [2:0][9:0]  mem_addr;
    logic [2:0][31:0] mem_wdata;
    logic [2:0][31:0] mem_rdata;
    logic [2:0]       state_write;
    logic [2:0][4:0]  state_index;
    logic [2:0][31:0] state_wdata;
    logic [2:0][31:0] state_rdata;
    logic             index_copy;
    logic [1:0]       index_source;
    logic [1:0]       index_target;

    logic             out_write;
    logic [15:0]      out_write_data;
    logic             out_write_ready;
    logic [2:0]       failed;
    logic [17:0]      release_sequence;
    logic [2:0]       restart;
    logic [2:0]       live;
    logic             fail_safe;
    logic             reintegrating;
    logic [15:0]      failure_count;
    logic [15:0]      reintegration_count;
    logic [31:0]      released_count;
    logic             fault_n;

    assign core_clear = {3{host_clear}} | resync_clear;
    assign core_run   = host_run & ~resync_block;
    assign core_hold  = resync_hold | {3{fail_safe}};
    assign core_stall = resync_stall;

    core_model u_core0 (
        .clk (clk), .rst_n (rst_n), .clear (core_clear[0]), .run (core_run[0]), .stall (core_stall[0]),
        .hold (core_hold[0]), .held (held[0]), .halted (halted[0]), .force_halt (force_halt[0]),
        .force_wait (force_wait[0]), .op_limit (op_limit), .store_period (store_period),
        .commit_valid (commit_valid[0]), .commit_output (commit_output[0]), .commit_word (commit_word[0]),
        .commit_be (commit_be[0]), .commit_data (commit_data[0]), .commit_full (commit_full[0]),
        .in_wait (in_wait[0]), .mem_req (mem_req[0]), .mem_write (mem_write[0]), .mem_imem (mem_imem[0]),
        .mem_addr (mem_addr[0]), .mem_wdata (mem_wdata[0]), .mem_rdata (mem_rdata[0]),
        .state_write (state_write[0]), .state_index (state_index[0]), .state_wdata (state_wdata[0]),
        .state_rdata (state_rdata[0]), .inject (inject[0]), .inject_reg (inject_reg), .inject_bit (inject_bit)
    );

    core_model u_core1 (
        .clk (clk), .rst_n (rst_n), .clear (core_clear[1]), .run (core_run[1]), .stall (core_stall[1]),
        .hold (core_hold[1]), .held (held[1]), .halted (halted[1]), .force_halt (force_halt[1]),
        .force_wait (force_wait[1]), .op_limit (op_limit), .store_period (store_period),
        .commit_valid (commit_valid[1]), .commit_output (commit_output[1]), .commit_word (commit_word[1]),
        .commit_be (commit_be[1]), .commit_data (commit_data[1]), .commit_full (commit_full[1]),
        .in_wait (in_wait[1]), .mem_req (mem_req[1]), .mem_write (mem_write[1]), .mem_imem (mem_imem[1]),
        .mem_addr (mem_addr[1]), .mem_wdata (mem_wdata[1]), .mem_rdata (mem_rdata[1]),
        .state_write (state_write[1]), .state_index (state_index[1]), .state_wdata (state_wdata[1]),
        .state_rdata (state_rdata[1]), .inject (inject[1]), .inject_reg (inject_reg), .inject_bit (inject_bit)
    );

    core_model u_core2 (
        .clk (clk), .rst_n (rst_n), .clear (core_clear[2]), .run (core_run[2]), .stall (core_stall[2]),
        .hold (core_hold[2]), .held (held[2]), .halted (halted[2]), .force_halt (force_halt[2]),
        .force_wait (force_wait[2]), .op_limit (op_limit), .store_period (store_period),
        .commit_valid (commit_valid[2]), .commit_output (commit_output[2]), .commit_word (commit_word[2]),
        .commit_be (commit_be[2]), .commit_data (commit_data[2]), .commit_full (commit_full[2]),
        .in_wait (in_wait[2]), .mem_req (mem_req[2]), .mem_write (mem_write[2]), .mem_imem (mem_imem[2]),
        .mem_addr (mem_addr[2]), .mem_wdata (mem_wdata[2]), .mem_rdata (mem_rdata[2]),
        .state_write (state_write[2]), .state_index (state_index[2]), .state_wdata (state_wdata[2]),
        .state_rdata (state_rdata[2]), .inject (inject[2]), .inject_reg (inject_reg), .inject_bit (inject_bit)
    );

    for (genvar core = 0; core < 3; core++) begin : g_skew
        skew_buffer u_skew (
            .clk            (clk),
            .rst_n          (rst_n),
            .commit_valid   (commit_valid[core]),
            .commit_output  (commit_output[core]),
            .commit_word    (commit_word[core]),
            .commit_be      (commit_be[core]),
            .commit_data    (commit_data[core]),
            .commit_full    (commit_full[core]),
            .write_valid    (skew_write_valid[core]),
            .write_entry    (skew_write_entry[core]),
            .empty          (skew_empty[core]),
            .read_enable    (skew_read_enable[core]),
            .read_skip      (skew_read_skip[core]),
            .read_entry     (skew_read_entry[core]),
            .flush          (skew_flush[core]),
            .sequence_load  (sequence_load[core]),
            .sequence_value (sequence_value),
            .sequence_next  (sequence_next[core]),
            .bist_active    (1'b0),
            .bist_write     (1'b0),
            .bist_read      (1'b0),
            .bist_data      (1'b0),
            .bist_clear     (1'b0),
            .bist_addr      (9'd0),
            .bist_fail      (skew_bist_fail[core])
        );
    end

    // ------------------------------------------------------------------------
    // Voter and resync
    // ------------------------------------------------------------------------

    voter #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_voter (
        .clk                 (clk),
        .rst_n               (rst_n),
        .host_clear          (host_clear),
        .lag_limit           (16'(LAG_LIMIT)),
        .halted              (halted),
        .in_wait             (in_wait),
        .skew_write_valid    (skew_write_valid),
        .skew_write_entry    (skew_write_entry),
        .skew_empty          (skew_empty),
        .skew_read_enable    (skew_read_enable),
        .skew_read_skip      (skew_read_skip),
        .skew_read_entry     (skew_read_entry),
        .skew_flush          (skew_flush),
        .out_write           (out_write),
        .out_write_data      (out_write_data),
        .out_write_ready     (out_write_ready),
        .failed              (failed),
        .release_sequence    (release_sequence),
        .restart             (restart),
        .live                (live),
        .fail_safe           (fail_safe),
        .reintegrating       (reintegrating),
        .failure_count       (failure_count),
        .reintegration_count (reintegration_count),
        .released_count      (released_count),
        .fault_n             (fault_n)
    );

    resync u_resync (
        .clk              (clk),
        .rst_n            (rst_n),
        .host_clear       (host_clear),
        .fail_safe        (fail_safe),
        .failed           (failed),
        .release_sequence (release_sequence),
        .restart          (restart),
        .halted           (halted),
        .held             (held),
        .commit_valid     (commit_valid),
        .commit_output    (commit_output),
        .commit_word      (commit_word),
        .commit_be        (commit_be),
        .commit_data      (commit_data),
        .sequence_next    (sequence_next),
        .sequence_load    (sequence_load),
        .sequence_value   (sequence_value),
        .resync_clear     (resync_clear),
        .resync_block     (resync_block),
        .resync_stall     (resync_stall),
        .resync_hold      (resync_hold),
        .resync_halt      (),
        .mem_req          (mem_req),
        .mem_write        (mem_write),
        .mem_imem         (mem_imem),
        .mem_addr         (mem_addr),
        .mem_wdata        (mem_wdata),
        .mem_rdata        (mem_rdata),
        .state_write      (state_write),
        .state_index      (state_index),
        .state_wdata      (state_wdata),
        .state_rdata      (state_rdata),
        .index_copy       (index_copy),
        .index_source     (index_source),
        .index_target     (index_target)
    );

    // ------------------------------------------------------------------------
    // Output register: one write per out_clk period of two cycles
    // ------------------------------------------------------------------------

    logic out_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_phase       <= 1'b0;
            out_write_ready <= 1'b1;
        end else begin
            out_phase <= ~out_phase;
            if ((out_write && out_write_ready) || out_ready_hold) begin
                out_write_ready <= 1'b0;
            end else if (out_phase) begin
                out_write_ready <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reference core, never stalled
    // ------------------------------------------------------------------------

    logic        golden_commit;
    logic        golden_output;
    logic [8:0]  golden_word;
    logic [3:0]  golden_be;
    logic [31:0] golden_data;
    logic        golden_held;
    logic        golden_halted;
    logic        golden_wait;
    logic [31:0] golden_mem_rdata;
    logic [31:0] golden_state;

    core_model u_golden (
        .clk (clk), .rst_n (rst_n), .clear (host_clear), .run (golden_run), .stall (1'b0),
        .hold (1'b0), .held (golden_held), .halted (golden_halted), .force_halt (1'b0),
        .force_wait (1'b0), .op_limit (op_limit), .store_period (store_period),
        .commit_valid (golden_commit), .commit_output (golden_output), .commit_word (golden_word),
        .commit_be (golden_be), .commit_data (golden_data), .commit_full (1'b0),
        .in_wait (golden_wait), .mem_req (1'b0), .mem_write (1'b0), .mem_imem (1'b0),
        .mem_addr (10'd0), .mem_wdata (32'd0), .mem_rdata (golden_mem_rdata),
        .state_write (1'b0), .state_index (5'd0), .state_wdata (32'd0),
        .state_rdata (golden_state), .inject (1'b0), .inject_reg (4'd0), .inject_bit (5'd0)
    );

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    logic [15:0] golden_outputs [$];
    int          golden_stores;
    int          outputs_seen;
    int          errors;
    int          monitor_errors = 0;
    longint      cycle = 0;
    longint      output_commit_cycle [3][$];
    longint      output_start_cycle [$];
    logic        out_pending;
    int          bypass_count;
    int          read_count;
    int          blocked_bypass_count;
    int          blocked_late_count;
    logic [2:0]  read_recent [2];
    int          fault_low_cycles;
    int          fault_low_longest;
    int          forwarded_stores;
    int          merge_reads;
    int          lost_cycles [3];

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_pending <= 1'b0;
        end else begin
            if (golden_commit) begin
                golden_stores <= golden_stores + 1;
                if (golden_output) begin
                    golden_outputs.push_back(golden_data[15:0]);
                end
            end
            if (commit_valid[0] && commit_output[0] && live[0] && !reintegrating) begin
                output_commit_cycle[0].push_back(cycle);
            end
            if (commit_valid[1] && commit_output[1] && live[1] && !reintegrating) begin
                output_commit_cycle[1].push_back(cycle);
            end
            if (commit_valid[2] && commit_output[2] && live[2] && !reintegrating) begin
                output_commit_cycle[2].push_back(cycle);
            end
            if (out_write && !out_pending) begin
                output_start_cycle.push_back(cycle);
            end
            out_pending <= out_write & ~out_write_ready;
            if (out_write && out_write_ready) begin
                if (golden_outputs.size() <= outputs_seen) begin
                    $error("output write %0d (%04h) was never made by the program", outputs_seen, out_write_data);
                    monitor_errors <= monitor_errors + 1;
                end else if (golden_outputs[outputs_seen] != out_write_data) begin
                    $error("output write %0d is %04h, expected %04h", outputs_seen, out_write_data,
                           golden_outputs[outputs_seen]);
                    monitor_errors <= monitor_errors + 1;
                end
                outputs_seen <= outputs_seen + 1;
            end

            read_recent[0] <= skew_read_enable;
            read_recent[1] <= read_recent[0];
            for (int core = 0; core < 3; core++) begin
                if (skew_read_skip[core]) bypass_count <= bypass_count + 1;
                if (skew_read_enable[core]) read_count <= read_count + 1;
                if (skew_write_valid[core] && skew_empty[core] && live[core] && !skew_read_skip[core]) begin
                    if (read_recent[0][core]) blocked_bypass_count <= blocked_bypass_count + 1;
                    if (read_recent[1][core] && !read_recent[0][core]) blocked_late_count <= blocked_late_count + 1;
                end
            end

            if (!fault_n) begin
                fault_low_cycles <= fault_low_cycles + 1;
            end else begin
                fault_low_cycles <= 0;
            end
            if (!fault_n && fault_low_cycles + 1 > fault_low_longest) begin
                fault_low_longest <= fault_low_cycles + 1;
            end
            for (int core = 0; core < 3; core++) begin
                if ((resync_stall[core] || resync_hold[core]) && !resync_block[core]) begin
                    lost_cycles[core] <= lost_cycles[core] + 1;
                end
                if (mem_req[core] && !mem_write[core] && resync_block[core]) begin
                    merge_reads <= merge_reads + 1;
                end
            end
            if (reintegrating) begin
                for (int core = 0; core < 3; core++) begin
                    if (commit_valid[core] && !commit_output[core] && live[core] && resync_hold[core] == 1'b0
                        && resync_block != 3'b000) begin
                        forwarded_stores <= forwarded_stores + 1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    task automatic check(input logic condition, input string message);
        if (!condition) begin
            $error("%s", message);
            errors = errors + 1;
        end
    endtask

    task automatic start_run(input int stagger1, input int stagger2, input int limit,
                             input logic [1:0] period, input int seed);
        logic [31:0] value;
        rst_n        = 1'b0;
        host_clear   = 1'b0;
        host_run     = 3'b000;
        golden_run   = 1'b0;
        force_halt   = 3'b000;
        force_wait   = 3'b000;
        inject       = 3'b000;
        inject_reg   = 4'd1;
        inject_bit   = 5'd3;
        op_limit     = 16'(limit);
        store_period = period;
        out_ready_hold = 1'b0;
        golden_outputs.delete();
        output_commit_cycle[0].delete();
        output_commit_cycle[1].delete();
        output_commit_cycle[2].delete();
        output_start_cycle.delete();
        golden_stores        = 0;
        outputs_seen         = 0;
        bypass_count         = 0;
        read_count           = 0;
        blocked_bypass_count = 0;
        blocked_late_count   = 0;
        fault_low_cycles     = 0;
        fault_low_longest    = 0;
        forwarded_stores     = 0;
        merge_reads          = 0;
        lost_cycles[0]       = 0;
        lost_cycles[1]       = 0;
        lost_cycles[2]       = 0;
        read_recent[0]       = 3'b000;
        read_recent[1]       = 3'b000;
        repeat (3) @(posedge clk);
        for (int word = 0; word < 512; word++) begin
            value = 32'(word * 32'h9e3779b9 + seed);
            u_core0.load_memory(word, value);
            u_core1.load_memory(word, value);
            u_core2.load_memory(word, value);
            u_golden.load_memory(word, value);
        end
        for (int index = 0; index < 16; index++) begin
            u_core0.load_register(index, 32'd0);
            u_core1.load_register(index, 32'd0);
            u_core2.load_register(index, 32'd0);
            u_golden.load_register(index, 32'd0);
        end
        @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        fork
            begin
                host_run[0] = 1'b1;
                golden_run  = 1'b1;
            end
            begin
                repeat (stagger1) @(negedge clk);
                host_run[1] = 1'b1;
            end
            begin
                repeat (stagger2) @(negedge clk);
                host_run[2] = 1'b1;
            end
        join
    endtask

    task automatic wait_finished(input int limit_cycles);
        int waited;
        waited = 0;
        while (waited < limit_cycles
               && !(fail_safe || (released_count == 32'(golden_stores)
                                  && u_golden.peek_register(0) == {16'd0, op_limit}
                                  && u_core0.peek_register(0) == {16'd0, op_limit}
                                  && u_core1.peek_register(0) == {16'd0, op_limit}
                                  && u_core2.peek_register(0) == {16'd0, op_limit}
                                  && live == 3'b111 && !reintegrating && !out_write))) begin
            @(posedge clk);
            waited++;
        end
        check(waited < limit_cycles, "run did not finish in time");
        repeat (4) @(posedge clk);
    endtask

    task automatic check_cores(input string name);
        int differing;
        differing = 0;
        for (int word = 0; word < 512; word++) begin
            if (u_core0.peek_memory(word) != u_golden.peek_memory(word)) differing++;
            if (u_core1.peek_memory(word) != u_golden.peek_memory(word)) differing++;
            if (u_core2.peek_memory(word) != u_golden.peek_memory(word)) differing++;
        end
        for (int index = 0; index < 3; index++) begin
            if (u_core0.peek_register(index) != u_golden.peek_register(index)) differing++;
            if (u_core1.peek_register(index) != u_golden.peek_register(index)) differing++;
            if (u_core2.peek_register(index) != u_golden.peek_register(index)) differing++;
        end
        check(differing == 0, $sformatf("%s: %0d words or registers differ from the reference", name, differing));
        check(outputs_seen == golden_outputs.size(),
              $sformatf("%s: %0d output writes seen, %0d expected", name, outputs_seen, golden_outputs.size()));
        check(released_count == 32'(golden_stores),
              $sformatf("%s: %0d entries released, %0d expected", name, released_count, golden_stores));
    endtask

    function automatic int output_latency_max();
        int worst;
        longint third;
        worst = 0;
        for (int n = 0; n < output_start_cycle.size(); n++) begin
            if (n < output_commit_cycle[0].size() && n < output_commit_cycle[1].size()
                && n < output_commit_cycle[2].size()) begin
                third = output_commit_cycle[0][n];
                if (output_commit_cycle[1][n] > third) third = output_commit_cycle[1][n];
                if (output_commit_cycle[2][n] > third) third = output_commit_cycle[2][n];
                if (int'(output_start_cycle[n] - third) > worst) worst = int'(output_start_cycle[n] - third);
            end
        end
        return worst;
    endfunction

    task automatic pulse_inject(input int core);
        @(negedge clk);
        inject[core] = 1'b1;
        @(negedge clk);
        inject = 3'b000;
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    longint      mark_cycle;
    int          mark_released;
    real         interval;
    int          phase_first;
    int          phase_second;
    int          latency;

    initial begin
        errors = 0;

        // Lockstep stores every cycle: release rate and latency
        start_run(0, 0, SHORT ? 600 : 1400, 2'd0, 1);
        repeat (200) @(posedge clk);
        mark_cycle    = cycle;
        mark_released = int'(released_count);
        repeat (SHORT ? 300 : 1000) @(posedge clk);
        interval = real'(cycle - mark_cycle) / real'(int'(released_count) - mark_released);
        $display("lockstep: release interval %.2f cycles", interval);
        check(interval <= (WINDOW_DEPTH >= 4 ? 1.0 : 2.0) + 0.001, "release interval too long");
        wait_finished(4000);
        latency = output_latency_max();
        $display("lockstep: output latency from the third commit to out_write %0d cycles", latency);
        check(WINDOW_DEPTH < 4 || latency <= 5, "output latency over 4 cycles from the skew-buffer write");
        check_cores("lockstep");

        // Stores every third cycle, no older entry waiting: latency
        start_run(0, 0, 300, 2'd3, 2);
        wait_finished(4000);
        latency = output_latency_max();
        $display("sparse: output latency from the third commit to out_write %0d cycles", latency);
        check(latency <= 5, "output latency over 4 cycles from the skew-buffer write");
        check_cores("sparse");

        if (!SHORT) begin
            // Read-pointer phases: one and two cycles of stagger, then a deep one
            for (int stagger = 1; stagger <= 3; stagger++) begin
                start_run(stagger, 2 * stagger, 400, 2'd0, 10 + stagger);
                wait_finished(4000);
                check_cores($sformatf("stagger %0d", stagger));
                $display("stagger %0d/%0d: %0d bypasses, %0d reads, bypass held back by a read in its first cycle %0d, second %0d",
                         stagger, 2 * stagger, bypass_count, read_count, blocked_bypass_count, blocked_late_count);
                check(bypass_count > 0 && read_count > 0, "bypass and read paths both used");
            end
            phase_first  = 0;
            phase_second = 0;
            for (int stagger = 1; stagger <= 6; stagger++) begin
                start_run(stagger, stagger, 300, (stagger % 2 == 0) ? 2'd3 : 2'd1, 90 + stagger);
                wait_finished(4000);
                check_cores($sformatf("irregular stores, stagger %0d", stagger));
                phase_first  += blocked_bypass_count;
                phase_second += blocked_late_count;
            end
            $display("irregular and third-cycle stores: bypass held back by a read in its first cycle %0d times, second %0d",
                     phase_first, phase_second);
            check(phase_first > 0 && phase_second > 0, "both read-in-flight phases held a bypass back");

            start_run(37, 200, 900, 2'd2, 20);
            wait_finished(6000);
            check_cores("stagger 37/200");
            $display("stagger 37/200: %0d bypasses, %0d reads, bypass held back by a read in its first cycle %0d, second %0d",
                     bypass_count, read_count, blocked_bypass_count, blocked_late_count);

            // Output register busy: writes wait, and everything behind them
            start_run(0, 5, 400, 2'd0, 30);
            out_ready_hold = 1'b1;
            repeat (100) @(posedge clk);
            check(out_write && outputs_seen == 0, "output write waits for the output register");
            out_ready_hold = 1'b0;
            wait_finished(4000);
            check_cores("output register busy");

            // A data fault in each core, survivors storing every second cycle
            for (int core = 0; core < 3; core++) begin
                start_run(0, 23, 3000, 2'd2, 40 + core);
                repeat (300) @(posedge clk);
                pulse_inject(core);
                wait_finished(8000);
                check_cores($sformatf("fault in core %0d", core));
                check(failure_count == 16'd1 && reintegration_count == 16'd1,
                      $sformatf("fault in core %0d: %0d failures, %0d reintegrations", core, failure_count,
                                reintegration_count));
                check(fault_low_longest > 0 && fault_low_longest < 2000, "reintegration within 2,000 cycles");
                $display("fault in core %0d: fault_n low %0d cycles, %0d survivor stores, %0d partial stores merged, cycles lost by the cores %0d %0d %0d",
                         core, fault_low_longest, forwarded_stores, merge_reads,
                         lost_cycles[0], lost_cycles[1], lost_cycles[2]);
                check(merge_reads > 0, "partial forwarded stores merged");
                check(lost_cycles[(core + 1) % 3] == lost_cycles[(core + 2) % 3],
                      "both survivors lose the same number of cycles");
            end

            // Survivors storing in every cycle that they run: the forward queue fills
            start_run(0, 7, 3000, 2'd0, 44);
            repeat (300) @(posedge clk);
            pulse_inject(2);
            wait_finished(8000);
            check_cores("fault with stores in every cycle");
            check(failure_count == 16'd1 && reintegration_count == 16'd1 && fault_low_longest < 2000,
                  "stores in every cycle: one failure, reintegrated within 2,000 cycles");
            $display("fault with stores in every cycle: fault_n low %0d cycles, %0d partial stores merged",
                     fault_low_longest, merge_reads);

            // Two cores halt together: fail-safe, never three halted cores
            start_run(0, 6, 2500, 2'd2, 47);
            repeat (200) @(posedge clk);
            force_halt = 3'b101;
            @(posedge clk);
            force_halt = 3'b000;
            mark_cycle = cycle;
            while (!fail_safe && cycle <= mark_cycle + 3 * LAG_LIMIT) @(posedge clk);
            check(fail_safe && !fault_n, "two halted cores: fail-safe");
            $display("two halted cores: fail-safe %0d cycles after the halt", cycle - mark_cycle);

            // Stagger 0/200: the leader is 200 cycles ahead of the other survivor
            start_run(0, 200, 3000, 2'd2, 45);
            repeat (600) @(posedge clk);
            pulse_inject(1);
            wait_finished(8000);
            check_cores("stagger 0/200, fault in core 1");
            check(failure_count == 16'd1 && reintegration_count == 16'd1 && fault_low_longest < 2000,
                  "stagger 0/200: one failure, reintegrated within 2,000 cycles");
            $display("stagger 0/200, fault in core 1: fault_n low %0d cycles, cycles lost by the cores %0d %0d %0d",
                     fault_low_longest, lost_cycles[0], lost_cycles[1], lost_cycles[2]);

            // A survivor halts during the reintegration
            start_run(0, 11, 3000, 2'd2, 46);
            repeat (300) @(posedge clk);
            pulse_inject(2);
            wait (reintegrating);
            mark_cycle = cycle;
            repeat (100) @(posedge clk);
            force_halt[0] = 1'b1;
            @(posedge clk);
            force_halt[0] = 1'b0;
            while (!fail_safe && cycle <= mark_cycle + 2100) @(posedge clk);
            check(fail_safe && !fault_n && cycle - mark_cycle <= 2000,
                  $sformatf("survivor halted: fail-safe %0d cycles after the failure", cycle - mark_cycle));
            $display("survivor halted during the reintegration: fail-safe %0d cycles after the failure",
                     cycle - mark_cycle);

            // A core halts while the others keep storing
            start_run(0, 9, 2500, 2'd2, 50);
            repeat (200) @(posedge clk);
            force_halt[1] = 1'b1;
            @(posedge clk);
            force_halt[1] = 1'b0;
            wait_finished(8000);
            check_cores("halted core");
            check(failure_count == 16'd1 && reintegration_count == 16'd1, "halted core: failed and reintegrated");
            $display("halted core: fault_n low %0d cycles", fault_low_longest);

            // A halted core holds the others on the input buffer
            start_run(0, 4, 2500, 2'd2, 60);
            repeat (150) @(posedge clk);
            force_wait    = 3'b101;
            force_halt[1] = 1'b1;
            @(posedge clk);
            force_halt[1] = 1'b0;
            wait (live != 3'b111 || fail_safe);
            $display("input stall: live %b fail_safe %b halted %b in_wait %b after %0d cycles, failures %0d", live, fail_safe, halted, in_wait, cycle, failure_count);
            force_wait = 3'b000;
            check(live == 3'b101 && !fail_safe, "input stall: the halted core is failed");
            wait_finished(8000);
            check_cores("input stall");

            // A second fault during the reintegration ends in fail-safe
            start_run(0, 15, 3000, 2'd2, 70);
            repeat (300) @(posedge clk);
            pulse_inject(1);
            wait (reintegrating);
            repeat (200) @(posedge clk);
            pulse_inject(0);
            repeat (600) @(posedge clk);
            check(fail_safe && !fault_n, "second fault: fail-safe");
            mark_released = int'(released_count);
            repeat (200) @(posedge clk);
            check(int'(released_count) == mark_released && !out_write, "fail-safe: nothing more is released");

            // Host clear restarts every core from sequence 0
            start_run(0, 3, 300, 2'd0, 80);
            repeat (100) @(posedge clk);
            @(negedge clk);
            host_run   = 3'b000;
            golden_run = 1'b0;
            repeat (20) @(negedge clk);
            host_clear = 1'b1;
            @(negedge clk);
            host_clear = 1'b0;
            golden_outputs.delete();
            golden_stores = 0;
            outputs_seen  = 0;
            for (int word = 0; word < 512; word++) begin
                u_core0.load_memory(word, 32'(word));
                u_core1.load_memory(word, 32'(word));
                u_core2.load_memory(word, 32'(word));
                u_golden.load_memory(word, 32'(word));
            end
            for (int index = 0; index < 16; index++) begin
                u_core0.load_register(index, 32'd0);
                u_core1.load_register(index, 32'd0);
                u_core2.load_register(index, 32'd0);
                u_golden.load_register(index, 32'd0);
            end
            repeat (2) @(negedge clk);
            check(released_count != 32'd0, "host clear keeps the counters");
            host_run   = 3'b111;
            golden_run = 1'b1;
            @(posedge clk);
            mark_released = int'(released_count);
            while (u_golden.peek_register(0) != {16'd0, op_limit}) @(posedge clk);
            repeat (50) @(posedge clk);
            check(int'(released_count) - mark_released == golden_stores, "host clear: every entry of the new run released");
            check(outputs_seen == golden_outputs.size(), "host clear: output writes of the new run");
        end

        errors = errors + monitor_errors;
        if (errors == 0) begin
            $display("voter group (window depth %0d): PASS", WINDOW_DEPTH);
        end else begin
            $error("voter group (window depth %0d): %0d errors", WINDOW_DEPTH, errors);
        end
        $finish;
    end

endmodule
