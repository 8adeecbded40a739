// ============================================================================
// supervisor_tb.sv      Unit testbench of the supply supervisor model
// ============================================================================

module supervisor_tb;

    timeunit      1ns;
    timeprecision 1ps;

    logic [3:0] trim;
    wire        por_n;
    int         errors = 0;

    supply_supervisor dut (
        .trim  (trim),
        .por_n (por_n)
    );

    task automatic expect_por(string label, logic expected);
        if (por_n !== expected) begin
            $error("%s: por_n %b, expected %b", label, por_n, expected);
            errors++;
        end
    endtask

    initial begin
        trim = 4'h8;
        #1ns;
        expect_por("at power-on", 1'b0);
        #198ns;
        expect_por("before 200 ns", 1'b0);
        #2ns;
        expect_por("after 200 ns", 1'b1);

        for (int value = 0; value < 16; value++) begin
            trim = 4'(value);
            #1ns;
            expect_por($sformatf("trim %0h", value), value < 12);
        end

        if (errors == 0) begin
            $display("SUPERVISOR PASS");
        end else begin
            $fatal(1, "SUPERVISOR FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
