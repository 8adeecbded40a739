// ============================================================================
// bist_memory_model.sv      SRAM wrapper stand-in with injectable faults
// ============================================================================

// One bit stands for every bit of a word, because the March background is
// the same in all of them. Read data is compared two cycles after the read,
// as the wrappers do.
module bist_memory_model #(
    parameter int WORDS = 512
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       bist_active,
    input  logic       bist_write,
    input  logic       bist_read,
    input  logic       bist_data,
    input  logic       bist_clear,
    input  logic [8:0] bist_addr,
    output logic       bist_fail
);

    timeunit      1ns;
    timeprecision 1ps;

    // Fault kinds: 0 none, 1 stuck at 0, 2 stuck at 1, 3 write also hits
    // the next word, 4 read of the word returns the next word
    int   fault_kind    = 0;
    int   fault_address = 0;
    bit   word_bit [WORDS];
    logic read_value;
    logic port_value;
    logic captured;
    logic check;
    logic expect_capture;
    logic expect_check;

    function automatic bit stored(int address);
        if ((fault_kind == 1) && (address == fault_address)) return 1'b0;
        if ((fault_kind == 2) && (address == fault_address)) return 1'b1;
        return word_bit[address];
    endfunction

    always @(posedge clk) begin
        if (bist_active && (bist_addr < WORDS)) begin
            if (bist_write) begin
                word_bit[bist_addr] = bist_data;
                if ((fault_kind == 3) && (bist_addr == fault_address)) word_bit[(bist_addr + 1) % WORDS] = bist_data;
            end
            if (bist_read) begin
                read_value <= ((fault_kind == 4) && (bist_addr == fault_address)) ? stored((bist_addr + 1) % WORDS) : stored(bist_addr);
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            captured       <= 1'b0;
            check          <= 1'b0;
            expect_capture <= 1'b0;
            expect_check   <= 1'b0;
            bist_fail      <= 1'b0;
            port_value     <= 1'b0;
        end else begin
            captured       <= bist_read && (bist_addr < WORDS);
            port_value     <= captured ? read_value : port_value;
            check          <= captured;
            expect_capture <= bist_data;
            expect_check   <= expect_capture;
            if (bist_clear) begin
                bist_fail <= 1'b0;
            end else if (check && (port_value !== expect_check)) begin
                bist_fail <= 1'b1;
            end
        end
    end

endmodule
