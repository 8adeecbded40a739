.. ============================================================================
.. r09_reset_tree.rst      Buffered tree for the chip reset
.. ============================================================================

=====================================
R09 Buffered tree for the chip reset
=====================================

The chip reset leaves the test-mode mux in the reset synchronizer
(``chip_rst_n``) and reaches 3,342 RESET_B pins, every one of them on a
scan flop. In release 1.0 it reached them through whatever buffers the
placement-stage repair and the later slew repairs had strung. R09 builds a
balanced tree from the mux output in the placement stage, protects it from
later repair, and measures both layouts with the same script.

1 Cause
=======

Synthesis leaves a small inverter tree on ``chip_rst_n``, which global
placement replaces with 592 buffers. Slew and load repair at detailed
placement, before the clock tree and on the global routes then added
buffers wherever a net broke a limit or was open to noise, one net at a
time. On the final layout of R06 the reset passed 1,193 repeaters, with 4
to 34 stages between the mux and a flop. The report of R06 reads:

.. code-block:: text

   INFO  func     slow  depth: 3342 sinks, 1193 repeaters (sg13g2_buf_1 716 sg13g2_buf_16 48 sg13g2_buf_2 208 sg13g2_buf_4 120 sg13g2_buf_8 100 sg13g2_dlygate4sd1_1 1)
   FAIL  func     slow  depth: 4 to 34 stages from u_core.u_reset_sync._02_/X
   INFO  func     slow  insertion: 0.685 to 5.633 ns, mean 3.439, spread 4.948 ns over 3342 sinks

A clock-tree builder takes only register clock pins as sinks, and
declaring the reset a clock would change the checks of every mode, so the
tree is built by a script of its own.

2 Fix
=====

``flow/reset_tree.tcl`` is sourced in ``flow/detail_place.tcl`` after
global placement and before the first repair. It finds the one mux of
``u_core.u_reset_sync``, follows its output through buffers, inverters and
delay cells to every other pin, and removes those repeaters. A sink behind
an odd number of inverters stops the run, since the tree has none.

The sinks are then halved by count across the longer side of their
bounding box until no group holds more than 8 (Liberty's fanout limit on
IHP), which gives 512 leaf groups of 6 or 7 pins. The levels above are
made from the same halvings, taken alike for every group, so that every
sink sits the same number of stages down. A level takes up to three
halvings (a fanout of 8) while no group's centroid lies more than
``RESET_TREE_RADIUS`` from the centroid of its parent, and at least one.
Each buffer is placed at the centroid of its loads, or on its nearest load
where a macro or pad covers that point, and one more buffer stands beside
the mux to drive the wire to the top of the tree. Every buffer and net of
the tree, the mux output included, is set dont-touch in the database, so
that the repairs of the later stages leave it alone, while legalization
still moves the buffers.

The settings are in ``flow/settings/place.mk``. The table gives them with
the levels that they gave on this placement.

.. table:: Tree settings and structure

   ========================== =========================================
   Setting                    Value
   ========================== =========================================
   fanout, every level        8 at most
   radius of an upper net     600 um
   buffer above the leaves    sg13g2_buf_16 (96, mux buffer included)
   leaf buffer                sg13g2_buf_8 (512)
   halvings by level          1 1 1 1 2 3, then the leaves
   reach by level             393, 498, 304, 352, 524, 510 um
   leaf reach                 632 um at most, 484 of 512 under 100 um
   stages, mux to every sink  8
   cell area of the tree      16,432 um2 (R06: 13,363 um2)
   ========================== =========================================

Two earlier builds used sg13g2_buf_8 above sg13g2_buf_4 leaves at a
radius of 1000 um (6 stages with the mux buffer). Both met every limit, but
the repair's noise estimate at detailed placement found six tree nets,
the top one and the longest leaves, open to a flip by switching
neighbours, and could not mend them under dont-touch. With sg13g2_buf_16,
sg13g2_buf_8 leaves and 600 um it found none.

3 Results
=========

Both layouts were measured by ``scripts/reset_tree_report.tcl``, one
session a mode and corner, on the final DEF with the router's extraction
of that corner (the nominal one at typical) and the project's SDC of the
mode. Insertion is the late rising arrival at each RESET_B less that at
the mux output, under the SDC's 5% derates. The table gives both releases.

