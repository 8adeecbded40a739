// ============================================================================
// address_miter.sv      SPI slave against its address mutant
// ============================================================================

module address_miter (
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    input  logic        chip_rst_n,
    input  logic        enable,
    input  logic        test_mode,
    input  logic        test_rst_n,
    input  logic        reply_toggle,
    input  logic [31:0] reply_data
);

    // ------------------------------------------------------------------------
    // Design and mutant
    // ------------------------------------------------------------------------

    logic        miso_original,    miso_mutant;
    logic        toggle_original,  toggle_mutant;
    logic        write_original,   write_mutant;
    logic [15:0] address_original, address_mutant;
    logic [31:0] data_original,    data_mutant;

    spi_slave u_original (
        .spi_sck         (spi_sck),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (miso_original),
        .chip_rst_n      (chip_rst_n),
        .enable          (enable),
        .test_mode       (test_mode),
        .test_rst_n      (test_rst_n),
        .request_toggle  (toggle_original),
        .request_write   (write_original),
        .request_address (address_original),
        .request_data    (data_original),
        .reply_toggle    (reply_toggle),
        .reply_data      (reply_data)
    );

    spi_slave_mutant u_mutant (
        .spi_sck         (spi_sck),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (miso_mutant),
        .chip_rst_n      (chip_rst_n),
        .enable          (enable),
        .test_mode       (test_mode),
        .test_rst_n      (test_rst_n),
        .request_toggle  (toggle_mutant),
        .request_write   (write_mutant),
        .request_address (address_mutant),
        .request_data    (data_mutant),
        .reply_toggle    (reply_toggle),
        .reply_data      (reply_data)
    );

    // ------------------------------------------------------------------------
    // Common reset, then equal outputs
    // ------------------------------------------------------------------------

    (* gclk *) logic global_clock;

    logic [1:0] step = 2'd0;

    always @(posedge global_clock) begin
        if (step != 2'd3) step <= step + 2'd1;
    end

    // Chip and frame reset for the first two steps
    always @(*) begin
        if (step < 2'd2) assume (!chip_rst_n && !enable && !test_mode);
        if (step == 2'd3) assert ((miso_original    == miso_mutant)
                               && (toggle_original  == toggle_mutant)
                               && (write_original   == write_mutant)
                               && (address_original == address_mutant)
                               && (data_original    == data_mutant));
    end

endmodule
