.. ============================================================================
.. r01_first_placement.rst      First placement of the full chip
.. ============================================================================

==========================
R01 First placement
==========================

The first synthesis of the full RTL gave 32,654 cells, and the floorplan,
pad ring, grid and placement stages ran through detailed placement with
scan flops swapped in. The L-shaped core was 51.1% used (45% of its
bounding rectangle).

Functional slack missed the target of -0.43 ns by far. The worst groups
were these:

.. table:: Worst slack after placement

   =============== ========== =============================================================
   Group           Slack (ns) Path
   =============== ========== =============================================================
   asynchronous    -2.12      spi_cs_n frame reset, recovery against the SCK rising edge
   spi_sck         -1.82      spi_mosi and spi_cs_n into the SPI slave
   clk             -0.91      resync source select into the top-row instruction SRAM data
   =============== ========== =============================================================

The SPI paths can't close where they were. The board's 18 ns input delay
after the falling edge leaves 2 ns to the rising edge, against 1.2 ns of
uncertainty, 0.95 ns of input pad and 0.36 ns of setup. The slave was
changed to take spi_mosi on the falling edge that ends each bit, a whole
period after its launch, and to launch spi_miso on the rising edge.

The clk path is a long wire from the resync unit to the far memory row
and was left for the clock tree and repair stages, where R02 met it.
