.. ============================================================================
.. r23_release.rst      Release 2.0 sign-off and production test run
.. ============================================================================

================
R23 Release 2.0
================

R23 is ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of
commit 10d627d, with an empty build folder, on cores 0 to 13. It built
level ``chimes`` from release 2.0's RTL to GDS with seal ring and fill,
started ``make production-test`` with eight jobs once the chip was
routed, ran the project's checks and then the whole sign-off. It took
2 h 57 min (09:54 to 12:51 UTC), and make ended with status 2, because
the production test failed on one check (section 3). The
layout to the routed database took 4 min, the GDS 7 min, the project's
checks 17 min and the sign-off 52 min (10:22 to 11:14 UTC). The
production test ran from 09:58 to 12:51, and its four whole-program
timed runs took most of it.

.. code-block:: text

   SIGNOFF OPEN chimes (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  the judge leaves clkbuf_leaf_222__016_/X sa1 undetected
   production test failed, see build/production/production_test.log

1 Sign-off
==========

Level ``chimes`` passed 28 checks, with electrical open on the ``tdo``
pad load alone (10.25 pF against 10 pF), which stands in signoff/pending.
The check lines and the open items are in runs/r23_signoff.txt.
``--record`` wrote the figures of level ``chimes`` to runs/signoff.csv and
left the rows of level ``chimes_eco1`` as run R20 wrote them. The layout
is the last one of run R22, rebuilt with the same figures.

.. table:: Release 2.0 against the baseline, level ``chimes`` of R15 and R17

   =================================== ================ ================
   Figure                              R15, R17         R23
   =================================== ================ ================
   Verdict                             OPEN, tdo        OPEN, tdo
   Checks passed                       28               28
   Setup, sign-off (setup_slack_ns)    0.111 ns         0.179 ns
   Hold, sign-off                      0.031 ns         0.034 ns
   Cells at synthesis (sign-off)       32,950           32,918
   Cell area                           756,258 um2      732,049 um2
   Hold cells                          1.39%            1.12%
   Scan wire                           2.05%            2.14%
   Utilization, detailed placement     52.5%            52.2%
   Power at the BIST run               44.37 mW         43.20 mW
   Static IR drop (VDD)                0.311%           0.302%
   Wire length                         4.419 m          4.287 m
   Coverage, lines and branches        96.7%, 94.5%     96.9%, 94.7%
   Mutants caught                      30/30, 19/20     30/30, 19/20
   DRC markers counted                 0                0
   Activ density                       36.92%           36.89%
   IDCODE (final netlist)              0x2CE3_1001      0x4CE3_1001
   =================================== ================ ================

R15 and R17 are release 1.1's RTL, whose synthesis has no safe-output
logic. The cell area fell by 24,000 um2 with the deeper clock tree of
fewer cells and fewer repair buffers on the shorter wires.

2 Project's checks
==================

Every check of ``make signoff`` passed. The floorplan check ran at global
and at detailed placement, and the clock check in every mode at both
corners.

.. code-block:: text

   PASS  strip-cut      359 nets on 656 tracks of Metal2 and Metal4 (157.8 um opening): 55%, at most 60%
   PASS  strip-cut      383 nets on 656 tracks of Metal2 and Metal4 (157.8 um opening): 58%, at most 60%
   PASS  func     slow   clk       4937 registers, insertion 1.778 to 2.596 ns, mean 2.066, skew 0.818, port registers within 0.249 of the mean (limit 0.300)
   PASS  func     fast   clk       4937 registers, insertion 0.731 to 1.083 ns, mean 0.870, skew 0.352, port registers within 0.078 of the mean (limit 0.300)
   PASS  shift    slow   clk       4937 registers, insertion 1.778 to 2.596 ns, mean 2.066, skew 0.818, port registers within 0.249 of the mean (limit 0.800)
   PASS  version field     0x4, stated 0x4, every tie within 20 um of its pair and the TAP
   PASS  groups         104 groups, 7 of them of the east column's mix, 14987 um2, 0 incomplete
   PASS  reach          49200 cells, 0 beyond 150 um of a group, farthest within it 130.8 um (remap23691)
   IDCODE after reset: 4ce31001, expected 4ce31001
   IDCODE after reset: 6ce31001, expected 4ce31001
   IDCODE PLANTED PASS: version bit 29 taken from its other tie was refused

The jtag and bist lines equal func's at each corner, and capture's equal
shift's. The reset tree, exception coverage, four-state reset, scan and
BIST simulations passed as in R15 (BIST 5,152 cycles).

3 Production test
=================

The production test of release 1.4 was built again for release 2.0's
final netlist. It failed on one check, ``make atpg-checkset-judged``:

.. code-block:: text

   FAIL  the judge leaves clkbuf_leaf_222__016_/X sa1 undetected
   make[2]: *** [tests/production/atpg.mk:148: atpg-checkset-judged] Error 1

The check set holds 40 faults that the test generator's patterns claim
(20 seen only through falling-edge cells). The judge, the fault
simulation of the whole program, detected 39. The fault it left is a
stuck-at-1 on the output of the clock-tree leaf ``clkbuf_leaf_222__016_``
(``sg13g2_buf_4``), which clocks nine voter flops without reset: six
slot registers of the second voter window and ``out_write_data[0:2]``.
The judge gives a flop whose clock never toggles an unknown value, so the
effect reaches only unknown strobes (excited, reached the state, reached
masked strobes), while the generator's capture frame assumes that the
chain was loaded before the capture. On silicon such a flop holds a
constant, which breaks its chain in the flush, but the judge cannot show
that with three values, and the generator's claim rests on a load that
cannot happen. Release 1.4's check set held no clock-tree fault. The
item stands in signoff/pending (``production.checkset-judged``). The
coverage below counts the judge's detections only, so the claim does not
raise it.

make stopped starting the production test's targets at that failure and
waited for the running ones. Run R24 is ``make -k production-test`` in
R23's checkout and build, from 12:56 UTC: it ran the targets that R23 had
not started, among them the coverage of the fresh sample, and it was
stopped at 13:02 UTC, because its four timed runs started again and could
not end within the session. The T1 check and the prover on the working
sample's detected faults therefore did not run on release 2.0 (section 7).

4 Test generator and program
============================

The generator started from release 1.3's program and targeted the whole
fault list of release 2.0's final netlist in 634 s on 6 threads. Its
figures are its own and count no detection toward coverage.

.. table:: Generator figures, R20 against R23

   ========================================== ============ ============
   Figure                                     R20          R23
   ========================================== ============ ============
   Faults in the list                         308,060      301,926
   Targeted by the SAT search                 60,742       59,353
   Detected (generator)                       243,833      238,908
   Untestable in capture (generator)          54,075       52,864
   Aborted                                    0            0
   Not targeted (clock pins of chain flops)   10,152       10,154
   Patterns kept                              863          822
   ========================================== ============ ============

The program keeps release 1.4's order. 100 of the 822 patterns equal a
voter pattern and are not applied again, so 722 follow the 100 voter
patterns, and 4 reset patterns follow them.

.. table:: Parts of the program

   ============ ================================== ========= ===========
   Part         Clocks                             Cycles    Time (us)
   ============ ================================== ========= ===========
   entry        ``tck`` 10 MHz                     22        2.20
   flush        scan 25 MHz                        1,272     50.88
   capture      scan 25 MHz                        524,249   20,969.96
   reset        scan 25 MHz                        3,216     128.64
   chip_reset   ``tck`` 10 MHz, ``clk`` 117.5 MHz  23        0.50
   bist         ``clk`` 117.5 MHz, ``tck``         6,408     54.54
                19.6 MHz
   functional   ``clk`` 117.5 MHz, ``spi_sck``     28,714    244.37
                23.5 MHz
   idcode       ``tck`` 10 MHz                     41        4.10
   total                                           563,945   21,455.20
   ============ ================================== ========= ===========

The good machine strobed 4,211,055 bits and left 381,888 capture unload
bits unknown (9.07%), all macro-fed, so the tester compares 3,834,479
bits. The STIL view's ``idcode`` pattern expects 0x4CE31001 on ``tdo``.

5 Coverage on the fresh sample
==============================

The fresh sample of release 2.0 (seed 0x5668EE93, 4,600 faults) was drawn
in this run from release 2.0's final netlist. The seed was drawn after
the layout froze, committed in 10d627d and used by no earlier run. The
fault simulation took 4,949 s on 4 threads, and the coverage report ran
in R24 on R23's results.

.. table:: Fresh samples, release 1.4 (R20) against release 2.0 (R23)

   ================================ ================ ================
   Figure                           R20              R23
   ================================ ================ ================
   Seed                             0x46523134       0x5668EE93
   Faults in the sample             4,600            4,600
   Detected                         4,295            4,314
   Untestable, certificate checked  150              137
   Testable                         4,450            4,463
   Coverage of testable faults      96.52%           96.66%
   One-sided 95% lower bound        96.03%           96.18%
   ================================ ================ ================

The target of 95% of testable faults is met: the bound allows 198
testable misses of 4,463, and there are 149. The first detections are
3,305 in the capture part, 700 in the flush, 108 in the functional part,
101 in the BIST, 92 in the reset patterns, 5 in the IDCODE read and 3 at
TAP entry.

.. table:: Undetected faults of the fresh sample

   ============ ======= ==============================================
   Class        Faults  Reason
   ============ ======= ==============================================
   untestable   137     tie cell holds the site (90), load only
                        antenna diodes (20) or open pins (15), solver
                        proof (11), output drives no load (1), each
                        certificate checked
   test-mode    84      no test under the scan capture conditions
                        (the generator's verdict)
   masked       65      effect reached only unknown strobes
   ============ ======= ==============================================

On the working sample (seed 0x5745524B) the program detected 1,875 of
2,000 faults in 2,617 s on 4 threads (R20: 1,853).

6 Checks
========

Each check below ran in R23, or in R24 where the row says so, and each
planted copy was refused.

.. table:: Checks of runs R23 and R24

   ============================================ ====================================================
   Check                                        Result
   ============================================ ====================================================
   ``production-chain-check``                   101,540 flop values, 0 mismatches; a description
                                                with two cells swapped refused
   ``production-stil-check``                    563,945 cycles agree; IDCODE expect 0x4CE31001;
                                                five planted copies refused
   ``production-voter-check``                   100 patterns release, fail a core or find no
                                                majority as loaded
   ``production-sim-zero``                      0 mismatches of 3,834,479 bits; the flipped program
                                                failed on its one bit, the tied SRAM address failed
                                                the functional part
   ``production-sim-slow``, ``-fast``           0 mismatches, 0 counted timing violations, in
                                                6,003 s and 5,663 s; the flipped bit failed at the
                                                slow corner and the lengthened path failed
   ``production-sdf-entries``                   48 unapplied entries, each a listed bond-pad load
   ``production-program-times``                 passed; the planted ``spi_mosi`` time refused
   ``production-sync-stages``                   the five first stages equal the committed list
   ``production-bist-edges``                    no enabled macro edge next to a ``BIST_EN`` change
   ``production-macro-directed``                244 stand-in bits agree with the kit's model
   ``production-macro-faults``                  drivers found by pin; five of six planted faults
                                                detected, the byte-mask driver stuck at 1 not
                                                (pending); the derived control fault
                                                ``spare_0_buf_0/A sa1`` refused
   ``atpg-frames-check``, ``atpg-hold-check``   passed, planted copies refused
   ``atpg-checkset-judged``                     **failed**, section 3; planted cube refused
   ``production-coverage`` (R24)                lower bound 96.18%, section 5
   ``production-untestable-planted`` (R24)      passed
   ``production-seed-check``                    0x5668EE93 none of the three seeds drawn before;
                                                release 1.4's seed refused
   ============================================ ====================================================

7 Not run or not counted
========================

- ``production-t1-check`` did not run: make stopped before it in R23,
  and R24, which started the timed simulations that it reads again, was
  stopped before they ended. Its planted copy ran and was refused. The
  zero-delay and timed runs compared every known bit with no mismatch.
- ``production-untestable-detected`` (the prover on the working sample's
  1,875 detected faults) did not finish in R24.
- ``atpg-checkset-judged`` failed (section 3), so R23 did not print
  PRODUCTION TEST PASS.
- The rows of level ``chimes_eco1`` in runs/signoff.csv are R20's; no
  configuration reads them now.
