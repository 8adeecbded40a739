// ============================================================================
// supply_supervisor_model.sv      Simulation model of the supply supervisor
// ============================================================================

module supply_supervisor (
    input  wire [3:0] trim,
    output wire       por_n
);

    timeunit      1ns;
    timeprecision 1ps;

    logic power_good;

    initial begin
        power_good = 1'b0;
        #200;
        power_good = 1'b1;
    end

    // A trim of 0xC or more sets the threshold above the supply. The model
    // has no release timer: the chip reset that follows clears the trim, so
    // por_n falls for no longer than the reset takes to act.
    assign por_n = power_good & (trim < 4'hC);

endmodule
