// ============================================================================
// ports_tb.sv      Unit testbench of the input and output ports
// ============================================================================

module ports_tb;

    timeunit      1ns;
    timeprecision 1ps;

    localparam realtime PERIOD = 8.5106ns;
    localparam int      CORES  = 3;

    logic        clk;
    logic        rst_n;
    logic        clear;
    logic [15:0] in_port;
    logic        in_clk;
    logic [15:0] out_port;
    logic        out_valid;
    logic        out_clk;
    logic [2:0]  in_read;
    logic [2:0]  in_ready;
    logic [47:0] in_data;
    logic [2:0]  live;
    logic        index_copy;
    logic [1:0]  index_source;
    logic [1:0]  index_target;
    logic        out_write;
    logic [15:0] out_write_data;
    logic        out_write_ready;

    ports dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .clear           (clear),
        .fail_safe       (1'b0),
        .in_port         (in_port),
        .in_clk          (in_clk),
        .out_port        (out_port),
        .out_valid       (out_valid),
        .out_clk         (out_clk),
        .in_read         (in_read),
        .in_ready        (in_ready),
        .in_data         (in_data),
        .live            (live),
        .index_copy      (index_copy),
        .index_source    (index_source),
        .index_target    (index_target),
        .out_write       (out_write),
        .out_write_data  (out_write_data),
        .out_write_ready (out_write_ready)
    );

    int errors = 0;

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2) clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Sensor: launches a new value 10 ns after each rising in_clk
    // ------------------------------------------------------------------------

    logic [15:0] sensor_value = 16'h1000;

    initial in_port = 16'h0FFF;

    always @(posedge in_clk) begin
        #10ns;
        sensor_value = sensor_value + 16'd1;
        in_port      = sensor_value;
    end

    // ------------------------------------------------------------------------
    // Forwarded clocks
    // ------------------------------------------------------------------------

    int edge_count;
    int last_in_rise;
    logic in_clk_before;
    logic out_clk_before;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_count     <= 0;
            last_in_rise   <= -1;
            in_clk_before  <= 1'b0;
            out_clk_before <= 1'b0;
        end else begin
            edge_count     <= edge_count + 1;
            in_clk_before  <= in_clk;
            out_clk_before <= out_clk;
            if (in_clk && !in_clk_before) begin
                if ((last_in_rise >= 0) && (edge_count - last_in_rise != 4)) begin
                    $error("in_clk rose %0d edges after the previous rise", edge_count - last_in_rise);
                    errors++;
                end
                last_in_rise <= edge_count;
            end
            if ((edge_count > 0) && (out_clk == out_clk_before)) begin
                $error("out_clk did not toggle");
                errors++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output port: writer and board view
    // ------------------------------------------------------------------------

    logic [15:0] writes_sent [$];
    logic [15:0] writes_seen [$];
    int          write_rate;
    bit          writer_on;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_write      <= 1'b0;
            out_write_data <= '0;
        end else begin
            if (out_write && out_write_ready) begin
                writes_sent.push_back(out_write_data);
            end
            if (!out_write || out_write_ready) begin
                if (writer_on && ($urandom_range(99) < write_rate)) begin
                    out_write      <= 1'b1;
                    out_write_data <= ($urandom_range(3) == 0) ? out_write_data : 16'($urandom);
                end else begin
                    out_write <= 1'b0;
                end
            end
        end
    end

    // The board samples on the rising edge of out_clk
    always @(posedge out_clk) begin
        if (out_valid) writes_seen.push_back(out_port);
    end

    // out_port and out_valid change only where out_clk falls
    logic [15:0] port_before;
    logic        valid_before;

    always @(posedge clk) begin
        port_before  <= out_port;
        valid_before <= out_valid;
        if (rst_n && ((out_port !== port_before) || (out_valid !== valid_before)) && out_clk_before !== 1'b1 && edge_count > 1) begin
            $error("output changed on an edge where out_clk did not fall");
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Replication reference model
    // ------------------------------------------------------------------------

    int          model_index   [CORES];
    bit          model_arrived [CORES];
    logic [15:0] model_value   [int];
    logic [15:0] sample_now;
    int          reads_done    [CORES];
    bit          readers_on;
    int          gap_left      [CORES];
    int          gap_limit     [CORES];
    bit          core_paused   [CORES];
    int          ready_waits   [CORES];
    int          shared_waits;

    function automatic int slowest_live();
        int slowest = -1;
        for (int core = 0; core < CORES; core++) begin
            if (live[core] && ((slowest < 0) || (model_index[core] < slowest))) slowest = model_index[core];
        end
        return slowest;
    endfunction

    function automatic bit model_window(int core);
        int slowest = slowest_live();
        return (slowest >= 0) && (model_index[core] >= slowest) && (model_index[core] < slowest + 16);
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int core = 0; core < CORES; core++) begin
                model_index[core]   = 0;
                model_arrived[core] = 0;
                reads_done[core]    = 0;
                gap_left[core]      = 0;
            end
            model_value.delete();
            sample_now = '0;
            in_read <= 3'b000;
        end else if (clear) begin
            for (int core = 0; core < CORES; core++) begin
                model_index[core]   = 0;
                model_arrived[core] = 0;
            end
            model_value.delete();
            in_read <= 3'b000;
        end else begin
            int   arrived_at [int];
            logic [2:0] expect_ready;
            logic [2:0] read_next;

            arrived_at.delete();

            // Sample register of this cycle
            if (in_clk && !in_clk_before) sample_now = in_port;

            // Reads made this cycle
            for (int core = 0; core < CORES; core++) begin
                if (live[core] && in_read[core]) model_arrived[core] = 1;
                if (live[core] && model_arrived[core] && model_window(core)) begin
                    arrived_at[model_index[core]] = arrived_at.exists(model_index[core]) ? arrived_at[model_index[core]] + 1 : 1;
                end
            end
            foreach (arrived_at[index]) begin
                if ((arrived_at[index] >= 2) && !model_value.exists(index)) model_value[index] = sample_now;
            end

            // Completion
            for (int core = 0; core < CORES; core++) begin
                expect_ready[core] = in_read[core] && model_window(core) && model_value.exists(model_index[core]);
                if (in_ready[core] && !expect_ready[core]) begin
                    $error("core %0d read %0d: in_ready before its sample was taken", core, model_index[core]);
                    errors++;
                end
                if (expect_ready[core] && !in_ready[core]) begin
                    ready_waits[core]++;
                    shared_waits++;
                    if (ready_waits[core] > 2) begin
                        $error("core %0d read %0d: stored sample held back for %0d cycles", core, model_index[core], ready_waits[core]);
                        errors++;
                    end
                end else begin
                    ready_waits[core] = 0;
                end
                if (in_ready[core] && (in_data[16*core +: 16] !== model_value[model_index[core]])) begin
                    $error("core %0d read %0d: data %h, expected %h", core, model_index[core], in_data[16*core +: 16], model_value[model_index[core]]);
                    errors++;
                end
            end

            for (int core = 0; core < CORES; core++) begin
                if (in_ready[core]) begin
                    model_index[core]++;
                    model_arrived[core] = 0;
                    reads_done[core]++;
                end
                if (!live[core]) model_arrived[core] = 0;
            end

            if (index_copy && (index_source != 2'd3) && (index_target != 2'd3)) begin
                model_index[index_target]   = model_index[index_source];
                model_arrived[index_target] = 0;
            end

            // Core read requests for the next cycle
            for (int core = 0; core < CORES; core++) begin
                read_next[core] = in_read[core] & ~in_ready[core];
                if (!read_next[core] && !in_read[core] && readers_on && !core_paused[core]) begin
                    if (gap_left[core] > 0) begin
                        gap_left[core]--;
                    end else begin
                        read_next[core] = 1'b1;
                        gap_left[core]  = $urandom_range(gap_limit[core]);
                    end
                end else if (in_read[core] && !in_ready[core] && ($urandom_range(9) == 0)) begin
                    // stalled for another reason this cycle
                    read_next[core] = 1'b0;
                    gap_left[core]  = 0;
                end
                if (core_paused[core] && !in_read[core]) read_next[core] = 1'b0;
            end
            in_read <= read_next;
        end
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    task automatic cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic reset_pulse();
        #1ns;
        rst_n = 1'b0;
        #(PERIOD * 4.3);
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic copy_index(int source, int target);
        @(negedge clk);
        index_copy   = 1'b1;
        index_source = 2'(source);
        index_target = 2'(target);
        @(negedge clk);
        index_copy = 1'b0;
    endtask

    task automatic check_writes(string label);
        if (writes_seen.size() != writes_sent.size()) begin
            $error("%s: %0d writes sent, %0d seen", label, writes_sent.size(), writes_seen.size());
            errors++;
        end else begin
            foreach (writes_sent[index]) begin
                if (writes_seen[index] !== writes_sent[index]) begin
                    $error("%s: write %0d seen as %h, sent %h", label, index, writes_seen[index], writes_sent[index]);
                    errors++;
                end
            end
        end
        writes_sent.delete();
        writes_seen.delete();
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int reads_before;

        rst_n        = 1'b0;
        clear        = 1'b0;
        live         = 3'b111;
        index_copy   = 1'b0;
        index_source = 2'd0;
        index_target = 2'd0;
        readers_on   = 0;
        writer_on    = 0;
        write_rate   = 100;
        core_paused  = '{0, 0, 0};
        gap_limit    = '{4, 4, 4};
        sample_now   = '0;
        #(PERIOD * 3.3);

        // Reset values
        if ((in_clk !== 1'b0) || (out_clk !== 1'b0) || (out_port !== 16'd0) || (out_valid !== 1'b0)) begin
            $error("outputs not at their reset values");
            errors++;
        end
        @(negedge clk);
        rst_n = 1'b1;

        // Output writes back to back, then sparse
        writer_on = 1;
        cycles(400);
        write_rate = 20;
        cycles(400);
        writer_on = 0;
        cycles(8);
        check_writes("output writes");

        // Three live cores, each at its own pace
        readers_on = 1;
        gap_limit  = '{2, 30, 8};
        cycles(3000);
        $display("reads with three live cores: %0d %0d %0d", reads_done[0], reads_done[1], reads_done[2]);

        // One core stops reading: the others run 16 ahead and wait
        core_paused[2] = 1;
        cycles(1500);
        reads_before = reads_done[0];
        cycles(200);
        if (reads_done[0] != reads_before) begin
            $error("a core read on while 16 ahead of a stopped live core");
            errors++;
        end

        // The stopped core fails: the two others go on
        @(negedge clk);
        live = 3'b011;
        cycles(1000);
        if (reads_done[0] == reads_before) begin
            $error("reads did not resume after the slow core left");
            errors++;
        end

        // Reintegration: index copied from core 0, then live again
        core_paused[0] = 1;
        core_paused[1] = 1;
        cycles(60);
        copy_index(0, 2);
        @(negedge clk);
        live           = 3'b111;
        core_paused    = '{0, 0, 0};
        gap_limit      = '{3, 3, 3};
        cycles(2000);
        $display("reads after reintegration: %0d %0d %0d", reads_done[0], reads_done[1], reads_done[2]);

        // Core 1 fails while its read waits, then comes back from core 2
        gap_limit = '{1, 12, 1};
        cycles(500);
        @(negedge clk);
        live = 3'b101;
        core_paused[1] = 1;
        cycles(300);
        core_paused[0] = 1;
        core_paused[2] = 1;
        cycles(60);
        copy_index(2, 1);
        @(negedge clk);
        live        = 3'b111;
        core_paused = '{0, 0, 0};
        cycles(1500);

        // Clear while reads wait, then start again
        @(negedge clk);
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        cycles(1500);

        // Chip reset in mid-traffic, with writes and reads under way
        writer_on  = 1;
        write_rate = 60;
        cycles(101);
        reset_pulse();
        writer_on = 0;
        writes_sent.delete();
        writes_seen.delete();
        if ((out_port !== 16'd0) || (out_valid !== 1'b0) || (in_clk !== 1'b0) || (out_clk !== 1'b0)) begin
            $error("reset in mid-traffic left outputs set");
            errors++;
        end
        cycles(2000);
        writer_on = 1;
        cycles(300);
        writer_on = 0;
        cycles(8);
        check_writes("writes after reset");

        readers_on = 0;
        cycles(50);
        $display("reads in total: %0d %0d %0d, %0d cycles waited for the shared read port", reads_done[0], reads_done[1], reads_done[2], shared_waits);
        if (errors == 0) begin
            $display("PORTS PASS");
        end else begin
            $fatal(1, "PORTS FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $fatal(1, "PORTS FAIL: watchdog");
    end

endmodule
