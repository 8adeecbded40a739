// ============================================================================
// ports.sv      Input sampling and replication, output port
// ============================================================================

module ports (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clear,
    input  logic        fail_safe,
    input  logic [15:0] in_port,
    output logic        in_clk,
    output logic [15:0] out_port,
    output logic        out_valid,
    output logic        out_clk,
    input  logic [2:0]  in_read,
    output logic [2:0]  in_ready,
    output logic [47:0] in_data,
    input  logic [2:0]  live,
    input  logic        index_copy,
    input  logic [1:0]  index_source,
    input  logic [1:0]  index_target,
    input  logic        out_write,
    input  logic [15:0] out_write_data,
    output logic        out_write_ready
);

    localparam int CORES = 3;
    localparam int SLOTS = 16;

    // ------------------------------------------------------------------------
    // in_clk and the input sample
    // ------------------------------------------------------------------------

    logic        in_phase;
    logic        sample_load;
    logic        sample_clk;
    logic [15:0] sample;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_phase <= 1'b0;
            in_clk   <= 1'b0;
        end else begin
            in_phase <= ~in_phase;
            in_clk   <= in_clk ^ in_phase;
        end
    end

    assign sample_load = in_phase & ~in_clk;

    clock_gate u_sample_gate (
        .clk       (clk),
        .enable    (sample_load),
        .scan_en   (scan_en),
        .gated_clk (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= '0;
        end else begin
            sample <= in_port;
        end
    end

    // The constraints give in_port four core cycles from in_clk rising, a
    // multicycle path that holds only while the sample loads where in_clk rises.
    sample_load_on_in_clk_rise : assert property (
        @(posedge clk) disable iff (!rst_n) sample_load |=> $rose(in_clk)
    );

    sample_stable_between_rises : assert property (
        @(posedge clk) disable iff (!rst_n) !$rose(in_clk) |-> $stable(sample)
    );

    // ------------------------------------------------------------------------
    // Replication buffer state
    // ------------------------------------------------------------------------

    // Read indices are two laps wide, so distances of up to 16 between live
    // cores compare correctly. A slot holds the lap bit of its sample.
    logic [5:0]       read_index     [CORES];
    logic [5:0]       read_advanced  [CORES];
    logic [5:0]       read_index_next[CORES];
    logic [CORES-1:0] arrived;
    logic [CORES-1:0] arrived_next;
    logic [15:0]      slot_value     [SLOTS];
    logic [SLOTS-1:0] slot_taken;
    logic [SLOTS-1:0] slot_lap;

    // ------------------------------------------------------------------------
    // Window, stored samples and requests per core
    // ------------------------------------------------------------------------

    logic [CORES-1:0] requesting;
    logic [CORES-1:0] in_window;
    logic [CORES-1:0] stored;
    logic [CORES-1:0] candidate;
    logic [CORES-1:0] copy_to;

    for (genvar core = 0; core < CORES; core++) begin : g_core
        logic [CORES-1:0] not_too_far;
        logic [CORES-1:0] not_behind;
        logic [3:0]       slot;

        for (genvar other = 0; other < CORES; other++) begin : g_other
            logic signed [5:0] distance;

            assign distance           = signed'(read_index[core] - read_index[other]);
            assign not_too_far[other] = ~live[other] | (distance < 6'sd16);
            assign not_behind[other]  = live[other] & (distance >= 6'sd0);
        end

        // Window: from the slowest live core up to 15 reads ahead of it
        assign in_window[core]  = (&not_too_far) & (|not_behind);
        assign slot             = read_index[core][3:0];
        assign stored[core]     = slot_taken[slot] & (slot_lap[slot] == read_index[core][4]);
        assign requesting[core] = in_read[core] | arrived[core];
        assign candidate[core]  = live[core] & in_window[core] & requesting[core] & ~stored[core];
        assign copy_to[core]    = index_copy & (index_target == 2'(core)) & (index_source != 2'd3);
    end

    // ------------------------------------------------------------------------
    // Sample taken by the second live core to read it
    // ------------------------------------------------------------------------

    logic             pair_01;
    logic             pair_02;
    logic             pair_12;
    logic [CORES-1:0] take_for;
    logic             take;
    logic [4:0]       take_index;

    assign pair_01 = candidate[0] & candidate[1] & (read_index[0] == read_index[1]);
    assign pair_02 = candidate[0] & candidate[2] & (read_index[0] == read_index[2]);
    assign pair_12 = candidate[1] & candidate[2] & (read_index[1] == read_index[2]);

    assign take_for[0] = pair_01 | pair_02;
    assign take_for[1] = pair_01 | pair_12;
    assign take_for[2] = pair_02 | pair_12;
    assign take        = pair_01 | pair_02 | pair_12;
    assign take_index  = take_for[0] ? read_index[0][4:0] : read_index[1][4:0];

    // ------------------------------------------------------------------------
    // Stored samples through one shared read port
    // ------------------------------------------------------------------------

    // At most one live core reads a stored sample at a time (the third reader
    // of its index), so one read port serves all. Should two cores hold
    // stored samples, the port turns among them by a free-running pointer,
    // and its select depends on registers alone.
    logic [CORES-1:0] stored_ready;
    logic [1:0]       serve;
    logic [1:0]       select;
    logic [15:0]      stored_value;

    assign stored_ready = stored & in_window;

    always_comb begin
        select = serve;
        for (int offset = CORES - 1; offset >= 0; offset--) begin
            if (stored_ready[(32'(serve) + offset) % CORES]) begin
                select = 2'((32'(serve) + offset) % CORES);
            end
        end
    end

    assign stored_value = slot_value[read_index[select][3:0]];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            serve <= 2'd0;
        end else begin
            serve <= (serve == 2'd2) ? 2'd0 : serve + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read completion
    // ------------------------------------------------------------------------

    for (genvar core = 0; core < CORES; core++) begin : g_ready
        assign in_ready[core]          = in_read[core] & ((stored_ready[core] & (select == 2'(core))) | take_for[core]);
        assign in_data[16*core +: 16]  = take_for[core] ? sample : stored_value;
        assign read_advanced[core]     = read_index[core] + 6'(in_ready[core]);
        assign read_index_next[core]   = copy_to[core] ? read_advanced[index_source] : read_advanced[core];
        assign arrived_next[core]      = ~copy_to[core] & live[core] & requesting[core] & ~in_ready[core];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= '{default: '0};
            arrived    <= '0;
        end else if (clear) begin
            read_index <= '{default: '0};
            arrived    <= '0;
        end else begin
            read_index <= read_index_next;
            arrived    <= arrived_next;
        end
    end

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_taken <= '0;
            slot_lap   <= '0;
        end else if (clear) begin
            slot_taken <= '0;
        end else if (take) begin
            slot_taken[take_index[3:0]] <= 1'b1;
            slot_lap[take_index[3:0]]   <= take_index[4];
        end
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        logic        slot_clk;
        logic [15:0] value;

        clock_gate u_slot_gate (
            .clk       (clk),
            .enable    (take & (take_index[3:0] == 4'(slot))),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= sample;
            end
        end

        assign slot_value[slot] = value;
    end

    // ------------------------------------------------------------------------
    // Output register, placed beside the east pads
    // ------------------------------------------------------------------------

    output_register u_output_register (
        .clk         (clk),
        .rst_n       (rst_n),
        .fail_safe   (fail_safe),
        .write       (out_write),
        .write_data  (out_write_data),
        .write_ready (out_write_ready),
        .out_port    (out_port),
        .out_valid   (out_valid),
        .out_clk     (out_clk)
    );

endmodule
