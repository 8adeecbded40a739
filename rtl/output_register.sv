// ============================================================================
// output_register.sv      Output port register and out_clk toggle
// ============================================================================

module output_register (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write,
    input  logic [15:0] write_data,
    output logic        write_ready,
    output logic [15:0] out_port,
    output logic        out_valid,
    output logic        out_clk
);

    logic load;

    // out_clk is high in the cycle that ends with its falling edge
    assign write_ready = out_clk;
    assign load        = write & out_clk;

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
            out_valid <= write;
        end
    end

    // Port value
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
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

endmodule
