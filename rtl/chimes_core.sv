// ============================================================================
// chimes_core.sv      Cores, voter, resync, host, ports, TAP and BIST
// ============================================================================

module chimes_core (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        por_n,
    output logic [3:0]  supervisor_trim,
    input  logic [15:0] in_port,
    output logic        in_clk,
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic [15:0] out_port,
    output logic        out_valid,
    output logic        out_clk,
    output logic        fault_n,
    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        tdo_enable,
    input  logic        trst_n,
    input  logic        scan_en
);

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    // resets and test
    logic             chip_rst_n;
    logic             test_mode;

    // host
    logic             host_clear;
    logic [2:0]       host_run;
    logic             host_loading;
    logic [15:0]      lag_limit;
    logic [2:0]       inject;
    logic [3:0]       inject_reg;
    logic [4:0]       inject_bit;
    logic             host_mem_req;
    logic             host_mem_write;
    logic             host_mem_imem;
    logic [9:0]       host_mem_addr;
    logic [31:0]      host_mem_wdata;

    // BIST
    logic             bist_start_toggle;
    logic             bist_busy;
    logic             bist_done;
    logic [11:0]      bist_pass;
    logic             bist_active;
    logic             bist_write;
    logic             bist_read;
    logic             bist_data;
    logic             bist_clear;
    logic [8:0]       bist_addr;
    logic [11:0]      bist_fail;

    // core control
    logic [2:0]       cpu_clear;
    logic [2:0]       cpu_run;
    logic [2:0]       cpu_stall;
    logic [2:0]       cpu_hold;
    logic [2:0]       cpu_held;
    logic [2:0]       cpu_halted;

    // commit ports
    logic [2:0]       commit_valid;
    logic [2:0]       commit_output;
    logic [2:0][8:0]  commit_word;
    logic [2:0][3:0]  commit_be;
    logic [2:0][31:0] commit_data;
    logic [2:0]       commit_full;

    // input port reads
    logic [2:0]       in_read;
    logic [2:0]       in_ready;
    logic [2:0]       in_wait;
    logic [47:0]      in_data;

    // memory and state ports of the cores
    logic [2:0]       cpu_mem_req;
    logic [2:0]       cpu_mem_write;
    logic [2:0]       cpu_mem_imem;
    logic [2:0][9:0]  cpu_mem_addr;
    logic [2:0][31:0] cpu_mem_wdata;
    logic [2:0][31:0] cpu_mem_rdata;
    logic [2:0]       state_write;
    logic [2:0][4:0]  state_index;
    logic [2:0][31:0] state_wdata;
    logic [2:0][31:0] state_rdata;

    // skew buffers
    logic [2:0]       skew_write_valid;
    logic [2:0][63:0] skew_write_entry;
    logic [2:0]       skew_empty;
    logic [2:0]       skew_read_enable;
    logic [2:0]       skew_read_skip;
    logic [2:0][63:0] skew_read_entry;
    logic [2:0]       skew_flush;
    logic [2:0]       sequence_load;
    logic [17:0]      sequence_value;
    logic [2:0][17:0] sequence_next;

    // voter and resync
    logic [2:0]       failed;
    logic [17:0]      release_sequence;
    logic [2:0]       restart;
    logic [2:0]       resync_clear;
    logic [2:0]       resync_block;
    logic [2:0]       resync_stall;
    logic [2:0]       resync_hold;
    logic [2:0]       resync_halt;
    logic [2:0]       resync_mem_req;
    logic [2:0]       resync_mem_write;
    logic [2:0]       resync_mem_imem;
    logic [2:0][9:0]  resync_mem_addr;
    logic [2:0][31:0] resync_mem_wdata;
    logic             index_copy;
    logic [1:0]       index_source;
    logic [1:0]       index_target;

    // status and output writes
    logic [2:0]       live;
    logic             fail_safe;
    logic             reintegrating;
    logic [15:0]      failure_count;
    logic [15:0]      reintegration_count;
    logic [31:0]      released_count;
    logic             out_write;
    logic [15:0]      out_write_data;
    logic             out_write_ready;
    logic [15:0]      port_value;

    // ------------------------------------------------------------------------
    // Reset and test access
    // ------------------------------------------------------------------------

    reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .por_n      (por_n),
        .test_mode  (test_mode),
        .chip_rst_n (chip_rst_n)
    );

    tap u_tap (
        .tck               (tck),
        .trst_n            (trst_n),
        .por_n             (por_n),
        .tms               (tms),
        .tdi               (tdi),
        .tdo               (tdo),
        .tdo_enable        (tdo_enable),
        .test_mode         (test_mode),
        .bist_start_toggle (bist_start_toggle),
        .bist_done         (bist_done),
        .bist_pass         (bist_pass)
    );

    bist u_bist (
        .clk          (clk),
        .rst_n        (chip_rst_n),
        .start_toggle (bist_start_toggle),
        .busy         (bist_busy),
        .done         (bist_done),
        .pass         (bist_pass),
        .bist_active  (bist_active),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_addr    (bist_addr),
        .bist_fail    (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Host interface
    // ------------------------------------------------------------------------

    host u_host (
        .clk                 (clk),
        .rst_n               (chip_rst_n),
        .test_mode           (test_mode),
        .test_rst_n          (rst_n),
        .spi_sck             (spi_sck),
        .spi_cs_n            (spi_cs_n),
        .spi_mosi            (spi_mosi),
        .spi_miso            (spi_miso),
        .host_clear          (host_clear),
        .host_run            (host_run),
        .host_loading        (host_loading),
        .bist_busy           (bist_busy),
        .lag_limit           (lag_limit),
        .supervisor_trim     (supervisor_trim),
        .inject              (inject),
        .inject_reg          (inject_reg),
        .inject_bit          (inject_bit),
        .mem_req             (host_mem_req),
        .mem_write           (host_mem_write),
        .mem_imem            (host_mem_imem),
        .mem_addr            (host_mem_addr),
        .mem_wdata           (host_mem_wdata),
        .mem_rdata           (cpu_mem_rdata[0]),
        .live                (live),
        .fail_safe           (fail_safe),
        .reintegrating       (reintegrating),
        .halted              (cpu_halted),
        .failure_count       (failure_count),
        .reintegration_count (reintegration_count),
        .released_count      (released_count)
    );

    // ------------------------------------------------------------------------
    // Control of each core
    // ------------------------------------------------------------------------

    // The host owns the memory ports while RUN is 0, the resync unit otherwise
    for (genvar core = 0; core < 3; core++) begin : g_control
        assign cpu_clear[core]     = host_clear | resync_clear[core];
        assign cpu_run[core]       = host_run[core] & ~resync_block[core] & ~bist_busy;
        assign cpu_hold[core]      = resync_hold[core] | fail_safe;
        assign cpu_stall[core]     = resync_stall[core];
        assign in_wait[core]       = in_read[core] & ~in_ready[core];
        assign cpu_mem_req[core]   = host_loading ? host_mem_req   : resync_mem_req[core];
        assign cpu_mem_write[core] = host_loading ? host_mem_write : resync_mem_write[core];
        assign cpu_mem_imem[core]  = host_loading ? host_mem_imem  : resync_mem_imem[core];
        assign cpu_mem_addr[core]  = host_loading ? host_mem_addr  : resync_mem_addr[core];
        assign cpu_mem_wdata[core] = host_loading ? host_mem_wdata : resync_mem_wdata[core];
    end

    // ------------------------------------------------------------------------
    // Cores
    // ------------------------------------------------------------------------

    cpu u_cpu0 (
        .clk           (clk),
        .rst_n         (chip_rst_n),
        .scan_en       (scan_en),
        .clear         (cpu_clear[0]),
        .run           (cpu_run[0]),
        .stall         (cpu_stall[0]),
        .hold          (cpu_hold[0]),
        .halt          (resync_halt[0]),
        .held          (cpu_held[0]),
        .halted        (cpu_halted[0]),
        .commit_valid  (commit_valid[0]),
        .commit_output (commit_output[0]),
        .commit_word   (commit_word[0]),
        .commit_be     (commit_be[0]),
        .commit_data   (commit_data[0]),
        .commit_full   (commit_full[0]),
        .in_read       (in_read[0]),
        .in_ready      (in_ready[0]),
        .in_data       (in_data[15:0]),
        .mem_req       (cpu_mem_req[0]),
        .mem_write     (cpu_mem_write[0]),
        .mem_imem      (cpu_mem_imem[0]),
        .mem_addr      (cpu_mem_addr[0]),
        .mem_wdata     (cpu_mem_wdata[0]),
        .mem_rdata     (cpu_mem_rdata[0]),
        .state_write   (state_write[0]),
        .state_index   (state_index[0]),
        .state_wdata   (state_wdata[0]),
        .state_rdata   (state_rdata[0]),
        .inject        (inject[0]),
        .inject_reg    (inject_reg),
        .inject_bit    (inject_bit),
        .bist_active   (bist_active),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_data     (bist_data),
        .bist_clear    (bist_clear),
        .bist_addr     (bist_addr),
        .bist_fail     (bist_fail[1:0])
    );

    cpu u_cpu1 (
        .clk           (clk),
        .rst_n         (chip_rst_n),
        .scan_en       (scan_en),
        .clear         (cpu_clear[1]),
        .run           (cpu_run[1]),
        .stall         (cpu_stall[1]),
        .hold          (cpu_hold[1]),
        .halt          (resync_halt[1]),
        .held          (cpu_held[1]),
        .halted        (cpu_halted[1]),
        .commit_valid  (commit_valid[1]),
        .commit_output (commit_output[1]),
        .commit_word   (commit_word[1]),
        .commit_be     (commit_be[1]),
        .commit_data   (commit_data[1]),
        .commit_full   (commit_full[1]),
        .in_read       (in_read[1]),
        .in_ready      (in_ready[1]),
        .in_data       (in_data[31:16]),
        .mem_req       (cpu_mem_req[1]),
        .mem_write     (cpu_mem_write[1]),
        .mem_imem      (cpu_mem_imem[1]),
        .mem_addr      (cpu_mem_addr[1]),
        .mem_wdata     (cpu_mem_wdata[1]),
        .mem_rdata     (cpu_mem_rdata[1]),
        .state_write   (state_write[1]),
        .state_index   (state_index[1]),
        .state_wdata   (state_wdata[1]),
        .state_rdata   (state_rdata[1]),
        .inject        (inject[1]),
        .inject_reg    (inject_reg),
        .inject_bit    (inject_bit),
        .bist_active   (bist_active),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_data     (bist_data),
        .bist_clear    (bist_clear),
        .bist_addr     (bist_addr),
        .bist_fail     (bist_fail[5:4])
    );

    cpu u_cpu2 (
        .clk           (clk),
        .rst_n         (chip_rst_n),
        .scan_en       (scan_en),
        .clear         (cpu_clear[2]),
        .run           (cpu_run[2]),
        .stall         (cpu_stall[2]),
        .hold          (cpu_hold[2]),
        .halt          (resync_halt[2]),
        .held          (cpu_held[2]),
        .halted        (cpu_halted[2]),
        .commit_valid  (commit_valid[2]),
        .commit_output (commit_output[2]),
        .commit_word   (commit_word[2]),
        .commit_be     (commit_be[2]),
        .commit_data   (commit_data[2]),
        .commit_full   (commit_full[2]),
        .in_read       (in_read[2]),
        .in_ready      (in_ready[2]),
        .in_data       (in_data[47:32]),
        .mem_req       (cpu_mem_req[2]),
        .mem_write     (cpu_mem_write[2]),
        .mem_imem      (cpu_mem_imem[2]),
        .mem_addr      (cpu_mem_addr[2]),
        .mem_wdata     (cpu_mem_wdata[2]),
        .mem_rdata     (cpu_mem_rdata[2]),
        .state_write   (state_write[2]),
        .state_index   (state_index[2]),
        .state_wdata   (state_wdata[2]),
        .state_rdata   (state_rdata[2]),
        .inject        (inject[2]),
        .inject_reg    (inject_reg),
        .inject_bit    (inject_bit),
        .bist_active   (bist_active),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_data     (bist_data),
        .bist_clear    (bist_clear),
        .bist_addr     (bist_addr),
        .bist_fail     (bist_fail[9:8])
    );

    // ------------------------------------------------------------------------
    // Skew buffers, voter and resync
    // ------------------------------------------------------------------------

    skew_buffer u_skew0 (
        .clk            (clk),
        .rst_n          (chip_rst_n),
        .commit_valid   (commit_valid[0]),
        .commit_output  (commit_output[0]),
        .commit_word    (commit_word[0]),
        .commit_be      (commit_be[0]),
        .commit_data    (commit_data[0]),
        .commit_full    (commit_full[0]),
        .write_valid    (skew_write_valid[0]),
        .write_entry    (skew_write_entry[0]),
        .empty          (skew_empty[0]),
        .read_enable    (skew_read_enable[0]),
        .read_skip      (skew_read_skip[0]),
        .read_entry     (skew_read_entry[0]),
        .flush          (skew_flush[0]),
        .sequence_load  (sequence_load[0]),
        .sequence_value (sequence_value),
        .sequence_next  (sequence_next[0]),
        .bist_active    (bist_active),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .bist_addr      (bist_addr),
        .bist_fail      (bist_fail[3:2])
    );

    skew_buffer u_skew1 (
        .clk            (clk),
        .rst_n          (chip_rst_n),
        .commit_valid   (commit_valid[1]),
        .commit_output  (commit_output[1]),
        .commit_word    (commit_word[1]),
        .commit_be      (commit_be[1]),
        .commit_data    (commit_data[1]),
        .commit_full    (commit_full[1]),
        .write_valid    (skew_write_valid[1]),
        .write_entry    (skew_write_entry[1]),
        .empty          (skew_empty[1]),
        .read_enable    (skew_read_enable[1]),
        .read_skip      (skew_read_skip[1]),
        .read_entry     (skew_read_entry[1]),
        .flush          (skew_flush[1]),
        .sequence_load  (sequence_load[1]),
        .sequence_value (sequence_value),
        .sequence_next  (sequence_next[1]),
        .bist_active    (bist_active),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .bist_addr      (bist_addr),
        .bist_fail      (bist_fail[7:6])
    );

    skew_buffer u_skew2 (
        .clk            (clk),
        .rst_n          (chip_rst_n),
        .commit_valid   (commit_valid[2]),
        .commit_output  (commit_output[2]),
        .commit_word    (commit_word[2]),
        .commit_be      (commit_be[2]),
        .commit_data    (commit_data[2]),
        .commit_full    (commit_full[2]),
        .write_valid    (skew_write_valid[2]),
        .write_entry    (skew_write_entry[2]),
        .empty          (skew_empty[2]),
        .read_enable    (skew_read_enable[2]),
        .read_skip      (skew_read_skip[2]),
        .read_entry     (skew_read_entry[2]),
        .flush          (skew_flush[2]),
        .sequence_load  (sequence_load[2]),
        .sequence_value (sequence_value),
        .sequence_next  (sequence_next[2]),
        .bist_active    (bist_active),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .bist_addr      (bist_addr),
        .bist_fail      (bist_fail[11:10])
    );

    // Five heads per core bring the chip nearest its planned 33,000 cells,
    // and four or more keep one release per cycle
    voter #(
        .WINDOW_DEPTH (5)
    ) u_voter (
        .clk                 (clk),
        .rst_n               (chip_rst_n),
        .host_clear          (host_clear),
        .lag_limit           (lag_limit),
        .halted              (cpu_halted),
        .in_wait             (in_wait),
        .skew_write_valid    (skew_write_valid),
        .skew_write_entry    (skew_write_entry),
        .skew_empty          (skew_empty),
        .skew_read_enable    (skew_read_enable),
        .skew_read_skip      (skew_read_skip),
        .skew_read_entry     (skew_read_entry),
        .skew_flush          (skew_flush),
        .out_write           (out_write),
        .out_write_data      (out_write_data),
        .out_write_ready     (out_write_ready),
        .failed              (failed),
        .release_sequence    (release_sequence),
        .restart             (restart),
        .live                (live),
        .fail_safe           (fail_safe),
        .reintegrating       (reintegrating),
        .failure_count       (failure_count),
        .reintegration_count (reintegration_count),
        .released_count      (released_count),
        .fault_n             (fault_n)
    );

    resync u_resync (
        .clk              (clk),
        .rst_n            (chip_rst_n),
        .host_clear       (host_clear),
        .fail_safe        (fail_safe),
        .failed           (failed),
        .release_sequence (release_sequence),
        .restart          (restart),
        .halted           (cpu_halted),
        .held             (cpu_held),
        .commit_valid     (commit_valid),
        .commit_output    (commit_output),
        .commit_word      (commit_word),
        .commit_be        (commit_be),
        .commit_data      (commit_data),
        .sequence_next    (sequence_next),
        .sequence_load    (sequence_load),
        .sequence_value   (sequence_value),
        .resync_clear     (resync_clear),
        .resync_block     (resync_block),
        .resync_stall     (resync_stall),
        .resync_hold      (resync_hold),
        .resync_halt      (resync_halt),
        .mem_req          (resync_mem_req),
        .mem_write        (resync_mem_write),
        .mem_imem         (resync_mem_imem),
        .mem_addr         (resync_mem_addr),
        .mem_wdata        (resync_mem_wdata),
        .mem_rdata        (cpu_mem_rdata),
        .state_write      (state_write),
        .state_index      (state_index),
        .state_wdata      (state_wdata),
        .state_rdata      (state_rdata),
        .index_copy       (index_copy),
        .index_source     (index_source),
        .index_target     (index_target)
    );

    // ------------------------------------------------------------------------
    // Input and output ports
    // ------------------------------------------------------------------------

    ports u_ports (
        .clk             (clk),
        .rst_n           (chip_rst_n),
        .scan_en         (scan_en),
        .clear           (host_clear),
        .fail_safe       (fail_safe),
        .in_port         (in_port),
        .in_clk          (in_clk),
        .out_port        (port_value),
        .out_valid       (out_valid),
        .out_clk         (out_clk),
        .in_read         (in_read),
        .in_ready        (in_ready),
        .in_data         (in_data),
        .live            (live),
        .index_copy      (index_copy),
        .index_source    (index_source),
        .index_target    (index_target),
        .out_write       (out_write),
        .out_write_data  (out_write_data),
        .out_write_ready (out_write_ready)
    );

    // The scan outputs stay low until the chains are stitched after placement
    scan_port_mux u_scan_port_mux (
        .test_mode  (test_mode),
        .scan_out   (8'd0),
        .port_value (port_value),
        .out_port   (out_port)
    );

endmodule
