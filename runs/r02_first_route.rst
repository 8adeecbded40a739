.. ============================================================================
.. r02_first_route.rst      First routed chip with GDS
.. ============================================================================

==========================
R02 First route
==========================

This run added scan stitching, the clock tree, routing, an ECO stage for
hold, fill and the GDS with seal ring and metal fill. The router ended
with no violation.

.. table:: Stage figures

   ================ ================== ========== =========================================
   Stage            Setup WNS/TNS (ns) Hold (ns)  Note
   ================ ================== ========== =========================================
   clock tree       -2.15 / -4.2       +0.04      SPI paths; clk skew 1.4 ns
   global route     -0.13 (clk)        +0.02      32 gcell edges over adjusted capacity
   detailed route   not timed          not timed  0 router violations
   finish           0.00 / 0.00        +0.04      after 95 delay cells in three ECO rounds
   ================ ================== ========== =========================================

Until this run, every slack after routing had been timed without wires,
because the layout tool's extraction did not reach its timer. Each stage
now writes the parasitics as SPEF and reads them back. The false hold
misses of -0.44 ns at the skew-buffer data pins went away with that.

Two faults were left. The flow still saw a setup miss of 1.87 ns into
the MISO flop, on a path from spi_mosi that the data-phase decode used
only structurally; the decode was rewritten on registers alone. The clock
tree's gated branches (the register files behind their clock gates)
arrive up to 1.4 ns late, and the project's skew check failed with port
registers 0.304 ns from the mean against 0.300 ns.

Not run: the sign-off command, because its configuration could not yet
read the pad cells.
