.. ============================================================================
.. r27_layout.rst      Release 2.1 layout and its trials
.. ============================================================================

=======================
R27 Release 2.1 layout
=======================

R27 is the layout of release 2.1's sources (commit 979f1f1, whose layout
inputs the release commit 7024904 keeps), built from synthesis to the
finished database on one build folder, with sign-off's slack, clocks,
electrical, sdc, constrained and exceptions checks and the new frame reset
check run on it. Three trial layouts came before it on the same folder, and
release 2.0's database (a rebuild of R26 from commit 6b4f905, with the same
DEF) was timed with the new constraints first.

1 Release 2.0 against the new constraints
=========================================

With capture mode's ``scan_en`` budget and ``tdo`` against the rising
``tck`` edge, sign-off's slack check on release 2.0's layout failed hold in
capture mode and ``tdo`` in every mode:

.. code-block:: text

   fail hold/capture/slow_1p08V_125C: -0.85569 ns (at least 0), scan_en to spare_9_sdfrbp_0/SCE; 49 of 16931 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -4.0425 ns (at least 0), u_core.u_tap.tdo$_DFF_NN0_/Q to tdo; 1 of 20 endpoints miss
   fail output_setup/func/typ_1p20V_25C: -1.2678 ns (at least 0), u_core.u_tap.tdo$_DFF_NN0_/Q to tdo; 1 of 20 endpoints miss

The ``scan_en`` misses are flops near its pad, the spare flops among them,
reached through 0.85 ns of pad and one buffer against 2.1 ns of ``clk``
tree. Setup from ``scan_en`` had 3.75 ns at the falling-edge ``spi_sck``
flops. ``make check-frame-reset`` on the same database failed at the fast
corner in func, jtag and bist:

.. code-block:: text

   FAIL  func     fast  spi_cs_n through the clear arcs, worst hold -0.085 ns at u_core.u_host.u_spi_slave.request_data[26]$_DFFE_NN0P_/D
   PASS  func     slow  spi_cs_n through the clear arcs, worst hold 0.437 ns at u_core.u_host.u_spi_slave.request_data[26]$_DFFE_NN0P_/D

The layout tool's timer ignores the setting that enables clear arcs, so
the check runs in OpenROAD's timer on the final DEF and SPEF.

2 Trials
========

The first trial added the RTL mend, ``scan_en``'s hold repair from 0 ns,
the delay cells of the frame reset and the flow's own ``tdo`` reference.
Its ECO ended with ``out_clk`` 0.61 ns short of its core period at the
slow corner. Repair had put two inverters between the toggle register and
its pad, and the pad's input arrived at 3.76 ns against 2.81 ns in R26.
The second trial hung the register's other loads behind a buffer and kept
the net to the pad from repair. Scan stitching then stopped twice on that
kept net, where a scan input and the chain's end mux connect to it, and it
now lifts the flag for those connections. ``out_clk`` still
missed by 0.60 ns, because global placement had left the register 430 um
from the pad, which gave the pad a 0.90 ns input edge. The third trial
places both toggle registers at the core point nearest their pads before
legalization, and ``out_clk`` met with 0.56 ns. R27 is the third trial with
the version field 0x5.

.. table:: Release 2.0's layout, the trials and R27, slow corner unless named

   ============================= ============ ========== ========== ==========
   Figure                        R26 layout   Trial 1    Trial 3    R27
   ============================= ============ ========== ========== ==========
   Flow's setup after the ECO    0.177 ns     -0.606 ns  0.051 ns   0.076 ns
   ``out_clk`` at its pin        0.37 ns      -0.61 ns   0.56 ns    0.29 ns
   Sign-off setup, func          0.179 ns     not run    0.107 ns   0.117 ns
   Sign-off hold, fast           0.034 ns     not run    0.037 ns   0.034 ns
   ``scan_en`` hold, fast        -0.49 ns     not run    0.16 ns    0.24 ns
   ``scan_en`` setup, 10 ns      3.75 ns      not run    2.84 ns    0.80 ns
   Frame reset hold, fast        -0.085 ns    not run    0.772 ns   0.911 ns
   ``tdo``, rising edge          -4.04 ns     not run    -3.46 ns   -3.31 ns
   ``tdo``, rising edge, typical -1.27 ns     not run    -0.99 ns   -0.92 ns
   ============================= ============ ========== ========== ==========

The ``scan_en`` figures come from the flow's extraction of the routed
database in capture mode; the others from sign-off's run or from the check
that names them. The ``tdo`` path that misses is now the enable register's,
through the pad's enable arc, where R26's worst was the data register's.

3 Checks on R27's layout
========================

Sign-off's slack check has only the ``tdo`` items open, in every mode at
the slow and typical corners, which signoff/pending lists. Clocks, sdc,
constrained and exceptions pass, and electrical is open on the ``tdo`` pad
load alone. ``make check-frame-reset`` passes in every mode at both corners
(0.911 ns of hold at the fast corner and 2.847 ns at the slow corner in
func, jtag and bist; no path from ``spi_cs_n`` in shift and capture). The
project's layout, reset and exception checks passed on the third trial,
with the port registers of ``clk`` within 0.269 ns of the mean at the slow
corner in func mode and within 0.628 ns in capture, where ``scan_en`` now
makes every scan flop a port register (limit 0.800 ns).

Not run on R27 itself: the whole sign-off, the production test and the
project's layout checks, which the release runs make on the same sources.
On this layout the project's clock check failed in func mode at the slow
corner, where it stops, in the first release run, R28: two chain heads sat
0.317 and 0.300 ns before the mean through their scan inputs, and the
check then left those inputs out in the modes that hold ``scan_en`` low
(run record R29, section 1).
