// ============================================================================
// host_registers.sv      Host registers, program loader and core start
// ============================================================================

module host_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // SPI slave
    input  logic        spi_cs_n,
    output logic        spi_enable,
    input  logic        request_toggle,
    input  logic        request_write,
    input  logic [15:0] request_address,
    input  logic [31:0] request_data,
    output logic        reply_toggle,
    output logic [31:0] reply_data,

    // Core control
    output logic        host_clear,
    output logic [2:0]  host_run,
    output logic        host_loading,
    input  logic        bist_busy,
    output logic [15:0] lag_limit,
    output logic [3:0]  supervisor_trim,
    output logic [2:0]  inject,
    output logic [3:0]  inject_reg,
    output logic [4:0]  inject_bit,

    // Memory access port of every core
    output logic        mem_req,
    output logic        mem_write,
    output logic        mem_imem,
    output logic [9:0]  mem_addr,
    output logic [31:0] mem_wdata,
    input  logic [31:0] mem_rdata,

    // Status
    input  logic [2:0]  live,
    input  logic        fail_safe,
    input  logic        reintegrating,
    input  logic [2:0]  halted,
    input  logic [15:0] failure_count,
    input  logic [15:0] reintegration_count,
    input  logic [31:0] released_count
);

    localparam logic [31:0] ID_VALUE        = 32'h4348_0001;
    localparam logic [15:0] ADDRESS_ID      = 16'h1000;
    localparam logic [15:0] ADDRESS_CONTROL = 16'h1001;
    localparam logic [15:0] ADDRESS_STAGGER = 16'h1002;
    localparam logic [15:0] ADDRESS_LAG     = 16'h1003;
    localparam logic [15:0] ADDRESS_TRIM    = 16'h1004;
    localparam logic [15:0] ADDRESS_INJECT  = 16'h1005;
    localparam logic [15:0] ADDRESS_STATUS  = 16'h1008;
    localparam logic [15:0] ADDRESS_FAILURE = 16'h1009;
    localparam logic [15:0] ADDRESS_REINTEG = 16'h100A;
    localparam logic [15:0] ADDRESS_RELEASE = 16'h100B;
    localparam logic [3:0]  TRIM_RESET      = 4'h8;

    // ------------------------------------------------------------------------
    // SPI slave release
    // ------------------------------------------------------------------------

    // The slave leaves reset only once spi_cs_n has been seen high, so a
    // frame cut by the chip reset is ignored to its end. The synchronizer
    // is left out of the chip reset, so that spi_cs_n held high through a
    // reset lets the first frame after it start at once.
    logic cs_n_synced;

    sync_bit u_cs_n_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (spi_cs_n),
        .q     (cs_n_synced)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_enable <= 1'b0;
        end else if (cs_n_synced) begin
            spi_enable <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Request capture
    // ------------------------------------------------------------------------

    logic        request_synced;
    logic        request_taken;
    logic        execute;
    logic        command_write;
    logic [15:0] command_address;
    logic [31:0] command_data;

    sync_bit u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_synced)
    );

    // The held request is stable for the whole time its toggle takes to
    // pass the synchronizer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_taken   <= 1'b0;
            execute         <= 1'b0;
            command_write   <= 1'b0;
            command_address <= '0;
            command_data    <= '0;
        end else begin
            request_taken <= request_synced;
            execute       <= request_synced ^ request_taken;
            if (request_synced ^ request_taken) begin
                command_write   <= request_write;
                command_address <= request_address;
                command_data    <= request_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    logic memory_imem;
    logic memory_dmem;
    logic memory_open;
    logic write_control;
    logic write_stagger;
    logic write_lag;
    logic write_trim;
    logic write_inject;
    logic memory_read;
    logic run;

    assign memory_imem   = (command_address[15:10] == 6'h00);
    assign memory_dmem   = (command_address[15:9] == 7'h04);
    assign memory_open   = (memory_imem | memory_dmem) & ~run & ~bist_busy;
    assign memory_read   = execute & ~command_write & memory_open;
    assign write_control = execute & command_write & (command_address == ADDRESS_CONTROL);
    assign write_stagger = execute & command_write & (command_address == ADDRESS_STAGGER);
    assign write_lag     = execute & command_write & (command_address == ADDRESS_LAG);
    assign write_trim    = execute & command_write & (command_address == ADDRESS_TRIM);
    assign write_inject  = execute & command_write & (command_address == ADDRESS_INJECT);

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    logic [15:0] stagger;
    logic [3:0]  trim;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stagger   <= 16'd0;
            lag_limit <= 16'd1024;
            trim      <= TRIM_RESET;
        end else begin
            if (write_stagger) begin
                stagger <= command_data[15:0];
            end
            if (write_lag) begin
                lag_limit <= (command_data[15:9] == 7'd0) ? 16'd512 : command_data[15:0];
            end
            if (write_trim) begin
                trim <= command_data[3:0];
            end
        end
    end

    // Scan shifting must never move the supervisor threshold
    assign supervisor_trim = test_mode ? TRIM_RESET : trim;

    // ------------------------------------------------------------------------
    // Run control and staggered start
    // ------------------------------------------------------------------------

    logic       start;
    logic       stop;
    logic       starting;
    logic [7:0] start_timer;

    assign start = write_control & command_data[0] & ~run & ~bist_busy;
    assign stop  = (write_control & ~command_data[0] & run) | bist_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run         <= 1'b0;
            host_clear  <= 1'b0;
            host_run    <= 3'b000;
            starting    <= 1'b0;
            start_timer <= 8'd0;
        end else if (stop) begin
            run         <= 1'b0;
            host_clear  <= 1'b1;
            host_run    <= 3'b000;
            starting    <= 1'b0;
            start_timer <= 8'd0;
        end else if (start) begin
            run         <= 1'b1;
            host_clear  <= 1'b1;
            host_run    <= 3'b000;
            starting    <= 1'b1;
            start_timer <= 8'd0;
        end else begin
            host_clear <= 1'b0;
            if (starting) begin
                host_run[0] <= 1'b1;
                host_run[1] <= host_run[1] | (start_timer == stagger[7:0]);
                host_run[2] <= host_run[2] | (start_timer == stagger[15:8]);
                start_timer <= start_timer + 8'd1;
                starting    <= (start_timer != 8'hFF);
            end
        end
    end

    assign host_loading = ~run;

    // ------------------------------------------------------------------------
    // Fault injection
    // ------------------------------------------------------------------------

    logic inject_valid;

    assign inject_valid = write_inject & run & (command_data[25:24] != 2'd3) & (command_data[19:16] != 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inject     <= 3'b000;
            inject_reg <= 4'd0;
            inject_bit <= 5'd0;
        end else begin
            inject <= 3'b000;
            if (inject_valid) begin
                inject[command_data[25:24]] <= 1'b1;
                inject_reg                  <= command_data[19:16];
                inject_bit                  <= command_data[4:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Memory access through the cores' memory ports
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_req   <= 1'b0;
            mem_write <= 1'b0;
            mem_imem  <= 1'b0;
            mem_addr  <= '0;
            mem_wdata <= '0;
        end else begin
            mem_req <= execute & memory_open;
            if (execute) begin
                mem_write <= command_write;
                mem_imem  <= memory_imem;
                mem_addr  <= memory_imem ? command_address[9:0] : {1'b0, command_address[8:0]};
                mem_wdata <= command_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data and reply
    // ------------------------------------------------------------------------

    logic [31:0] register_value;
    logic [2:0]  memory_wait;
    logic        reply_load;

    always_comb begin
        case (command_address)
            ADDRESS_ID:      register_value = ID_VALUE;
            ADDRESS_CONTROL: register_value = {31'd0, run};
            ADDRESS_STAGGER: register_value = {16'd0, stagger};
            ADDRESS_LAG:     register_value = {16'd0, lag_limit};
            ADDRESS_TRIM:    register_value = {28'd0, trim};
            ADDRESS_STATUS:  register_value = {23'd0, run, halted, reintegrating, fail_safe, live};
            ADDRESS_FAILURE: register_value = {16'd0, failure_count};
            ADDRESS_REINTEG: register_value = {16'd0, reintegration_count};
            ADDRESS_RELEASE: register_value = released_count;
            default:         register_value = 32'd0;
        endcase
    end

    // A memory read returns its word two cycles after the request cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_wait  <= 3'b000;
            reply_load   <= 1'b0;
            reply_data   <= '0;
            reply_toggle <= 1'b0;
        end else begin
            memory_wait  <= {memory_wait[1:0], memory_read};
            reply_load   <= (execute & ~memory_read) | memory_wait[2];
            reply_toggle <= reply_toggle ^ reply_load;
            if (memory_wait[2]) begin
                reply_data <= mem_rdata;
            end else if (execute & ~memory_read) begin
                reply_data <= register_value;
            end
        end
    end

endmodule
