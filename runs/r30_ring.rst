.. ============================================================================
.. r30_ring.rst      Core ring spacing on TopMetal2, and run R30
.. ============================================================================

=====================================
R30 Core ring spacing on TopMetal2
=====================================

R30 is ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of
commit e9b31f6, with an empty build folder. It started at 18:53 UTC; the
sign-off ended at 20:31 and make ended there with status 2, because the
production test beside it had stopped at its first step. Its second start
had not ended when this record was written (section 6).

.. code-block:: text

   SIGNOFF OPEN chimes (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

1 TopMetal2 space beside wide lines
===================================

The kit's layout rule TM2.bR asks for 5.0 um between two TopMetal2 lines
that run side by side for more than 50 um where one of them is wider
than 5.0 um. The core ring's south and north sides are each two 10 um
TopMetal2 lines, VDD and VSS, 2,154 um long. With the ring spacing of
4.0 um on both ring layers they stood 4.0 um apart, centred on
(1415.28, 350.44) and (1415.28, 2405.18).

Sign-off's DRC, which runs the kit's deck, reported no marker there, and
neither did the kit's deck run flat on the TopMetal2 table alone. The
deck takes the rule as a separation between the layer and its own part
wider than 5 um. Each wide line's own edge then lies on both inputs and
shields the pair, so two wide lines give no marker; a narrow line beside
a wide one does. With shielding off the same separation gives the two
gaps, each once from either side.

``make check-tm2-space`` (scripts/check_tm2_space.py, part of ``make
signoff``) measures the space itself on the TopMetal2 drawing shapes of
the chip GDS, outside the inductor layer: every pair of edges under
5.0 um apart over a run of more than 50 um, kept where one edge lies on a
line wider than 5.0 um. It takes 6 s. On release 2.1's layout, rebuilt
from commit dfc46bc on this machine with the flow's figures of R29
(finish -3.79 ns at ``tdo``, ECO 0.076 ns), it failed:

.. code-block:: text

   INFO  tm2-space  272 TopMetal2 shapes, 212 wider than 5.0 um, 2 pairs under 5.0 um over more than 50.0 um
   FAIL  tm2-space  rule/TM2.bR: 2 of 'space beside a line wider than 5.0 um over a run of more than 50.0 um is 5.0 um' at (1415.28, 350.44) 4.00 um, (1415.28, 2405.18) 4.00 um in chimes_chip

2 The fix
=========

The ring's spacing is now given by layer, 4.0 um on TopMetal1 and
5.0 um on TopMetal2 (flow/settings/pdn.mk). The power grid generator
moves the outer TopMetal2 line 1 um outward. The TopMetal1 ring sides and
the 27 TopMetal1 straps that end on that line lengthen by 1 um at each
end, with their 58 vias, and the two TopMetal2 connections to the east
supply pads move by 1.67 um; the rest of the grid's DEF is unchanged. The
outer line stays 17 um from the pad cells' inner edge. On R30's GDS the
check passes:

.. code-block:: text

   INFO  tm2-space  272 TopMetal2 shapes, 212 wider than 5.0 um, 0 pairs under 5.0 um over more than 50.0 um
   PASS  tm2-space  rule/TM2.bR: no space under 5.0 um beside a line wider than 5.0 um in chimes_chip

Global placement is routability-driven, and the global router's estimate
that it reads includes the grid's wires on TopMetal1. No cell moved at the power grid
stage, but 37,544 of the 38,894 components moved
at global placement, so R30 is a new placement of the same netlist and
floorplan. The synthesized netlist is unchanged (32,780 cells).

3 Sign-off
==========

Level ``chimes`` passed 27 checks. Slack is open on ``tdo``'s output
budget against the rising ``tck`` edge, in every mode at the slow and
typical corners, and electrical on the ``tdo`` pad load; both stand in
signoff/pending, whose figures now name R30. The check lines are in
runs/r30_signoff.txt, and ``--record`` renewed the level's rows of
runs/signoff.csv.

.. table:: Release 2.1's layout against R30

   =================================== ================ ================
   Figure                              R29              R30
   =================================== ================ ================
   Verdict                             OPEN, tdo load   OPEN, tdo load
                                       and budget       and budget
   Checks passed                       27               27
   Setup, func, slow corner            0.117 ns         0.483 ns
   Setup, sign-off (setup_slack_ns)    -3.307 ns (tdo)  -3.492 ns (tdo)
   ``tdo``, typical corner             -0.918 ns        -1.024 ns
   Hold, sign-off                      0.034 ns         0.046 ns
   Cells at synthesis (sign-off)       32,780           32,780
   Cell area                           738,542 um2      750,770 um2
   Hold cells                          1.45%            0.96%
   Scan wire                           2.13%            1.99%
   Utilization, detailed placement     52.4%            51.2%
   Power at the BIST run               43.80 mW         43.72 mW
   Static IR drop (VDD)                0.290%           0.296%
   Wire length                         4.295 m          4.310 m
   Coverage, lines and branches        96.9%, 94.7%     96.9%, 94.7%
   Mutants caught                      30/30, 19/20     30/30, 19/20
   DRC markers counted                 0                0
   TM2.bR (project's check)            2 (R29's         0
                                       sources rebuilt)
   =================================== ================ ================

The register paths' setup is the sign-off item of func mode at the slow
corner (``read_half`` of core 2's instruction SRAM wrapper to the macro's
address pin). ``tdo`` lost 0.18 ns: the path from the ``tck`` pin through
the pad, the tree and the enable register to the ``tdo`` pin takes 6.99 ns
(6.81 ns in R29), 4.70 ns of it the pad into 10 pF. The enable and data
registers sit where they sat, within 4 um. Timed on the flow's
extraction, the ``tck`` tree to the enable register takes 2.034 ns in R30
against 1.844 ns on release 2.1's layout, and the register and the pad
0.02 ns less, so the loss lies in the ``tck`` tree of the new placement. With the setup uncertainty at 3% of the
``tck`` period T, the board keeps its 20 ns while T/2 - 0.03 T - 6.99 ns
is at least 20 ns, so T must be at least 57.43 ns (57.04 ns in R29). A
receiver that samples on the rising edge works with the 20 ns budget up
to a ``tck`` of 17.4 MHz (a 57.5 ns period), no longer 17.5 MHz: at
17.5 MHz the board gets 19.86 ns (20.05 ns in R29). At 20 MHz it gets
16.5 ns. This record first gave 17.5 MHz and a 57.0 ns period, figures
that hold only with the 1.5 ns of uncertainty of a 50 ns period.

4 Project's checks
==================

Every project check of ``make signoff`` passed: the floorplan check at
global placement (strip cut 370 nets, 56%) and at detailed placement
(370 nets, 56%, against at most 60% of 656 tracks); the clock check in
every mode at both corners (port registers of ``clk`` within 0.135 ns of
the mean insertion at the slow corner and 0.066 ns at the fast corner in
func, jtag and bist, against 0.300 ns, and within 0.768 ns in capture,
against 0.800 ns); the version field 0x5 on its tie pairs; 104 spare
groups with 0 cells beyond 150 um; 8 chains of 635 flops with one lockup
latch; scan wire 1.99% and hold buffers 0.96%; the frame reset check in
every mode at both corners (0.518 ns of hold at the fast corner and
1.906 ns at the slow corner in func, jtag and bist, no path from
``spi_cs_n`` in shift and capture); the reset tree and exception checks;
and the new TopMetal2 check. The scan and BIST simulations of the final
netlist passed (BIST in 5,152 cycles), the IDCODE simulation read
0x5CE31001, and its copy with version bit 29 taken from its other tie
read 0x7CE31001 and was refused.

``scan_en`` in capture mode: sign-off's setup item at the slow corner is
0.117 ns, at the falling-edge ``spi_sck`` flip-flops for a change 10 ns
after the ``clk`` edge (0.80 ns on release 2.1's layout). Timed in
OpenROAD on the flow's extraction of R30, its hold at the fast corner is
0.11 ns (0.24 ns on release 2.1's layout). It therefore works from 0 to
10.1 ns after the rising ``clk`` edge.

5 Bench: input replication with core 1 as the first reader
===========================================================

The bench's input replication run (``+test=inputs``) switched its sample
age check off while core 0 was failed and reintegrated. In those cycles
core 1 is the first live reader and must wait for core 2, the second
(the Chimes-TMR interface, section 7.1). Commit 1c772cd keeps the check
on from the fall of ``fault_n`` to the end of that program, for samples
taken after the fall, with an age of 0 to 24 cycles. The real RTL gives
8 to 12 cycles.

The ports unit with ``pair_12`` changed from ``candidate[1] &
candidate[2] & ...`` to ``candidate[1] | candidate[2] & ...`` (a copy kept
outside the repository) passed the bench before this change and fails it
now, in Poppy, at the first sample taken after the fault:

.. code-block:: text

   BENCH FAIL: sample 0942 reached out_port 212 cycles after it was taken, expected 0 to 24 (cycle 9738, 82967760)

The same run on the real RTL ends with BENCH PASS, in Poppy and in
sign-off's bench check of R30 (17 of 17 items, all twelve runs). The run
adds no simulated time.

6 Production test
=================

R30's production test stopped at its first step: the test generator did
not compile, because this machine lacked the CaDiCaL headers that
``.ci/run`` installs (Debian's cadical and libcadical-dev). The other
targets ran to their end and make stopped at 20:31. The packages were
installed and ``make production-test`` was started again on R30's build
at 20:45. Of its four whole-program timed runs, started at 21:40 and
22:15, two had ended at 23:49: the fast corner, with 0 mismatches of
3,736,015 bits and 0 timing-check violations, and the lengthened path,
which failed as it must (12 violations, then mismatches). The slow corner
and the flipped bit at the slow corner had not ended, so the production
test has no verdict in this record.

What had ended by then, each planted copy refused:

.. table:: Production checks of R30 that ended

   ============================================ ====================================================
   Check                                        Result
   ============================================ ====================================================
   Program                                      797 generator patterns (816 in R29), 549,294 cycles
   ``production-sim-zero``                      0 mismatches of 3,736,015 bits
   ``production-sim-fast``                      0 mismatches, 0 timing-check violations
   lengthened path                              fails, as required
   ``production-stil-check``                    549,294 cycles agree; IDCODE expect 0x5CE31001
   ``production-chain-check``                   pass; a description with two cells swapped refused
   ``production-voter-check``                   100 patterns release, fail a core or find no
                                                majority as loaded
   ``atpg-frames-check``, ``atpg-hold-check``   pass (797 patterns hold the held chain cells)
   ``atpg-checkset-judged``                     the judge detects all 40 faults of the check set
   ``production-sdf-entries``                   48 unapplied entries, each in a listed group,
                                                slow and fast
   ``production-program-times``                 pass
   ``production-bist-edges``                    pass
   ``production-macro-directed``                244 stand-in bits agree, 124 claims hold
   ``production-macro-faults``                  pending as before: the byte-mask driver stuck at 1
                                                (load_slew29382/X sa1) undetected
   ``production-coverage``                      working sample (2,000 faults): 96.99% of testable
                                                faults, bound 96.27%
   ============================================ ====================================================

No fresh sample was drawn, since R30 is not a release, so the coverage is
the working sample's.

7 Open and unchecked
====================

- ``tdo``'s budget and pad load stay open (signoff/pending), so the chip
  is not SIGNOFF PASS.
- The production test of R30's layout has no verdict: its timed runs at
  the slow corner, plain and with the flipped bit, had not ended
  (section 6).
- The new check covers TM2.bR alone. The deck's other rules that compare
  a layer with its own wide part were not examined for the same
  shielding.
- The bench check sees a first reader that does not wait only when it
  leads the second live reader by more than 24 cycles, as core 1 leads
  core 2 by 100 there. Core 2 as the first live reader, and a core that
  completes a read of another index in the cycle in which another core
  takes a sample, are not set up by any run.
