.. ============================================================================
.. r07_scan_order.rst      Scan order at the spi_sck segment
.. ============================================================================

========================================
R07 Scan order at the spi_sck segment
========================================

R07 is ``make finish`` from an empty build folder at commit 6f263f5, on 3
cores, followed by the project's scan checks, the chain description, the
scan shift simulation of the final netlist and sign-off's crossings,
constrained, exceptions and slack checks (``--only`` with a folder of its
own). Synthesis and placement are equal to those of R06, and the stages
from the scan stitch on were rebuilt. A first build at commit 49fbcfe gave
the same final netlist (SHA-256 ``acd05a08...``) and differed only in the
bound of section 3.

1 Cause
=======

In R06 chain 6 ran from its ``clk`` flops through a latch open while
``clk`` is high into 139 falling-edge ``spi_sck`` flops and ended on the
rising-edge flop ``spi_miso``. The first falling-edge flop took the bit
that the last ``clk`` flop had taken at the rising edge of the same cycle,
so the chain shifted 620 cycles for 621 flops.

Moving the segment to the head of the chain does not cure this alone. The
first falling-edge flop then takes the scan input half a period after the
rising edge at which the tester drives it, and ``spi_miso`` takes the last
falling-edge bit half a period after that flop. The cycle is lost in the
same way, at the other end of the segment. The ``skip-lockup`` fault run of
section 5 builds exactly that order and shifts 620 cycles.

2 Fix
=====

Chain 6 now starts with the segment. Its scan input feeds the falling-edge
flops, a latch passes their last bit to ``spi_miso`` one and a half periods
after it was launched, and a second latch passes ``spi_miso``'s bit to the
``clk`` flops. Both latches are ``sg13g2_dllrq_1`` on the clock net of the
flop before them, open while that net is low, so each closes at its
launching flop's edge. The cells at the joints are listed below.

.. table:: Chain 6 at the segment's joints (build/flow/results/chains.txt)

   ========== ======================================================= ========= ===================
   Position   Cell                                                    Clock     Edge or open level
   ========== ======================================================= ========= ===================
   0          ``u_core.u_host.u_spi_slave.u_reply_sync.meta``         spi_sck   fall
   138        ``u_core.u_host.u_spi_slave.address[12]``               spi_sck   fall
   139        ``scan_lockup_6_0``                                     spi_sck   high
   140        ``u_core.u_host.u_spi_slave.spi_miso``                  spi_sck   rise
   141        ``scan_lockup_6_1``                                     spi_sck   low
   142        ``u_core.u_ports.read_index[1][5]``                     clk       rise
   622        ``u_core.u_ports.u_output_register.out_port[12]``       clk       rise
   ========== ======================================================= ========= ===================

