// ============================================================================
// host.sv      SPI host interface and host registers
// ============================================================================

module host (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        test_rst_n,

    // SPI pins
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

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

    logic        spi_enable;
    logic        request_toggle;
    logic        request_write;
    logic [15:0] request_address;
    logic [31:0] request_data;
    logic        reply_toggle;
    logic [31:0] reply_data;

    spi_slave u_spi_slave (
        .spi_sck         (spi_sck),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .chip_rst_n      (rst_n),
        .enable          (spi_enable),
        .test_mode       (test_mode),
        .test_rst_n      (test_rst_n),
        .request_toggle  (request_toggle),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .reply_toggle    (reply_toggle),
        .reply_data      (reply_data)
    );

    host_registers u_registers (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_mode           (test_mode),
        .spi_cs_n            (spi_cs_n),
        .spi_enable          (spi_enable),
        .request_toggle      (request_toggle),
        .request_write       (request_write),
        .request_address     (request_address),
        .request_data        (request_data),
        .reply_toggle        (reply_toggle),
        .reply_data          (reply_data),
        .host_clear          (host_clear),
        .host_run            (host_run),
        .host_loading        (host_loading),
        .bist_busy           (bist_busy),
        .lag_limit           (lag_limit),
        .supervisor_trim     (supervisor_trim),
        .inject              (inject),
        .inject_reg          (inject_reg),
        .inject_bit          (inject_bit),
        .mem_req             (mem_req),
        .mem_write           (mem_write),
        .mem_imem            (mem_imem),
        .mem_addr            (mem_addr),
        .mem_wdata           (mem_wdata),
        .mem_rdata           (mem_rdata),
        .live                (live),
        .fail_safe           (fail_safe),
        .reintegrating       (reintegrating),
        .halted              (halted),
        .failure_count       (failure_count),
        .reintegration_count (reintegration_count),
        .released_count      (released_count)
    );

endmodule
