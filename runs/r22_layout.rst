.. ============================================================================
.. r22_layout.rst      Release 2.0 layout: strip cut, port clocks, setup
.. ============================================================================

=========================================
R22: release 2.0 layout runs
=========================================

Run R22 is the series of layouts of release 2.0's RTL from synthesis to
the routed database, each a ``make finish`` in one working build with
8 routing threads, judged at global placement and after the tree. Each
layout took about 6 minutes. The first layout used release 1.1's flow
unchanged on the new RTL (commit 1e8e7fe). The changes that came out of
it are commits 002f4b2 (placement and spares) and e9184af (clock tree and
setup repair), and the last layout below is the database of e9184af.

1 First layout of the new RTL
=============================

Synthesis gave 32,963 cells (release 1.1: 32,950). With the flow
unchanged, three items of the project's checks were open.

.. code-block:: text

   OPEN  strip-cut      399 nets on 656 tracks of Metal2 and Metal4 (157.8 um opening): 61%, at most 60%
   FAIL  strip-cut      397 nets on 656 tracks of Metal2 and Metal4 (157.8 um opening): 61%, at most 60%
   func     slow  setup  -0.196 ns  hold   0.167 ns

The first line is global placement, the second detailed placement. The
worst setup path ran from core 1's instruction SRAM wrapper through its
decoder and ALU back to the wrapper, and one net on it, 625 um between its
ends, was routed over 1,476 um round the lowest memory row (0.257 pF,
1.25 ns behind an ``sg13g2_a21oi_2``). The clock check then read 0.197 ns
at the port registers, within the 0.300 ns target, but on a tree that the
later placement changes built again.

2 Strip cut
===========

The nets that cross the lowest memory row at global placement were traced
back through buffers to their driving gates.

.. table:: Nets across the lowest memory row at global placement

   ========================================================= ======== =======
   Driver and side                                            Before   After
   ========================================================= ======== =======
   Core 1 logic, below the row, to its SRAMs above             79       58
   Core 2 logic, below the row, to its SRAMs above             70       59
   Data-memory wrappers of cores 1 and 2, above, to the core   133      129
   Instruction-memory wrappers of cores 1 and 2                68       71
   BIST, reset, scan enable and clock                          33       32
   Total                                                       399      359
   ========================================================= ======== =======

The excess came from 33 inverters of cores 1 and 2, nearly all
``sg13g2_inv_1`` with one SRAM data input as their only load. Their input
net already crossed the row, because the placer's buffering had moved a
sibling load into the channel, but the core region held the inverter below
the row, so its output crossed back up. flow/sram_drivers.tcl now takes an
inverter or buffer of core 1 or 2 out of its core region when all its
loads are pins of that core's SRAMs: 52 cells before global placement, 2
after it (moved into the free band of the channel) and 3 or 4 after the
repairs of detailed placement.

3 Spare cells
=============

Release 1.2's ECO took the mux, both inverters and both NAND2 gates of
the spare groups at the output register's column, and for want of muxes
built port gates from NOR2 and inverter pairs. The seven groups within
half a pitch of that column now carry four inverters, two NAND2, one
NOR2, three muxes, a buffer and a flop (``SPARE_EAST_CELLS``): 21 muxes,
14 NAND2 and 28 inverters in the column, against 7, 7 and 14. The spares
grew from 14,530 to 14,987 um2. The spare check wants every group to hold
one of the two mixes and at least one group the column's mix, and it
failed on a planted empty column mix.

4 Port clocks and setup
=======================

With the strip fix the tree changed, and the corrected clock check put
the input port's sample registers 0.388 ns before the mean insertion of
``clk`` at the slow corner. The tree walk showed the cause. The sample
registers, and the slot registers of the input window, hang on clock
gates with subtrees of two to four levels, while the register files'
gates, which clock 1,440 flops and hold the mean late, have five or six.
The ``spi_cs_n`` synchronizer's first stage sat on a short branch of its
own. Buffers were added at the tree (flow/cts.tcl): two ``sg13g2_buf_4``
between each of the 17 gates of the input port and its subtree, and one
ahead of the synchronizer's clock pin, 35 in all.

Setup moved between -0.05 and +0.18 ns from one layout to the next, with
the worst path always a read path of core 1 or 2 across the memory rows,
whose routes came out longer than the placement estimate. Setup is now
repaired after the tree with a margin of 0.2 ns (``SETUP_REPAIR_MARGIN``).

