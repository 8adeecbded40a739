.. ============================================================================
.. r26_release.rst      Release 2.0 sign-off and production test run
.. ============================================================================

================
R26 Release 2.0
================

R26 is ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of
commit b3f10c4, with an empty build folder. It built level ``chimes``
from release 2.0's RTL to GDS with seal ring and fill, started ``make
production-test`` with eight jobs once the chip was routed, ran the
project's checks and then the whole sign-off. It took 2 h 38 min (13:44
to 16:22 UTC) and make ended with status 0. The layout to the routed
database took 4 min (to 13:48), the GDS 7 min (to 13:55), the project's
checks about 14 min and the sign-off 44 min (to 14:53). The production
test ran from 13:48 to 16:22, and its four whole-program timed runs took
most of it.

Commit b3f10c4 differs from R23's release commit 10d627d in the test
generator (commit 55a681b, run R25) and in the fresh seed. RTL,
constraints and flow are R23's, and the final netlist, the DEF and the
chain description of R26 equal R23's byte for byte. The GDS differs in
its header's date alone (its view checksum differs for that reason).

.. code-block:: text

   SIGNOFF OPEN chimes (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   PRODUCTION TEST PASS

1 Sign-off
==========

Level ``chimes`` passed 28 checks, with electrical open on the ``tdo``
pad load alone (10.25 pF against 10 pF), which stands in signoff/pending.
The check lines and the open items are in runs/r26_signoff.txt. The 18
figures that ``--record`` wrote equal R23's, so runs/signoff.csv is
unchanged; the rows of level ``chimes_eco1`` in it stay as run R20 wrote
them.

.. table:: Release 2.0 against the baseline, level ``chimes`` of R15 and R17

   =================================== ================ ================
   Figure                              R15, R17         R23, R26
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

The differences from R15 and R17 are explained in run record R23
(section 1) and the clock tree's in run record R22 (section 5).

2 Project's checks
==================

Every check of ``make signoff`` passed, with the figures of R23: the
floorplan check at global placement (strip cut 359 nets, 55%) and at
detailed placement (383 nets, 58%, against at most 60% of 656 tracks),
the clock check in every mode at both corners (port registers of ``clk``
within 0.249 ns of the mean insertion at the slow corner and 0.078 ns at
the fast corner, against 0.300 ns), the version field 0x4 on its tie
pairs, 104 spare groups with 0 cells beyond 150 um, 8 chains of 634 and
635 flops with one lockup latch, scan wire 2.14% and hold buffers 1.12%.
The IDCODE simulation read 0x4CE31001, and its copy with version bit 29
taken from its other tie read 0x6CE31001 and was refused.

3 Test generator and check set
==============================

The generator repeated run R25 exactly (same patterns and check set):
14,842 faults on the clock paths of chain cells left to the flush, 812
patterns kept, in 434 s on 6 threads. The judge detected all 40 faults
of the check set on the whole program (37 in the capture part, 3 in the
flush), and the planted fault, proved untestable in capture, stayed
undetected. ``production.checkset-judged`` has left signoff/pending.

4 Program
=========

The program keeps release 1.4's order. 100 of the generator's 812
patterns equal a voter pattern and are not applied again, so 712 follow
the 100 voter patterns, and 4 reset patterns follow them.

.. table:: Parts of the program

   ============ ================================== ========= ===========
   Part         Clocks                             Cycles    Time (us)
   ============ ================================== ========= ===========
   entry        ``tck`` 10 MHz                     22        2.20
   flush        scan 25 MHz                        1,272     50.88
   capture      scan 25 MHz                        517,879   20,715.16
   reset        scan 25 MHz                        3,216     128.64
   chip_reset   ``tck`` 10 MHz, ``clk`` 117.5 MHz  23        0.50
   bist         ``clk`` 117.5 MHz, ``tck``         6,408     54.54
                19.6 MHz
   functional   ``clk`` 117.5 MHz, ``spi_sck``     28,714    244.37
                23.5 MHz
   idcode       ``tck`` 10 MHz                     41        4.10
   total                                           557,575   21,200.40
   ============ ================================== ========= ===========

The good machine strobed 4,160,075 capture and reset bits and left
377,504 capture unload bits unknown (9.07% of the program's compared and
masked bits), all macro-fed, so the tester compares 3,787,883 bits. The
STIL view's ``idcode`` pattern expects 0x4CE31001 on ``tdo``.

5 Coverage on the fresh sample
==============================

The fresh sample (seed 0xA475FB86, 4,600 faults) was drawn in this run
from release 2.0's final netlist. The seed was drawn after the layout
froze and after the generator's change, committed in b3f10c4 and used by
no earlier run. The fault simulation took 4,273 s on 4 threads.

.. table:: Fresh samples, release 2.0: R23 (seed 0x5668EE93) and R26

   ================================ ================ ================
   Figure                           R23              R26
   ================================ ================ ================
   Seed                             0x5668EE93       0xA475FB86
   Program                          822 patterns     812 patterns
   Faults in the sample             4,600            4,600
   Detected                         4,314            4,316
   Untestable, certificate checked  137              138
   Testable                         4,463            4,462
   Coverage of testable faults      96.66%           96.73%
   One-sided 95% lower bound        96.18%           96.26%
   ================================ ================ ================

The target of 95% of testable faults is met: the bound allows 198
testable misses of 4,462, and there are 146. The first detections are
3,373 in the capture part, 676 in the flush, 90 in the functional part,
86 in the reset patterns, 80 in the BIST, 10 in the IDCODE read and 1 in
the chip reset.

.. table:: Undetected faults of the fresh sample

   ============ ======= ==============================================
   Class        Faults  Reason
   ============ ======= ==============================================
   untestable   138     tie cell holds the site (91), load only open
                        pins (19) or antenna diodes (18), solver proof
                        (10), each certificate checked
   test-mode    86      no test under the scan capture conditions
                        (the generator's verdict)
   masked       59      effect reached only unknown strobes
   other        1       not targeted by the generator, reached a flop,
                        never a strobe
   ============ ======= ==============================================

The 59 masked faults are all on clock paths of chain flops: the clock
pins of 47 flops without reset in the RTL and of one spare flop, and 11
pins of clock-tree buffers. The judge gives such a flop, never clocked,
an unknown value (run record R25, section 4). The one fault of class
other is ``scan_lockup_6_1/GATE_N sa0``: the generator now leaves both
stuck values of a lockup latch's enable to the flush, although the latch
stuck open still shifts; R23's generator had found that fault untestable
in capture, which the report classes as test-mode.

On the working sample (seed 0x5745524B) the program detected 1,875 of
2,000 faults in 2,289 s on 4 threads, as in R23, and the prover called
none of the 1,875 untestable.

6 Checks
========

Each check below ran in R26, and each planted copy was refused.

.. table:: Checks of run R26

   ============================================ ====================================================
   Check                                        Result
   ============================================ ====================================================
   ``production-chain-check``                   101,540 flop values, 0 mismatches; a description
                                                with two cells swapped refused
   ``production-stil-check``                    557,575 cycles agree; IDCODE expect 0x4CE31001;
                                                five planted copies refused
   ``production-voter-check``                   100 patterns release, fail a core or find no
                                                majority as loaded
   ``production-sim-zero``                      0 mismatches of 3,787,883 bits; the flipped program
                                                failed on its one bit, the tied SRAM address failed
                                                the functional part
   ``production-sim-slow``, ``-fast``           0 mismatches, 0 counted timing violations, in
                                                5,564 s and 5,233 s; the flipped bit failed at the
                                                slow corner and the lengthened path failed
   ``production-t1-check``                      the masks are the good run's 377,504 unknown unload
                                                bits; 90,208 bits of the 576 macro-fed flops
                                                compared and matched in the three runs
   ``production-sdf-entries``                   48 unapplied entries, each a listed bond-pad load
   ``production-program-times``                 passed; the planted ``spi_mosi`` time refused
   ``production-sync-stages``                   the first stages equal the committed list
   ``production-bist-edges``                    no enabled macro edge next to a ``BIST_EN`` change
   ``production-macro-directed``                244 stand-in bits agree with the kit's model
   ``production-macro-faults``                  drivers found by pin; five of six planted faults
                                                detected, the byte-mask driver stuck at 1 not
                                                (pending); the derived control fault
                                                ``spare_0_buf_0/A sa1`` refused
   ``atpg-frames-check``, ``atpg-hold-check``   passed, planted copies refused
   ``atpg-checkset-judged``                     40 of 40 detected; planted fault refused
   ``production-coverage``                      lower bound 96.26%, section 5
   ``production-untestable-detected``           none of the working sample's 1,875 detected faults
                                                called untestable
   ``production-untestable-planted``            passed
   ``production-seed-check``                    0xA475FB86 none of the four seeds drawn before;
                                                R23's seed refused
   ============================================ ====================================================

7 Views
=======

``make views`` passed on R26's database (18 files). The checksums equal
those of R23's views except the GDS (header date) and the STIL file (the
program of 812 patterns). The README's layout pictures, drawn again from
R26's DEF, equal the committed ones byte for byte.

8 Not run or not counted
========================

- The 59 masked faults and the lockup latch's enable (section 5) count
  against coverage; a split on the power-up value of a flop that is
  never clocked would class most of them, and the generator's walk could
  keep the latch's open stuck value as a target. Neither was done.
- The rows of level ``chimes_eco1`` in runs/signoff.csv are R20's; no
  configuration reads them now.
