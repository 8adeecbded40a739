// ============================================================================
// chimes_chip.sv      Pad ring, supply supervisor and core
// ============================================================================

module chimes_chip (
    input  wire [15:0] in_port,
    output wire        in_clk,
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire [15:0] out_port,
    output wire        out_valid,
    output wire        out_clk,
    input  wire        clk,
    input  wire        rst_n,
    output wire        fault_n,
    input  wire        tck,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    input  wire        trst_n,
    input  wire        scan_en
);

    // ------------------------------------------------------------------------
    // Core-side nets
    // ------------------------------------------------------------------------

    wire [15:0] in_port_core;
    wire        in_clk_core;
    wire        spi_sck_core;
    wire        spi_cs_n_core;
    wire        spi_mosi_core;
    wire        spi_miso_core;
    wire [15:0] out_port_core;
    wire        out_valid_core;
    wire        out_clk_core;
    wire        clk_core;
    wire        rst_n_core;
    wire        fault_n_core;
    wire        tck_core;
    wire        tms_core;
    wire        tdi_core;
    wire        tdo_core;
    wire        tdo_enable_core;
    wire        trst_n_core;
    wire        scan_en_core;
    wire        por_n;
    wire [3:0]  supervisor_trim;

    // ------------------------------------------------------------------------
    // West side: input port, in_clk, SPI
    // ------------------------------------------------------------------------

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_in_port
        sg13g2_IOPadIn u_pad (
            .pad (in_port[bit_index]),
            .p2c (in_port_core[bit_index])
        );
    end

    sg13g2_IOPadOut16mA u_pad_in_clk (
        .pad (in_clk),
        .c2p (in_clk_core)
    );

    sg13g2_IOPadIn u_pad_spi_sck (
        .pad (spi_sck),
        .p2c (spi_sck_core)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (spi_cs_n_core)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (spi_mosi_core)
    );

    sg13g2_IOPadOut16mA u_pad_spi_miso (
        .pad (spi_miso),
        .c2p (spi_miso_core)
    );

    // ------------------------------------------------------------------------
    // East side: output port and its forwarded clock
    // ------------------------------------------------------------------------

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_out_port
        sg13g2_IOPadOut16mA u_pad (
            .pad (out_port[bit_index]),
            .c2p (out_port_core[bit_index])
        );
    end

    sg13g2_IOPadOut16mA u_pad_out_valid (
        .pad (out_valid),
        .c2p (out_valid_core)
    );

    sg13g2_IOPadOut16mA u_pad_out_clk (
        .pad (out_clk),
        .c2p (out_clk_core)
    );

    // ------------------------------------------------------------------------
    // South side: clock, reset, fault, JTAG and scan enable
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn u_pad_clk (
        .pad (clk),
        .p2c (clk_core)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_core)
    );

    sg13g2_IOPadOut16mA u_pad_fault_n (
        .pad (fault_n),
        .c2p (fault_n_core)
    );

    sg13g2_IOPadIn u_pad_tck (
        .pad (tck),
        .p2c (tck_core)
    );

    sg13g2_IOPadIn u_pad_tms (
        .pad (tms),
        .p2c (tms_core)
    );

    sg13g2_IOPadIn u_pad_tdi (
        .pad (tdi),
        .p2c (tdi_core)
    );

    sg13g2_IOPadTriOut16mA u_pad_tdo (
        .pad    (tdo),
        .c2p    (tdo_core),
        .c2p_en (tdo_enable_core)
    );

    sg13g2_IOPadIn u_pad_trst_n (
        .pad (trst_n),
        .p2c (trst_n_core)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_core)
    );

    // ------------------------------------------------------------------------
    // Supply pads
    // ------------------------------------------------------------------------

    // Supply pads have no signal pins, so they are kept by attribute
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w0   ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_w0   ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e0   ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_e0   ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s0   ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s1   ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_s0   ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_s1   ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s2 ();

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0   ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n1   ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_n0   ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_n1   ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n2 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n3 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n3 ();

    // ------------------------------------------------------------------------
    // Supply supervisor in the notch
    // ------------------------------------------------------------------------

    supply_supervisor u_supervisor (
        .trim  (supervisor_trim),
        .por_n (por_n)
    );

    // ------------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------------

    chimes_core u_core (
        .clk             (clk_core),
        .rst_n           (rst_n_core),
        .por_n           (por_n),
        .supervisor_trim (supervisor_trim),
        .in_port         (in_port_core),
        .in_clk          (in_clk_core),
        .spi_sck         (spi_sck_core),
        .spi_cs_n        (spi_cs_n_core),
        .spi_mosi        (spi_mosi_core),
        .spi_miso        (spi_miso_core),
        .out_port        (out_port_core),
        .out_valid       (out_valid_core),
        .out_clk         (out_clk_core),
        .fault_n         (fault_n_core),
        .tck             (tck_core),
        .tms             (tms_core),
        .tdi             (tdi_core),
        .tdo             (tdo_core),
        .tdo_enable      (tdo_enable_core),
        .trst_n          (trst_n_core),
        .scan_en         (scan_en_core)
    );

endmodule