.. table:: Layouts of R22

   ====================================== ========= ========= ============= ============= ===========
   Layout                                  Cut,      Cut,      Port clocks,  Setup, slow   Hold, fast
                                           global    detailed  slow (ns)     (ns)          (ns)
   ====================================== ========= ========= ============= ============= ===========
   Flow unchanged (1e8e7fe)                399       397       0.197 [#]_    -0.196        0.034
   SRAM drivers out of the core regions    359       380       not run       -0.089        0.031
   With the spare mix (002f4b2)            359       383       0.388         0.183         0.031
   Buffers below the sample gate           359       383       0.316         0.053         0.032
   And below the slot gates                359       383       0.285         -0.052        0.031
   And at the synchronizer, margin 0.2     359       383       0.249         0.177         0.032
   (e9184af)
   ====================================== ========= ========= ============= ============= ===========

.. [#] With the clock check before commit e3aa1db, which counted the macros'
   clock pins among the registers.

Setup and hold are the flow's figures after its ECO stage. The last
layout gives, in the project's checks:

.. code-block:: text

   PASS  strip-cut      359 nets on 656 tracks of Metal2 and Metal4 (157.8 um opening): 55%, at most 60%
   PASS  strip-cut      383 nets on 656 tracks of Metal2 and Metal4 (157.8 um opening): 58%, at most 60%
   PASS  utilization    52.2% of the L (3.697 mm2), placed cells must leave it within 45 to 53%
   PASS  func     slow   clk       4937 registers, insertion 1.778 to 2.596 ns, mean 2.066, skew 0.818, port registers within 0.249 of the mean (limit 0.300)
   PASS  func     fast   clk       4937 registers, insertion 0.731 to 1.083 ns, mean 0.870, skew 0.352, port registers within 0.078 of the mean (limit 0.300)
   PASS  chain lengths      635 635 635 635 635 634 634 634: spread 1, limit 4
   PASS  scan wire          89.4 mm of 4170.2 mm routed signal wire, 2.14%, limit 7%
   PASS  hold buffers       573 cells, 8178 of 732049 um2 cell area, 1.12%, limit 10%
   PASS  version field     0x4, stated 0x4, every tie within 20 um of its pair and the TAP

5 Clock tree against release 1.1
================================

The clock check gives the same figures in every mode at one corner. The
table compares the last layout with level ``chimes`` of R15, whose final
DEF was checked again with the corrected check.

.. table:: Insertion of the rising-edge registers, macros left out

   ============ ====================================== ======================================
   Clock,        R15, release 1.1 (range, mean, skew)   Release 2.0 (range, mean, skew)
   corner
   ============ ====================================== ======================================
   clk, slow     1.345 to 2.631, 1.704, 1.287           1.778 to 2.596, 2.066, 0.818
   clk, fast     0.586 to 1.118, 0.750, 0.532           0.731 to 1.083, 0.870, 0.352
   spi_sck, slow 1.023, one register                    1.008, one register
   spi_sck, fast 0.441, one register                    0.422, one register
   tck, slow     0.833 to 0.886, 0.862, 0.053           0.781 to 0.839, 0.809, 0.058
   tck, fast     0.392 to 0.421, 0.409, 0.029           0.351 to 0.379, 0.367, 0.028
   ============ ====================================== ======================================

Port registers of ``clk`` lie within 0.349 and 0.158 ns of the mean in
R15 (slow and fast) and within 0.249 and 0.078 ns in release 2.0.

The mean insertion of ``clk`` at the slow corner rose by 0.36 ns and the
least by 0.43 ns. The tree builder, with the same settings on the new
placement, built a deeper tree with fewer cells: a mean of 13.1 cells
from the pad to a clock pin against 9.6 (at most 16 against 12), and
1,143 tree cells against 1,275, the 35 port buffers included. Most
leaves now drive the full fanout of 8. The registers that R15 clocked
earliest, on branches a level shorter than the bulk, now have the same
depth or the added buffers, so the skew fell by 0.47 ns. The later mean costs no setup,
since launch and capture move together; the SRAMs keep their early
clocks (flow/cts.tcl).

6 RTL against release 1.2
=========================

The RTL of release 2.0 is release 1.2's patched sources (``make
eco-sources`` at 3072de5) with the version field changed from 0x3 to
0x4. ``diff -r`` of the two source trees shows that line of rtl/tap.sv
and the two expected IDCODE values of the bench alone.
``make release-equivalence`` then compared release 1.2's synthesized
netlist (``make eco-synth`` at 3072de5, 33,307 cells) with release 2.0's
(1e8e7fe, 32,963 cells) in the equivalence checker, 5,085 registers
paired one to one. In a copy of release 1.2's netlist the TAP read each
version bit from the tie that release 2.0 reads, and that copy was
equivalent. The netlist as it is differed at the version bits of the TAP's
data register alone, as it must.

.. code-block:: text

   version of release 1.2's netlist: 0x3
   version of release 2.0's netlist: 0x4
   bit 28: 1 pin(s) moved from u_version28_high to u_version28_low
   bit 29: 1 pin(s) moved from u_version29_high to u_version29_low
   bit 30: 1 pin(s) moved from u_version30_low to u_version30_high
   held:  EQUIVALENT, 18,451 of 18,451 compare points (22 outputs, 15,257 register inputs, 3,172 other)
   free:  NOT-EQUIVALENT, differences at u_core.u_tap.dr_shift[28], [29] and [30] only

A copy of release 2.0's netlist with two inputs of one SPI gate swapped
failed both runs, the held one at ``u_spi_slave.read_shift``. The 13
macros are compared at their pins only.

7 Not checked here
==================

Each setting was tried on one placement seed. Setup depends on the route
of the read paths across the memory rows, and the layouts above show a
spread of about 0.2 ns between runs with small changes. The reset tree,
exception, scan, BIST and IDCODE checks and the sign-off ran on the last
layout in the release run.
