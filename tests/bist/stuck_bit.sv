// ============================================================================
// stuck_bit.sv      Stuck memory cell in one SRAM macro model
// ============================================================================

// MACRO numbers the macros as the BIST pass bits do. The kit's models keep
// the array in their behavioural core, so the cell is reached from here and
// no copy of a model is needed. Whenever the word changes, the bit is put
// back, so a write to it is lost and every read returns VALUE.
module stuck_bit #(
    parameter int   MACRO   = 5,
    parameter int   ADDRESS = 100,
    parameter int   BIT     = 7,
    parameter logic VALUE   = 1'b0
);

    `define STUCK_CELL(WORD) always @(WORD) if (WORD[BIT] !== VALUE) WORD[BIT] = VALUE;

    initial begin
        if (ADDRESS > 255 || BIT > 31) $fatal(1, "stuck_bit: address %0d or bit %0d outside the smallest macro", ADDRESS, BIT);
        $display("STUCK address %0d bit %0d at %b in macro %0d", ADDRESS, BIT, VALUE, MACRO);
    end

    if (MACRO == 0) begin : cpu0_imem
        `STUCK_CELL(bist_netlist_tb.dut.\u_core.u_cpu0.u_imem.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[ADDRESS])
    end else if (MACRO == 1) begin : cpu0_dmem
        `STUCK_CELL(bist_netlist_tb.dut.\u_core.u_cpu0.u_dmem.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[ADDRESS])
    end else if (MACRO == 2) begin : skew0_data
        `STUCK_CELL(bist_netlist_tb.dut.\u_core.u_skew0.u_data.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[ADDRESS])
    end else if (MACRO == 3) begin : skew0_addr
        `STUCK_CELL(bist_netlist_tb.dut.\u_core.u_skew0.u_addr.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[ADDRESS])
    end else if (MACRO == 4) begin : cpu1_imem
        `STUCK_CELL(bist_netlist_tb.dut.\u_core.u_cpu1.u_imem.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[ADDRESS])
    end else if (MACRO == 5) begin : cpu1_dmem
        `STUCK_CELL(bist_netlist_tb.dut.\u_core.u_cpu1.u_dmem.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[ADDRESS])
    end else if (MACRO == 6) begin : skew1_data
        `STUCK_CELL(bist_netlist_tb.dut.\u_core.u_skew1.u_data.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[ADDRESS])
    end else if (MACRO == 7) begin : skew1_addr
        `STUCK_CELL(bist_netlist_tb.dut.\u_core.u_skew1.u_addr.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[ADDRESS])
    end else if (MACRO == 8) begin : cpu2_imem
        `STUCK_CELL(bist_netlist_tb.dut.\u_core.u_cpu2.u_imem.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[ADDRESS])
    end else if (MACRO == 9) begin : cpu2_dmem
        `STUCK_CELL(bist_netlist_tb.dut.\u_core.u_cpu2.u_dmem.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[ADDRESS])
    end else if (MACRO == 10) begin : skew2_data
        `STUCK_CELL(bist_netlist_tb.dut.\u_core.u_skew2.u_data.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[ADDRESS])
    end else if (MACRO == 11) begin : skew2_addr
        `STUCK_CELL(bist_netlist_tb.dut.\u_core.u_skew2.u_addr.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[ADDRESS])
    end else begin : no_macro
        initial $fatal(1, "stuck_bit: no macro %0d", MACRO);
    end

    `undef STUCK_CELL

endmodule
