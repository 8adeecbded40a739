// ============================================================================
// voter_window.sv      Head entries of one core's skew buffer
// ============================================================================

module voter_window #(
    parameter int DEPTH = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,

    input  logic        skew_empty,
    input  logic        write_valid,
    input  logic [63:0] write_entry,
    output logic        read_enable,
    output logic        read_skip,
    input  logic [63:0] read_entry,

    output logic        head_valid,
    output logic [63:0] head,
    input  logic        pop
);

    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [63:0]           slot [DEPTH];
    logic [DEPTH-1:0]      filled;
    logic [DEPTH-1:0]      filled_next;
    logic                  read_address_cycle;
    logic                  read_data_cycle;
    logic [COUNT_BITS-1:0] committed;
    logic                  window_emptied;
    logic                  push;
    logic [63:0]           push_entry;
    logic [DEPTH-1:0]      load;

    // ------------------------------------------------------------------------
    // Reads in flight
    // ------------------------------------------------------------------------

    // A read spends its request cycle, the macro cycle and the pin register
    // cycle in flight. Every one of them holds a window slot.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address_cycle <= 1'b0;
            read_data_cycle    <= 1'b0;
        end else begin
            read_address_cycle <= read_enable;
            read_data_cycle    <= read_address_cycle & enable;
        end
    end

    always_comb begin
        committed = COUNT_BITS'(read_address_cycle) + COUNT_BITS'(read_data_cycle);
        for (int i = 0; i < DEPTH; i++) begin
            committed = committed + COUNT_BITS'(filled[i]);
        end
    end

    assign read_enable = enable & ~skew_empty & (committed < COUNT_BITS'(DEPTH));

    // ------------------------------------------------------------------------
    // Bypass
    // ------------------------------------------------------------------------

    // Only with no unread entry, no read in flight and a window that is
    // empty at this edge (its last entry may be released in this cycle), so
    // that an entry never overtakes one still in the macro pipeline.
    assign window_emptied = ~filled[0] | (pop & ~filled[1]);
    assign read_skip      = enable & write_valid & skew_empty & window_emptied
                          & ~read_address_cycle & ~read_data_cycle;
    // A bypass never meets read data, so the flop of the read pipeline picks
    // the entry and the decision of this cycle reaches only the slot enables.
    assign push       = read_skip | (read_data_cycle & enable);
    assign push_entry = read_data_cycle ? read_entry : write_entry;

    // ------------------------------------------------------------------------
    // Slots, head at 0
    // ------------------------------------------------------------------------

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (pop) begin
                load[i] = push & filled[i] & ((i == DEPTH - 1) || !filled[(i + 1) % DEPTH]);
            end else begin
                load[i] = push & !filled[i] & ((i == 0) || filled[(i + DEPTH - 1) % DEPTH]);
            end
        end
    end

    always_comb begin
        if (!enable) begin
            filled_next = '0;
        end else if (pop && !push) begin
            filled_next = filled >> 1;
        end else if (push && !pop) begin
            filled_next = {filled[DEPTH-2:0], 1'b1};
        end else begin
            filled_next = filled;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filled <= '0;
        end else begin
            filled <= filled_next;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (load[i]) begin
                slot[i] <= push_entry;
            end else if (pop && (i < DEPTH - 1)) begin
                slot[i] <= slot[(i + 1) % DEPTH];
            end
        end
    end

    assign head_valid = filled[0];
    assign head       = slot[0];

endmodule