.. table:: Reset distribution, R06 against R09

   ================================== ==================== ====================
   Figure                             R06                  R09
   ================================== ==================== ====================
   stages, mux to sink                4 to 34              8 at every sink
   repeaters                          1,193                608
   insertion, slow                    0.685 to 5.633 ns    1.366 to 2.039 ns
   spread, slow                       4.948 ns             0.673 ns
   insertion, typical                 0.430 to 3.473 ns    0.896 to 1.375 ns
   spread, typical                    3.043 ns             0.480 ns
   insertion, fast                    0.280 to 2.210 ns    0.622 to 0.971 ns
   spread, fast                       1.930 ns             0.349 ns
   slew on the tree, slow             0.581 ns             0.216 ns
   pins over a limit on the tree      0                    0
   largest fanout on the tree         8                    8
   ================================== ==================== ====================

Recovery and removal were taken at the tree's sinks in every mode. The
func, jtag and bist modes select the synchronizer, so their figures are
equal. Capture selects rst_n, which has a bound of one capture period and
no hold check, so its row gives the slack of that bound. In shift the
reset is held high and the tree has no check.

.. table:: Worst recovery and removal slack at the tree's sinks

   ================================== ============ ============ ============ ============
   Mode and check                     R06 slow     R06 fast     R09 slow     R09 fast
   ================================== ============ ============ ============ ============
   func, jtag, bist: recovery         1.927 ns     5.771 ns     5.319 ns     6.920 ns
   func, jtag, bist: removal          0.719 ns     0.273 ns     0.728 ns     0.313 ns
   capture: rst_n bound               33.107 ns    37.289 ns    36.811 ns    38.543 ns
   shift                              no check     no check     no check     no check
   ================================== ============ ============ ============ ============

Removal stays near R06's because it is set by the clock skew between the
synchronizer and the nearest sinks, not by the tree. The tree's earliest
sink now arrives 1.366 ns after the mux at the slow corner, against
0.685 ns before.

4 Timing of the chip
====================

Sign-off's slack and electrical checks were run on the R09 layout
(``signoff run --only slack,electrical``). Its recovery and removal at the
tree agree with the report above within 12 ps (5.318 and 0.716 ns at
slow, 6.915 and 0.308 ns at fast). Setup misses at the slow corner in
func, jtag and bist, on 2 of 11,696 endpoints:

.. code-block:: text

   setup/func/slow_1p08V_125C fail -0.043948 ns (at least 0), u_core.u_cpu2.u_imem.u_macro/A_DOUT[62] to u_core.u_cpu2.u_imem.read_data[62]$_DFFE_PN0P_/D; 2 of 11696 endpoints miss, by 0.08555 ns in all

Electrical fails only on the ``tdo`` pad (10.25 pF), as in R06. The table
gives the flow's ECO report beside sign-off.

.. table:: Setup and hold, R06 against R09

   ================================ ============ ============ ============
   Figure                           R06 flow     R09 flow     R09 sign-off
   ================================ ============ ============ ============
   setup, func, jtag, bist, slow    0.053 ns     -0.039 ns    -0.044 ns
   setup, shift, capture, slow      1.545 ns     1.667 ns     met
   hold, every mode, fast           0.030 ns     0.032 ns     0.030 ns
   ================================ ============ ============ ============

The missing path runs from a core's instruction memory to its read
register and does not pass the tree. Two earlier builds with the tree
ended 1.067 ns short on a read path of the same kind, which repair had
spread over 600 um, and 0.208 ns short on the ``out_clk`` port. The three
builds differ by their tree alone, so the miss follows the course of the
repairs that the new netlist starts, not a path of the tree.

5 Commands
==========

R09 is ``make finish`` from commit a748839 (the flow from synthesis was
reused from R06 up to global placement, which was run again), then
``make check-reset``. R06 was measured with the same script on the release
build's final DEF and SPEF, with ``ROUTED_DEF``, ``RESET_SPEF``, ``MODE``
and ``TIMING_CORNERS`` set by hand. On R06 the check fails on depth in
every mode, which is the failing case of the check.

6 Open and unchecked
====================

- Setup at the slow corner misses by 0.044 ns at sign-off on the SRAM
  read path above. The layout is not fit for release until it is met.
- The noise estimate was read at detailed placement only. Neither the
  routed nets of the tree nor crosstalk in general are checked by
  sign-off.
- The typical corner reads the router's nominal extraction, which is 1.7%
  over sign-off's nominal capacitance.
- The leaf groups are cut by count, so 28 of them at the edges of the
  flop area reach 100 to 632 um.
- Equivalence, the four-state reset simulation, the scan and BIST
  simulations and the project's layout checks were not run on this
  layout.
