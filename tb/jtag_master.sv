// ============================================================================
// jtag_master.sv      IEEE 1149.1 master for the test access port
// ============================================================================

module jtag_master (
    output logic tck,
    output logic tms,
    output logic tdi,
    output logic trst_n,
    input  wire  tdo
);

    localparam realtime HALF_PERIOD = 25ns;

    typedef enum {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        UNKNOWN
    } tap_state_e;

    tap_state_e state;
    realtime    last_rise_time;
    int         outside_shift_driven;
    bit         capturing;

    initial begin
        tck = 1'b0;
        tms = 1'b1;
        tdi = 1'b0;
        trst_n = 1'b0;
        state = UNKNOWN;
        last_rise_time = 0;
        outside_shift_driven = 0;
        capturing = 1'b0;
    end

    // ------------------------------------------------------------------------
    // One TCK cycle
    // ------------------------------------------------------------------------

    // tms and tdi change at the falling edge and tdo is taken just before the
    // next falling edge, where the TAP changes it
    task automatic clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
        tms = tms_value;
        tdi = tdi_value;
        #(HALF_PERIOD);
        tck = 1'b1;
        last_rise_time = $realtime;
        #(HALF_PERIOD);
        tdo_value = tdo;
        tck = 1'b0;
    endtask

    // tdo has a pull-up on the board, so a driven low outside the shift
    // states is counted
    task automatic clock_outside_shift(input bit tms_value);
        bit tdo_value;
        clock(tms_value, 1'b0, tdo_value);
        if (tdo_value !== 1'b1) outside_shift_driven++;
    endtask

    // ------------------------------------------------------------------------
    // Resets and idle
    // ------------------------------------------------------------------------

    task automatic reset_by_tms();
        for (int count = 0; count < 5; count++) clock_outside_shift(1'b1);
        state = TEST_LOGIC_RESET;
    endtask

    // trst_n falls and TCK runs with tms high before trst_n rises, so that
    // every TAP register is reset whatever it started from
    task automatic power_on_reset();
        bit tdo_value;
        trst_n = 1'b1;
        #1ns;
        trst_n = 1'b0;
        for (int count = 0; count < 5; count++) clock(1'b1, 1'b0, tdo_value);
        trst_n = 1'b1;
        state = TEST_LOGIC_RESET;
    endtask

    task automatic reset_by_trst(input realtime width);
        trst_n = 1'b0;
        #(width);
        trst_n = 1'b1;
        state = TEST_LOGIC_RESET;
    endtask

    task automatic idle(input int count);
        if (state == UNKNOWN) reset_by_tms();
        for (int index = 0; index < count; index++) clock_outside_shift(1'b0);
        state = RUN_TEST_IDLE;
    endtask

    // ------------------------------------------------------------------------
    // Shifts, from and back to Run-Test/Idle
    // ------------------------------------------------------------------------

    task automatic shift(input bit bits_in [$], output bit bits_out [$]);
        bit tdo_value;
        bits_out.delete();
        for (int index = 0; index < bits_in.size(); index++) begin
            clock(index == bits_in.size() - 1, bits_in[index], tdo_value);
            bits_out.push_back(tdo_value);
        end
    endtask

    task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
        bit bits_in [$];
        bit bits_out [$];
        if (state != RUN_TEST_IDLE) idle(1);
        clock_outside_shift(1'b1);
        clock_outside_shift(1'b1);
        clock_outside_shift(1'b0);
        clock_outside_shift(1'b0);
        for (int index = 0; index < 4; index++) bits_in.push_back(code[index]);
        shift(bits_in, bits_out);
        for (int index = 0; index < 4; index++) captured[index] = bits_out[index];
        clock_outside_shift(1'b1);
        clock_outside_shift(1'b0);
    endtask

    // Bits go least significant first; idle_after cycles follow in
    // Run-Test/Idle
    task automatic shift_dr(input logic [63:0] value, input int length, output logic [63:0] captured,
                            input int idle_after = 1);
        bit bits_in [$];
        bit bits_out [$];
        if (state != RUN_TEST_IDLE) idle(1);
        clock_outside_shift(1'b1);
        clock_outside_shift(1'b0);
        capturing = 1'b1;
        clock_outside_shift(1'b0);
        capturing = 1'b0;
        for (int index = 0; index < length; index++) bits_in.push_back(value[index]);
        shift(bits_in, bits_out);
        captured = '0;
        for (int index = 0; index < length; index++) captured[index] = bits_out[index];
        clock_outside_shift(1'b1);
        for (int index = 0; index < idle_after; index++) clock_outside_shift(1'b0);
        state = RUN_TEST_IDLE;
    endtask

    // Shifts part of a data register and ends it with trst_n low for one
    // TCK period
    task automatic shift_dr_then_reset(input logic [63:0] value, input int bits_before_reset);
        bit tdo_value;
        if (state != RUN_TEST_IDLE) idle(1);
        clock_outside_shift(1'b1);
        clock_outside_shift(1'b0);
        clock_outside_shift(1'b0);
        for (int index = 0; index < bits_before_reset; index++) clock(1'b0, value[index], tdo_value);
        reset_by_trst(2 * HALF_PERIOD);
    endtask

endmodule
