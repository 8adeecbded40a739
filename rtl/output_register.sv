// ============================================================================
// output_register.sv      Output port register and out_clk toggle
// ============================================================================

module output_register (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fail_safe,
    input  logic        write,
    input  logic [15:0] write_data,
    output logic        write_ready,
    output logic [15:0] out_port,
    output logic        out_valid,
    output logic        out_clk
);

    logic load;
    logic safe_load;
    logic safe_written;

    // out_clk is high in the cycle that ends with its falling edge
    assign write_ready = out_clk;
    assign load        = write & out_clk;

    // In fail-safe the port is written 0 at every falling edge of out_clk.
    // The first such write replaces any write due at that edge.
    assign safe_load = fail_safe & out_clk;

    // Forwarded clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_clk <= 1'b0;
        end else begin
            out_clk <= ~out_clk;
        end
    end

    // Valid for one out_clk period per write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (out_clk) begin
            out_valid <= fail_safe ? ~safe_written : write;
        end
    end

    // Safe value written
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            safe_written <= 1'b0;
        end else if (safe_load) begin
            safe_written <= 1'b1;
        end
    end

    // Port value
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_port <= '0;
        end else if (safe_load) begin
            out_port <= '0;
        end else if (load) begin
            out_port <= write_data;
        end
    end

    // The constraints check hold at the pins against the out_clk edge before
    // the launch, which holds only while the outputs change where out_clk falls.
    load_on_out_clk_fall : assert property (
        @(posedge clk) disable iff (!rst_n) load |=> $fell(out_clk)
    );

    outputs_change_on_out_clk_fall : assert property (
        @(posedge clk) disable iff (!rst_n) ($changed(out_port) || $changed(out_valid)) |-> $fell(out_clk)
    );

    // The voter releases no write in fail-safe, and fail-safe ends only at a
    // chip reset, so the port stays 0 with out_valid low once it is safe.
    fail_safe_held : assert property (
        @(posedge clk) disable iff (!rst_n) safe_written |-> fail_safe
    );

    port_safe_after_write : assert property (
        @(posedge clk) disable iff (!rst_n) safe_written |-> (out_port == '0)
    );

    no_write_after_safe : assert property (
        @(posedge clk) disable iff (!rst_n) safe_written |-> !write
    );

endmodule
