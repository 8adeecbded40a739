// ============================================================================
// voter.sv      Two-of-three voter with per-core head window
// ============================================================================

module voter #(
    parameter int WINDOW_DEPTH = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             host_clear,
    input  logic [15:0]      lag_limit,
    input  logic [2:0]       halted,
    input  logic [2:0]       in_wait,

    input  logic [2:0]       skew_write_valid,
    input  logic [2:0][63:0] skew_write_entry,
    input  logic [2:0]       skew_empty,
    output logic [2:0]       skew_read_enable,
    output logic [2:0]       skew_read_skip,
    input  logic [2:0][63:0] skew_read_entry,
    output logic [2:0]       skew_flush,

    output logic             out_write,
    output logic [15:0]      out_write_data,
    input  logic             out_write_ready,

    output logic [2:0]       failed,
    output logic [17:0]      release_sequence,
    input  logic [2:0]       restart,

    output logic [2:0]       live,
    output logic             fail_safe,
    output logic             reintegrating,
    output logic [15:0]      failure_count,
    output logic [15:0]      reintegration_count,
    output logic [31:0]      released_count,
    output logic             fault_n
);

    localparam int REINTEGRATION_LIMIT = 2000;

    // Entry fields
    localparam int SEQUENCE_LSB = 46;
    localparam int OUTPUT_BIT   = 41;

    logic             clearing;
    logic             clear_registered;
    logic             clear_delayed;
    logic             released;
    logic [2:0]       window_enable;
    logic [2:0]       head_valid;
    logic [63:0]      head [3];
    logic [2:0]       pop;

    logic [2:0]       present;
    logic             three_live;
    logic             two_live;
    logic             all_present;
    logic             some_present;
    logic [1:0]       present_count;
    logic             equal_01;
    logic             equal_02;
    logic             equal_12;
    logic             out_free;

    logic             decide;
    logic             entry_release;
    logic             apply;
    logic             release_now;
    logic [63:0]      majority;
    logic [2:0]       entry_fail;
    logic             entry_no_majority;

    logic [15:0]      lag_count;
    logic [15:0]      lag_step;
    logic             lag_restart;
    logic             lag_expired;
    logic             lag_judged;

    logic [2:0]       wait_live;
    logic [2:0]       halt_live;
    logic [1:0]       wait_count;
    logic [1:0]       halt_count;
    logic [3:0]       stuck_action;
    logic [3:0]       stuck_action_held;
    logic [15:0]      stuck_count;
    logic [15:0]      stuck_step;
    logic             stuck_restart;
    logic             stuck_limit;
    logic             stuck_expired;
    logic [2:0]       stuck_fail;
    logic             stuck_no_majority;

    logic [10:0]      reintegration_timer;
    logic             reintegration_late;

    logic [2:0]       fail_vector;
    logic [1:0]       fail_count;
    logic             enter_fail_safe;
    logic [2:0]       mark;
    logic [2:0]       live_next;
    logic             fail_safe_next;

    // ------------------------------------------------------------------------
    // Host clear
    // ------------------------------------------------------------------------

    // Registered where it arrives, then kept for a second cycle so that a
    // commit in flight at the clear is flushed.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_registered <= 1'b0;
            clear_delayed    <= 1'b0;
        end else begin
            clear_registered <= host_clear;
            clear_delayed    <= clear_registered;
        end
    end

    assign clearing      = clear_registered | clear_delayed;
    assign window_enable = live & {3{~clearing}};
    assign skew_flush    = ~window_enable;

    // ------------------------------------------------------------------------
    // Windows
    // ------------------------------------------------------------------------

    for (genvar core = 0; core < 3; core++) begin : g_window
        voter_window #(
            .DEPTH (WINDOW_DEPTH)
        ) u_window (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (window_enable[core]),
            .skew_empty  (skew_empty[core]),
            .write_valid (skew_write_valid[core]),
            .write_entry (skew_write_entry[core]),
            .read_enable (skew_read_enable[core]),
            .read_skip   (skew_read_skip[core]),
            .read_entry  (skew_read_entry[core]),
            .head_valid  (head_valid[core]),
            .head        (head[core]),
            .pop         (pop[core])
        );
    end

    // ------------------------------------------------------------------------
    // Heads
    // ------------------------------------------------------------------------

    assign present       = head_valid & live;
    assign three_live    = &live;
    assign two_live      = (live == 3'b011) | (live == 3'b101) | (live == 3'b110);
    assign all_present   = ((present | ~live) == 3'b111) & (|live);
    assign some_present  = |present;
    assign present_count = 2'(present[0]) + 2'(present[1]) + 2'(present[2]);
    assign equal_01      = (head[0] == head[1]);
    assign equal_02      = (head[0] == head[2]);
    assign equal_12      = (head[1] == head[2]);
    assign out_free      = ~out_write | out_write_ready;

    // ------------------------------------------------------------------------
    // Entry decision
    // ------------------------------------------------------------------------

    always_comb begin
        decide            = 1'b0;
        entry_release     = 1'b0;
        majority          = head[0];
        entry_fail        = 3'b000;
        entry_no_majority = 1'b0;

        if (fail_safe || clearing) begin
            decide = 1'b0;
        end else if (all_present && three_live) begin
            decide        = 1'b1;
            entry_release = 1'b1;
            if (equal_01 && equal_02) begin
                majority = head[0];
            end else if (equal_01) begin
                majority      = head[0];
                entry_fail[2] = 1'b1;
            end else if (equal_02) begin
                majority      = head[0];
                entry_fail[1] = 1'b1;
            end else if (equal_12) begin
                majority      = head[1];
                entry_fail[0] = 1'b1;
            end else begin
                entry_no_majority = 1'b1;
            end
        end else if (all_present && two_live) begin
            decide        = 1'b1;
            entry_release = 1'b1;
            case (live)
                3'b011:  entry_no_majority = ~equal_01;
                3'b101:  entry_no_majority = ~equal_02;
                default: entry_no_majority = ~equal_12;
            endcase
            majority = live[0] ? head[0] : head[1];
        end else if (lag_judged && some_present && two_live) begin
            decide            = 1'b1;
            entry_no_majority = 1'b1;
        end else if (lag_judged && three_live && (present_count == 2'd2)) begin
            decide        = 1'b1;
            entry_release = 1'b1;
            case (present)
                3'b011:  entry_no_majority = ~equal_01;
                3'b101:  entry_no_majority = ~equal_02;
                default: entry_no_majority = ~equal_12;
            endcase
            majority   = present[0] ? head[0] : head[1];
            entry_fail = ~present;
        end else if (lag_judged && three_live && (present_count == 2'd1)
                     && ((halted & ~present) == 3'b000)) begin
            // A lone presenter is failed only while no missing core is halted;
            // a halted core is failed by the stuck rule first.
            decide     = 1'b1;
            entry_fail = present;
        end
    end

    // An output write is decided only when the output register can take it,
    // and everything behind it waits too.
    assign apply       = decide & (entry_no_majority | ~entry_release | ~majority[OUTPUT_BIT] | out_free);
    assign release_now = apply & entry_release & ~entry_no_majority;

    assign pop = {3{release_now}} & present;

    // ------------------------------------------------------------------------
    // Lag timer of the expected entry
    // ------------------------------------------------------------------------

    // The timer restarts when the set of live cores changes. Its compare is
    // registered: the flag holds (count >= limit) for the count it sits beside.
    assign lag_restart = clearing | release_now | ~some_present | all_present | (live_next != live);
    assign lag_step    = lag_count + {15'd0, (lag_count != 16'hffff)};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_count   <= '0;
            lag_expired <= 1'b0;
        end else if (lag_restart) begin
            lag_count   <= '0;
            lag_expired <= 1'b0;
        end else begin
            lag_count   <= lag_step;
            lag_expired <= (lag_step >= lag_limit);
        end
    end

    // A missing entry is not judged while the stuck rule has a candidate: a
    // core held on the input buffer by a halted core is the victim.
    assign lag_judged = lag_expired & (stuck_action_held == 4'b0000);

    // ------------------------------------------------------------------------
    // Stuck rule: halted cores, and cores held on the input buffer
    // ------------------------------------------------------------------------

    assign wait_live  = in_wait & live;
    assign halt_live  = halted & live;
    assign wait_count = 2'(wait_live[0]) + 2'(wait_live[1]) + 2'(wait_live[2]);
    assign halt_count = 2'(halt_live[0]) + 2'(halt_live[1]) + 2'(halt_live[2]);

    // Action: {fail-safe, cores to fail}. All three halted is the end of the
    // program and no fault.
    always_comb begin
        stuck_action = 4'b0000;
        if (three_live) begin
            if (halt_count == 2'd1) begin
                stuck_action = {1'b0, halt_live};
            end else if (halt_count == 2'd2) begin
                stuck_action = 4'b1000;
            end else if (halt_count == 2'd0 && wait_count == 2'd2) begin
                stuck_action = {1'b0, ~wait_live};
            end
        end else if (two_live) begin
            if (halt_count == 2'd1 || (halt_count == 2'd0 && wait_count == 2'd1)) begin
                stuck_action = 4'b1000;
            end
        end
    end

    assign stuck_restart = clearing | fail_safe | (stuck_action == 4'b0000) | (stuck_action != stuck_action_held);
    assign stuck_step    = stuck_count + {15'd0, (stuck_count != 16'hffff)};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stuck_action_held <= '0;
            stuck_count       <= '0;
            stuck_limit       <= 1'b0;
        end else begin
            stuck_action_held <= stuck_action;
            if (stuck_restart) begin
                stuck_count <= '0;
                stuck_limit <= 1'b0;
            end else begin
                stuck_count <= stuck_step;
                stuck_limit <= (stuck_step >= lag_limit);
            end
        end
    end

    assign stuck_expired     = (stuck_action_held != 4'b0000) & stuck_limit & ~clearing;
    assign stuck_fail        = {3{stuck_expired}} & stuck_action_held[2:0] & live;
    assign stuck_no_majority = stuck_expired & stuck_action_held[3];

    // ------------------------------------------------------------------------
    // Reintegration limit
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reintegration_timer <= '0;
        end else if (!reintegrating || clearing) begin
            reintegration_timer <= '0;
        end else if (!reintegration_late) begin
            reintegration_timer <= reintegration_timer + 11'd1;
        end
    end

    assign reintegration_late = (reintegration_timer >= 11'(REINTEGRATION_LIMIT - 1));

    // ------------------------------------------------------------------------
    // Failures and fail-safe
    // ------------------------------------------------------------------------

    assign fail_vector = ((apply ? entry_fail : 3'b000) | stuck_fail) & live;
    assign fail_count  = 2'(fail_vector[0]) + 2'(fail_vector[1]) + 2'(fail_vector[2]);

    // A second failing core, or any failure with two live cores, leaves no
    // majority.
    assign enter_fail_safe = ~fail_safe & ~clearing
                           & ((apply & entry_no_majority)
                              | stuck_no_majority
                              | (reintegrating & reintegration_late)
                              | ((fail_count != 2'd0) & ~three_live)
                              | (fail_count >= 2'd2));

    assign mark = enter_fail_safe ? 3'b000 : fail_vector;

    always_comb begin
        live_next      = live;
        fail_safe_next = fail_safe | enter_fail_safe;
        if (clear_registered && !fail_safe) begin
            live_next = 3'b111;
        end else if (!fail_safe_next) begin
            live_next = (live & ~mark) | restart;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live          <= 3'b111;
            fail_safe     <= 1'b0;
            reintegrating <= 1'b0;
            failed        <= 3'b000;
            fault_n       <= 1'b1;
        end else begin
            live          <= live_next;
            fail_safe     <= fail_safe_next;
            failed        <= mark;
            fault_n       <= (live_next == 3'b111) & ~fail_safe_next;
            if (clear_registered) begin
                reintegrating <= 1'b0;
            end else if (mark != 3'b000) begin
                reintegrating <= 1'b1;
            end else if (restart != 3'b000) begin
                reintegrating <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Release and output write
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_sequence <= '0;
            out_write        <= 1'b0;
        end else begin
            if (clearing) begin
                release_sequence <= '0;
            end else if (release_now) begin
                release_sequence <= release_sequence + 18'd1;
            end

            if (release_now && majority[OUTPUT_BIT]) begin
                out_write <= 1'b1;
            end else if (out_write_ready || clearing) begin
                out_write <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (release_now && majority[OUTPUT_BIT]) begin
            out_write_data <= majority[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // Counted a cycle after the decision, from registered events.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            released            <= 1'b0;
            failure_count       <= '0;
            reintegration_count <= '0;
            released_count      <= '0;
        end else begin
            released <= release_now;
            if (failed != 3'b000) begin
                failure_count <= failure_count + 16'd1;
            end
            if (restart != 3'b000 && !fail_safe) begin
                reintegration_count <= reintegration_count + 16'd1;
            end
            if (released) begin
                released_count <= released_count + 32'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    for (genvar core = 0; core < 3; core++) begin : g_order
        assert property (@(posedge clk) disable iff (!rst_n)
            present[core] |-> (head[core][63:SEQUENCE_LSB] == release_sequence))
            else $error("voter: core %0d head out of sequence", core);
    end

    assert property (@(posedge clk) disable iff (!rst_n)
        (mark != 3'b000) |-> three_live && ((mark == 3'b001) || (mark == 3'b010) || (mark == 3'b100)))
        else $error("voter: more than one core marked failed");

endmodule
