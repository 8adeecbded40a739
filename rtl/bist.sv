// ============================================================================
// bist.sv      March C- engine for the twelve SRAM macros
// ============================================================================

module bist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start_toggle,
    output logic        busy,
    output logic        done,
    output logic [11:0] pass,
    output logic        bist_active,
    output logic        bist_write,
    output logic        bist_read,
    output logic        bist_data,
    output logic        bist_clear,
    output logic [8:0]  bist_addr,
    input  logic [11:0] bist_fail
);

    // ------------------------------------------------------------------------
    // Start request from the TAP
    // ------------------------------------------------------------------------

    logic       start_synced;
    logic       start_seen;
    logic [1:0] arm_count;
    logic       start;

    sync_bit u_start_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (start_toggle),
        .q     (start_synced)
    );

    // The toggle survives a chip reset. Its synchronized value is followed
    // for three cycles after reset before a change counts as a start.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_seen <= 1'b0;
            arm_count  <= 2'd0;
        end else begin
            start_seen <= start_synced;
            arm_count  <= arm_count + 2'(arm_count != 2'd3);
        end
    end

    assign start = (arm_count == 2'd3) & (start_synced ^ start_seen);

    // ------------------------------------------------------------------------
    // March C- operation sequence
    // ------------------------------------------------------------------------

    // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
    // 4 down(r1,w0), 5 up(r0)
    logic [2:0] element;
    logic [8:0] address;
    logic       second;
    logic       single;
    logic       descending;
    logic       element_end;
    logic       march_end;
    logic       operation_read;
    logic       operation_write;
    logic       operation_data;

    assign single          = (element == 3'd0) | (element == 3'd5);
    assign descending      = (element == 3'd3) | (element == 3'd4);
    assign element_end     = (single | second) & (address == (descending ? 9'd0 : 9'd511));
    assign march_end       = element_end & (element == 3'd5);
    assign operation_read  = ~second & (element != 3'd0);
    assign operation_write = second | (element == 3'd0);
    assign operation_data  = second ? ((element == 3'd1) | (element == 3'd3))
                                    : ((element == 3'd2) | (element == 3'd4));

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------

    // SETTLE lets the cores stop before the macros change hands, DRAIN
    // covers the wrappers' two-cycle compare after the last read, and
    // bist_active changes only between cycles without an operation.
    typedef enum logic [2:0] {
        IDLE,
        SETTLE,
        MARCH,
        DRAIN,
        RELEASE
    } phase_t;

    phase_t      phase;
    logic [2:0]  wait_count;
    logic [11:0] fail_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase       <= IDLE;
            wait_count  <= 3'd0;
            busy        <= 1'b0;
            done        <= 1'b0;
            bist_active <= 1'b0;
            bist_clear  <= 1'b0;
            bist_write  <= 1'b0;
            bist_read   <= 1'b0;
            bist_data   <= 1'b0;
            bist_addr   <= 9'd0;
            element     <= 3'd0;
            address     <= 9'd0;
            second      <= 1'b0;
        end else if (start) begin
            phase      <= SETTLE;
            wait_count <= 3'd0;
            busy       <= 1'b1;
            done       <= 1'b0;
            bist_clear <= 1'b1;
            bist_write <= 1'b0;
            bist_read  <= 1'b0;
        end else begin
            bist_clear <= 1'b0;
            bist_write <= 1'b0;
            bist_read  <= 1'b0;
            wait_count <= wait_count + 3'd1;

            case (phase)
                SETTLE: begin
                    if (wait_count == 3'd3) begin
                        phase       <= MARCH;
                        bist_active <= 1'b1;
                        element     <= 3'd0;
                        address     <= 9'd0;
                        second      <= 1'b0;
                    end
                end

                MARCH: begin
                    bist_write <= operation_write;
                    bist_read  <= operation_read;
                    bist_data  <= operation_data;
                    bist_addr  <= address;
                    wait_count <= 3'd0;

                    if (single | second) begin
                        second <= 1'b0;
                        if (march_end) begin
                            phase <= DRAIN;
                        end else if (element_end) begin
                            element <= element + 3'd1;
                            address <= ((element == 3'd2) | (element == 3'd3)) ? 9'd511 : 9'd0;
                        end else begin
                            address <= descending ? address - 9'd1 : address + 9'd1;
                        end
                    end else begin
                        second <= 1'b1;
                    end
                end

                DRAIN: begin
                    if (wait_count == 3'd4) begin
                        phase       <= RELEASE;
                        bist_active <= 1'b0;
                        wait_count  <= 3'd0;
                    end
                end

                RELEASE: begin
                    if (wait_count == 3'd1) begin
                        phase <= IDLE;
                        busy  <= 1'b0;
                        done  <= 1'b1;
                    end
                end

                default: begin
                    wait_count <= 3'd0;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_seen <= '0;
        end else begin
            fail_seen <= bist_fail;
        end
    end

    // pass has no reset and changes only as done rises, so the TAP can read
    // it, qualified by its synchronized done, without a race at chip reset.
    always_ff @(posedge clk) begin
        if ((phase == RELEASE) && (wait_count == 3'd1) && !start) begin
            pass <= ~fail_seen;
        end
    end

endmodule