The stitch now counts the shift cycle of every flop in half periods and
stops when the n-th flop of a chain would not take its bit in cycle n, when
a chain would end on a falling-edge flop, and at a change of clock that is
also a change of edge. Seen to stop on the R06 order ("chain 6 passes from
rise clk at u_core.u_ports.sample[15] to fall spi_sck") and on a copy
without the latch between the two edges ("chain 6: flop 140 (spi_miso)
takes its bit in shift cycle 139"). No synchronizer first stage ends a
chain or feeds a lockup latch. The chain description applies the same
count to the traced netlist, and the scan bench now expects every chain to
be as long in cycles as it has flops.

3 Exception
===========

With the segment at the head, ``in_port[6]`` reaches the scan input of
``u_reply_sync.meta``. In func, jtag and bist that is an ``in_clk`` to
``spi_sck`` path, which nothing bounded. It is now bounded as follows, in
the crossings section of the constraints:

.. code-block:: tcl

   set_max_delay -ignore_clock_latency [expr {4 * $core_period}] -from [get_clocks in_clk] -to [get_clocks spi_sck]
   set_false_path -hold -from [get_clocks in_clk] -to [get_clocks spi_sck]

The scan input is unselected while ``scan_en`` is low. The bound is the
period of ``in_clk``, the four core cycles in which the sample registers
take ``in_port`` (34.04 ns). The first bound, the 15 ns board delay plus a
core period, missed by 3.527 ns at the slow corner, because the timer counts
the ``in_clk`` edge at its pin (7.09 ns of forwarded-clock latency) and the
path carries the five scan input delay cells (3.23 ns)::

   15.0000   22.0920 v input external delay
   ...
             26.6569   data arrival time
   23.5106   23.5106   max_delay
             -3.5266   slack (VIOLATED)

A scheme without the new path was considered and set aside. It keeps
``clk`` flops at the chain head and ends the chain on ``spi_sck``. To keep
one cycle per flop, the falling-edge flops must then stand between two
rising-edge ``spi_sck`` flops, and the design has only one. That scheme
would also keep the capture-mode crossing at the chain's end.

4 Results
=========

The figures of R06 and R07 are compared below. Sign-off figures come from
``--only crossings,constrained,exceptions,slack``, the rest from the
project's checks on the same build.

.. table:: R06 against R07

   ====================================================== ======================= =======================
   Figure                                                 R06                     R07
   ====================================================== ======================= =======================
   chain 6 flops, lockup latches                          621, 1                  621, 2
   chain 6 shift cycles, scan shift simulation            620                     621
   chains at their length in flops                        7 of 8                  8 of 8
   chain 6 estimated wire                                 15,340 um               13,871 um
   scan wire                                              1.96%                   1.95%
   lockup hold into the clk flops, shift, fast            20.088 ns               20.199 ns
   lockup latch data hold, shift, fast                    19.578 ns               0.197 ns
   half-period latch hold (D, Q to ``spi_miso``), fast    none                    0.159 ns, 0.197 ns
   lockup latch setup, shift, fast                        0 (borrowing)           18.070 ns
   ``in_port[6]`` to the segment's head, func, slow       unbounded               7.005 ns
   setup slack, worst                                     0.000 ns                0.284 ns (func, slow)
   hold slack, worst                                      0.026 ns                0.033 ns (shift, fast)
   exceptions, excepted endpoints                         24, 9,285               26, 9,285
   capture-mode crossing entries for the chains           1                       0
   ====================================================== ======================= =======================

The lockup hold into the ``clk`` flops is ``scan_lockup_6_1`` to
``u_core.u_ports.read_index[1][5]/SCD``, half a period of ``spi_sck`` in
shift mode at fast_1p32V_m40C. The latch data holds of R07 are same-clock
paths that close at the launching flop's own edge, and they are repaired
like any flop-to-flop hold. The setup figure rose because the R06 latch,
open during the launching phase, read zero slack while it borrowed.

Sign-off passed crossings (17 items), constrained (40), exceptions (3)
and slack (99). ``make check-exceptions`` passed, with the new bound on
one endpoint in func, jtag and bist and no bound across clocks over a
path of one clock. Against R06 the ``in_port`` multicycle covers 23
endpoints in place of 24, the ``spi_sck`` to ``clk`` bound 52 in place of
51 and the ``clk`` to ``spi_sck`` bound 174 in place of 175, because the
scan paths at the segment's ends changed sides. ``check_scan.tcl`` passed every chain, one clock change
behind a lockup latch and a length spread of 1.

5 Fault runs
============

Every fault run must exit non-zero. The runs are listed below.

.. table:: Fault runs on the scan checks

   ========================================================================== ============================================ ======
   Command                                                                    Input                                        Exit
   ========================================================================== ============================================ ======
   ``make scan-sim``                                                          final netlist of R07                         0
   ``make scan-sim GATESIM_NETLIST=... SCAN_SIM_CHAINS=...``                  R06 final netlist and chains.txt             2
   ``make scan-sim SCAN_SIM_FAULT=skip-lockup SCAN_SIM_FAULT_CHAIN=6``        ``spi_miso`` fed from the input of           2
   ``SCAN_SIM_FAULT_POSITION=139``                                            ``scan_lockup_6_0``
   ``make scan-sim SCAN_SIM_FAULT=broken-link``                               chain 3 flop 300 skips flop 299              2
   ``make scan-sim SCAN_SIM_FAULT=cut-link``                                  chain 3 flop 300 scan input tied low         2
   ``scripts/chain_description.py``                                           R07 netlist and chains.txt                   0
   ``scripts/chain_description.py``                                           R06 netlist and chains.txt                   1
   ``scripts/chain_description.py``                                           R06 netlist, lockup level added to its list  1
   ========================================================================== ============================================ ======

The R06 run takes the netlist and chain list of
``/var/cache/chimes/release-build/flow``. The bench's lines are::

   chain 6  FAIL  length 620  flops 621
   SCAN FAIL: 1 of 8 chains

The ``skip-lockup`` run gives the same two lines. The description stops
on R06's list because it lacks the latch level, and with the level added
it stops on the lost cycle::

   chain_description.py: chain 6 flop 621 (u_core.u_host.u_spi_slave.spi_miso$_DFF_PP0_) takes its bit in shift cycle 620

6 Open and unchecked
====================

- The simulations have no delays. The hold margins of section 4 are the
  timer's, and no capture cycle is simulated.
- The chain description was run by hand on the final netlist, equal to the
  rule of ``make views``, and the other views were not rebuilt. The
  simulation of the description's setup records in section 6.1 of the
  views notes was not repeated on the new order.
- Sign-off's other checks, the GDS and the project's clock checks were not
  run on this build. The setup and exception figures move the record
  against runs/signoff.csv.
- The flow's own ECO report read func slow setup 0.188 ns while the first
  bound missed by 3.527 ns, so that report does not cover bounded paths
  from ports.
