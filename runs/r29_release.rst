.. ============================================================================
.. r29_release.rst      Release 2.1 sign-off and production test run
.. ============================================================================

=================
R29 Release 2.1
=================

R29 is ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of
commit 48ef985, with an empty build folder. It built level ``chimes``
from release 2.1's RTL to GDS with seal ring and fill, started ``make
production-test`` once the chip was routed, ran the project's checks and
then the whole sign-off. It started at 02:39 UTC; the layout reached the
finished database at 02:44, the GDS at 02:51, the project's checks ended
at 03:17 and the sign-off at 04:01. The production test ran from 02:44
to 06:21, and its four whole-program timed runs took most of it (7,724 s
at the slow corner and 7,178 s at the fast corner). make ended with
status 0 at 06:21.

The final DEF and netlist equal R27's byte for byte (runs/r27_layout.rst),
and so do R28's.

.. code-block:: text

   SIGNOFF OPEN chimes (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
   PRODUCTION TEST PASS

1 R28, the first release run
============================

R28 was the same command on commit 7024904, started at 02:23 UTC. Its
layout equalled R27's. The project's clock check failed in func mode at
the slow corner, where the check stops:

.. code-block:: text

   FAIL  func     slow   clk       4940 registers, insertion 1.681 to 2.796 ns, mean 2.035, skew 1.116, port registers within 0.317 of the mean (limit 0.300)

The two port registers that lay furthest from the mean, 0.317 and
0.300 ns before it, were chain heads: a register-file flop of core 0 and
the ``in_clk`` toggle register, which now sits beside its pad among the
``in_port`` pads. The check counted them because ``in_port`` reaches their
scan data inputs, which ``scan_en`` holds unselected in func, jtag and
bist, so those paths carry no port data there. Sign-off's clocks check
had passed on the same layout. The check now leaves scan inputs out of
its port registers in those three modes (commit 9c58428) and keeps them in
shift and capture; on R27's layout the port registers then lie within
0.163 ns of the mean at the slow corner. R28 was stopped at about 02:38, during
its sign-off and its production test and before any coverage result, and its fresh seed
0x06575AC0 joined the list of drawn seeds. R29 ran with the new seed
0x1A493730.

2 Sign-off
==========

Level ``chimes`` passed 27 checks. Slack is open on ``tdo``'s output
budget against the rising ``tck`` edge, in every mode at the slow
(-3.31 ns) and typical (-0.92 ns) corners, and electrical on the ``tdo``
pad load (10.25 pF against 10 pF); both stand in signoff/pending. The
check lines and the open items are in runs/r29_signoff.txt, and
``--record`` renewed the level's rows of runs/signoff.csv.

.. table:: Release 2.1 against release 2.0

   =================================== ================ ================
   Figure                              R26              R29
   =================================== ================ ================
   Verdict                             OPEN, tdo load   OPEN, tdo load
                                                        and budget
   Checks passed                       28               27
   Setup, func, slow corner            0.179 ns         0.117 ns
   Setup, sign-off (setup_slack_ns)    0.179 ns         -3.307 ns (tdo)
   Hold, sign-off                      0.034 ns         0.034 ns
   Cells at synthesis (sign-off)       32,918           32,780
   Cell area                           732,049 um2      738,542 um2
   Hold cells                          1.12%            1.45%
   Scan wire                           2.14%            2.13%
   Utilization, detailed placement     52.2%            52.4%
   Power at the BIST run               43.20 mW         43.80 mW
   Static IR drop (VDD)                0.302%           0.290%
   Wire length                         4.287 m          4.295 m
   Coverage, lines and branches        96.9%, 94.7%     96.9%, 94.7%
   Mutants caught                      30/30, 19/20     30/30, 19/20
   DRC markers counted                 0                0
   Activ density                       36.89%           36.91%
   IDCODE (final netlist)              0x4CE3_1001      0x5CE3_1001
   =================================== ================ ================

Setup of the register paths is the sign-off item of func mode at the slow
corner; setup_slack_ns, the worst end of all, is now ``tdo``'s. The hold
cells rose with the ``scan_en`` repair from 0 ns and the frame reset's
delay cells.

3 Project's checks
==================

Every check of ``make signoff`` passed: the floorplan check at global
placement (strip cut 368 nets, 56%) and at detailed placement (371 nets,
57%, against at most 60% of 656 tracks); the clock check in every mode at
both corners (port registers of ``clk`` within 0.163 ns of the mean
insertion at the slow corner and 0.080 ns at the fast corner in func,
jtag and bist, against 0.300 ns, and within 0.761 ns in capture, against
0.800 ns, where ``scan_en`` makes every scan flop a port register); the
version field 0x5 on its tie pairs; 104 spare groups with 0 cells beyond
150 um; 8 chains of 635 flops with one lockup latch; scan wire 2.13% and
hold buffers 1.45%; the frame reset check in every mode at both corners
(0.911 ns of hold at the fast corner and 2.847 ns at the slow corner in
func, jtag and bist, no path from ``spi_cs_n`` in shift and capture); and
the reset tree and exception checks. The scan and BIST simulations of the
final netlist passed (BIST in 5,152 cycles), the IDCODE simulation read
0x5CE31001, and its copy with version bit 29 taken from its other tie
read 0x7CE31001 and was refused.

4 Program
=========

The program keeps release 2.0's order. 97 of the generator's 816
patterns equal a voter pattern and are not applied again, so 719 follow
the 100 voter patterns, and 4 reset patterns follow them.

.. table:: Parts of the program

   ============ ================================== ========= ===========
   Part         Clocks                             Cycles    Time (us)
   ============ ================================== ========= ===========
   entry        ``tck`` 10 MHz                     22        2.20
   flush        scan 25 MHz                        1,272     50.88
   capture      scan 25 MHz                        522,338   20,893.52
   reset        scan 25 MHz                        3,216     128.64
   chip_reset   ``tck`` 10 MHz, ``clk`` 117.5 MHz  23         0.50
   bist         ``clk`` 117.5 MHz, ``tck``         6,408     54.54
                19.6 MHz
   functional   ``clk`` 117.5 MHz, ``spi_sck``     28,714    244.37
                23.5 MHz
   idcode       ``tck`` 10 MHz                     41        4.10
   total                                           562,034   21,378.76
   ============ ================================== ========= ===========

The tester compares 3,825,267 bits. The program times check passed with
``scan_en`` 5 ns after the rising ``clk`` edge, inside its budget. The
STIL view's ``idcode`` pattern expects 0x5CE31001 on ``tdo``.

5 Coverage on the fresh sample
==============================

The fresh sample (seed 0x1A493730, 4,600 faults) was drawn in this run
from release 2.1's final netlist. The seed was drawn after the layout
froze, committed in 48ef985 and used by no earlier run.

.. table:: Fresh samples: release 2.0 (R26) and release 2.1 (R29)

   ================================ ================ ================
   Figure                           R26              R29
   ================================ ================ ================
   Seed                             0xA475FB86       0x1A493730
   Program                          812 patterns     816 patterns
   Faults in the sample             4,600            4,600
   Detected                         4,316            4,303
   Untestable, certificate checked  138              163
   Testable                         4,462            4,437
   Coverage of testable faults      96.73%           96.98%
   One-sided 95% lower bound        96.26%           96.52%
   ================================ ================ ================

The target of 95% of testable faults is met: the bound allows 197
testable misses of 4,437, and there are 134. The first detections are
3,294 in the capture part, 705 in the flush, 134 in the functional part,
82 in the reset patterns, 80 in the BIST, 5 in the IDCODE read and 3 in
the entry. Of the 297 undetected faults, 163 are untestable with a
checked certificate (113 held by a tie cell, 22 loading only antenna
diodes, 20 loading only open pins, 8 by solver proof), 79 have no test
under the scan capture conditions, and 55 are masked, all of them on the
clock paths of chain flops that the judge leaves unknown, as in R26.

6 Checks
========

Each check below ran in R29, and each planted copy was refused.

.. table:: Checks of run R29

   ============================================ ====================================================
   Check                                        Result
   ============================================ ====================================================
   ``production-chain-check``                   101,600 flop values, 0 mismatches; a description
                                                with two cells swapped refused
   ``production-stil-check``                    562,034 cycles agree; IDCODE expect 0x5CE31001;
                                                five planted copies refused
   ``production-voter-check``                   100 patterns release, fail a core or find no
                                                majority as loaded
   ``atpg-checkset-judged``                     the judge detects all 40 faults of the check set
   ``production-sim-zero``                      0 mismatches of 3,825,267 bits
   ``production-sim-fast``                      0 mismatches, 0 counted timing violations
   ``production-sim-slow``                      0 mismatches, 0 counted timing violations, in
                                                7,724 s (fast corner 7,178 s)
   ``production-t1-check``                      the masks are the good run's 378,272 unknown unload
                                                bits; 93,472 macro-fed unload bits compared and
                                                matched in 3 simulations
   ``production-coverage``                      fresh sample 96.98%, bound 96.52%; 163 certificates
                                                confirmed
   ``production-program-times``                 pass; ``spi_mosi`` 1 ns before the capturing fall
                                                refused
   ============================================ ====================================================

The lengthened path of the slow corner's planted copy failed with 210,590
mismatches, and the program with one expected bit flipped failed on that
bit at zero delay and at the slow corner. ``make views`` then passed on
the run's database (the Chimes-TMR hand-off views, section 12).
