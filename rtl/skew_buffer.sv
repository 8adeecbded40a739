// ============================================================================
// skew_buffer.sv      Per-core queue of committed stores
// ============================================================================

module skew_buffer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        commit_valid,
    input  logic        commit_output,
    input  logic [8:0]  commit_word,
    input  logic [3:0]  commit_be,
    input  logic [31:0] commit_data,
    output logic        commit_full,

    output logic        write_valid,
    output logic [63:0] write_entry,
    output logic        empty,
    input  logic        read_enable,
    input  logic        read_skip,
    output logic [63:0] read_entry,
    input  logic        flush,
    input  logic        sequence_load,
    input  logic [17:0] sequence_value,
    output logic [17:0] sequence_next,

    input  logic        bist_active,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic        bist_data,
    input  logic        bist_clear,
    input  logic [8:0]  bist_addr,
    output logic [1:0]  bist_fail
);

    logic        entry_output;
    logic [8:0]  entry_word;
    logic [3:0]  entry_be;
    logic [31:0] entry_data;
    logic [31:0] entry_address;

    logic [8:0]  write_pointer;
    logic [8:0]  read_pointer;
    logic [8:0]  write_pointer_next;
    logic [8:0]  read_pointer_next;
    logic [8:0]  unread_next;
    logic [9:0]  occupied_next;
    logic        advance;

    // ------------------------------------------------------------------------
    // Commit register
    // ------------------------------------------------------------------------

    // The commit port crosses from the core region, so it is registered here
    // before it reaches the macros and the window.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= commit_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (commit_valid) begin
            entry_output <= commit_output;
            entry_word   <= commit_word;
            entry_be     <= commit_be;
            entry_data   <= commit_data;
        end
    end

    assign entry_address = {sequence_next, entry_be, entry_output, entry_word};
    assign write_entry   = {entry_address, entry_data};

    // ------------------------------------------------------------------------
    // Sequence counter
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_next <= '0;
        end else if (sequence_load) begin
            sequence_next <= sequence_value;
        end else if (write_valid) begin
            sequence_next <= sequence_next + 18'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    // A skipped entry went straight into the window, so it is read past.
    assign advance            = read_enable | read_skip;
    assign write_pointer_next = write_pointer + {8'd0, write_valid};
    assign read_pointer_next  = flush ? write_pointer_next : read_pointer + {8'd0, advance};
    assign unread_next        = write_pointer_next - read_pointer_next;
    assign occupied_next      = {1'b0, unread_next} + {9'd0, commit_valid};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            empty         <= 1'b1;
            commit_full   <= 1'b0;
        end else begin
            write_pointer <= write_pointer_next;
            read_pointer  <= read_pointer_next;
            empty         <= (unread_next == 9'd0);
            commit_full   <= (occupied_next >= 10'd254);
        end
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    sram_skew u_data (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_enable  (write_valid),
        .write_address (write_pointer[7:0]),
        .write_data    (entry_data),
        .read_enable   (read_enable),
        .read_address  (read_pointer[7:0]),
        .read_data     (read_entry[31:0]),
        .bist_active   (bist_active),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_data     (bist_data),
        .bist_clear    (bist_clear),
        .bist_addr     (bist_addr),
        .bist_fail     (bist_fail[0])
    );

    sram_skew u_addr (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_enable  (write_valid),
        .write_address (write_pointer[7:0]),
        .write_data    (entry_address),
        .read_enable   (read_enable),
        .read_address  (read_pointer[7:0]),
        .read_data     (read_entry[63:32]),
        .bist_active   (bist_active),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_data     (bist_data),
        .bist_clear    (bist_clear),
        .bist_addr     (bist_addr),
        .bist_fail     (bist_fail[1])
    );

endmodule
