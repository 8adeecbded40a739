.. ============================================================================
.. r20_release.rst      Release 1.4 sign-off and production test run
.. ============================================================================

================
R20 Release 1.4
================

R20 is ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of
commit b560f37, with an empty build folder, on cores 0 to 13. It built
release 1.1 to GDS (level ``chimes``) and the ECO of release 1.2 on that
database (level ``chimes_eco1``), ran the project's checks on both, and
then both whole sign-offs, while ``make production-test`` ran beside them
on the ECO level's final database with eight jobs. It took 3 h 29 min
(03:18 to 06:47 UTC), and make ended with status 0. The builds and the
project's checks took 50 min (03:18 to 04:08 UTC), the two sign-offs 43
and 53 min, and the production test 2 h 39 min from 04:08, beside them
and after them; its four whole-program timed runs took most of it.

Release 1.4 has the silicon of release 1.2. The generator's pattern file
and the program's stimulus equal those of the working build of run R19,
at commit 879ff1a, byte for byte.

.. code-block:: text

   SIGNOFF OPEN chimes (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN chimes_eco1 (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record
   PRODUCTION TEST PASS

1 Sign-off
==========

Both levels ended as in runs R15 and R17, with the same checks passed and
electrical open on the ``tdo`` pad load alone (10.25 pF against 10 pF),
which stands in signoff/pending for both levels. The figures that
``--record`` wrote to runs/signoff.csv equal R17's, so the file did not
change: setup slack 0.111 ns, hold slack 0.031 ns, 44.37 mW, static IR
drop 0.311% and 756,258 um2 of cells at level ``chimes_eco1``. The check
lines and the open items are in runs/r20_signoff.txt.

2 Test generator
================

``make atpg-patterns`` started from release 1.3's program (100 voter and
128 random patterns, rebuilt in ``build/production/base``) and targeted
the whole fault list of the ECO level's final netlist. It took 488 s on 6
threads. The figures are the generator's own, in its single-capture
frame, and count no detection toward coverage.

.. table:: Generator figures

   ========================================== ===========
   Figure                                     Value
   ========================================== ===========
   Faults in the list                         308,060
   Targeted by the SAT search                 60,742
   Test cubes found                           6,667
   Detected (generator)                       243,833 (79.15%)
   Untestable in capture (generator)          54,075
   Aborted at 10,000 conflicts                0
   Not targeted (clock pins of chain flops)   10,152
   Release 1.3 patterns offered and kept      228, 126
   Patterns kept                              863
   Capture part (generator's count)           550,366 cycles, 22.01 ms
   ========================================== ===========

The generator's untestable-in-capture verdicts carry no certificate and
leave no fault out of the testable count. Its detections by the first
patterns kept still grow at the end of the list (239,207 at 400 patterns,
242,232 at 600, 243,618 at 800 and 243,833 at 863), so no pattern was cut.

3 Program
=========

The program keeps release 1.3's order. Its capture part applies the 100
voter patterns and then the generator's patterns, of which 99 equal a
voter pattern and are not applied again, so 764 follow. Every pattern has
one capture edge. There are 4 reset patterns.

.. table:: Parts of the program

   ============ ================================== ========= ===========
   Part         Clocks                             Cycles    Time (us)
   ============ ================================== ========= ===========
   entry        ``tck`` 10 MHz                     22        2.20
   flush        scan 25 MHz                        1,272     50.88
   capture      scan 25 MHz                        551,003   22,040.12
   reset        scan 25 MHz                        3,216     128.64
   chip_reset   ``tck`` 10 MHz, ``clk`` 117.5 MHz  23        0.50
   bist         ``clk`` 117.5 MHz, ``tck``         6,408     54.54
                19.6 MHz
   functional   ``clk`` 117.5 MHz, ``spi_sck``     28,714    244.37
                23.5 MHz
   idcode       ``tck`` 10 MHz                     41        4.10
   total                                           590,699   22,525.36
   ============ ================================== ========= ===========

The good machine took 1,195 s on one thread. It strobed 4,424,303 bits
and left 401,952 capture unload bits unknown (9.09%), all of them
macro-fed. The masks are bit by bit, so 95,712 known unload bits of the
576 macro-fed flops are compared, and the tester compares 4,027,664 bits
in all (release 1.3: 1,056,596).

4 Coverage on the fresh sample
==============================

The fresh sample of release 1.4 (seed 0x46523134, 4,600 faults) was drawn
in this run, after the patterns were frozen in commit b560f37, and had
not been used before. The whole program's fault simulation took 86 min
(5,175 s) on 4 threads. The prover ran on the 305 undetected faults and
its checker confirmed all 150 certificates that it wrote.

.. table:: Fresh samples, release 1.3 (R17) against release 1.4 (R20)

   ================================ ================ ================
   Figure                           R17              R20
   ================================ ================ ================
   Seed                             0x46524553       0x46523134
   Faults in the sample             4,600            4,600
   Detected                         3,769            4,295
   Untestable, certificate checked  80 (rules)       150
   Testable                         4,520            4,450
   Coverage of testable faults      83.38%           96.52%
   One-sided 95% lower bound        82.45%           96.03%
   ================================ ================ ================

The target of 95% of testable faults is met: the bound allows 198
testable misses of 4,450, and there are 155. The coverage report printed
``COVERAGE PASS: lower bound 96.03%``. The traced working sample gave
96.69% and a bound of 96.21% in run R19, on a program whose voter
patterns' loads differed in 253 lines.

.. table:: First detection by part

   ============ ==========
   Part         Detected
   ============ ==========
   entry        3
   flush        666
   capture      3,338
   reset        94
   chip_reset   2
   bist         70
   functional   118
   idcode       4
   ============ ==========

.. table:: Undetected faults of the fresh sample

   ============ ======= ============================================== ==================================
   Class        Faults  Reason                                         Example
   ============ ======= ============================================== ==================================
   untestable   150     tie cell holds the site (105), load only       ``rebuffer1897/X`` sa1,
                        antenna diodes (19) or open pins (12), output  ``spare_14_mux2_0/A0`` sa1,
                        drives no load (1), solver proof (13), each    ``remap17383/A`` sa0
                        certificate checked
   test-mode    92      no test under the scan capture conditions      ``fanout29768/A`` sa0,
                        (the generator's verdict), testable otherwise  ``eco_hold_shift_040309/A`` sa0
   masked       63      effect reached only unknown strobes            ``clkbuf_7_42__f__016_/A`` sa1
   ============ ======= ============================================== ==================================

No miss fell into the aborted, test-only, macro or other class. Masked
faults are 1.4% of the sample and 41% of the testable misses. Of the 150
certified faults, 63 are also untestable by release 1.3's rules (input
tied to the stuck value 17, tie-high output 23, tie-low output 22, output
without load 1), and 87 lie beyond those rules.

On the working sample (seed 0x5745524B), the program detected 1,853 of
2,000 faults in 49 min on 4 threads, and the prover called none of them
untestable (``make production-untestable-detected``).

5 Checks
========

Every check below ran in the production test of R20 on the program of
section 3, and each planted copy was refused.

.. table:: Checks of run R20

   ============================================ ====================================================
   Check                                        Result
   ============================================ ====================================================
   ``production-chain-check``                   101,520 flop values in 20 loads, 0 mismatches;
                                                a description with two cells swapped refused
   ``production-stil-check``                    590,699 cycles agree in drive events, expected
                                                values and strobe times; four planted copies
                                                refused
   ``production-t1-check``                      masks equal the good run's 401,952 unknown bits;
                                                95,712 macro-fed unload bits compared and matched
                                                in the zero-delay, slow and fast runs; a compared
                                                unknown bit refused
   ``production-voter-check``                   100 patterns release, fail a core or find no
                                                majority as loaded
   ``production-sim-zero``                      0 mismatches of 4,027,664 bits; the flipped
                                                program failed on its one bit, and the tied SRAM
                                                address failed the functional part
   ``production-sim-slow``, ``-fast``           section 6
   ``production-sdf-entries``                   48 unapplied entries, each a listed bond-pad load,
                                                at both corners; one more entry, and a list
                                                without the bond pads, refused
   ``production-program-times``                 input and strobe times against the scan modes'
                                                delays as in run R18; ``spi_mosi`` 1 ns before the
                                                capturing fall refused
   ``production-macro-directed``                244 known stand-in bits agree with the kit's
                                                models, 124 claims hold in 8 cases; 5 stand-ins
                                                each without one rule refused
   ``production-bist-edges``                    no enabled macro edge within one cycle of a
                                                ``BIST_EN`` change; held copy passed, turned copy
                                                refused
   ``atpg-frames-check``                        every net of 64 patterns has the fault
                                                simulator's level after the fall and after the
                                                rise; a frame without the fall refused (954,392
                                                levels differ)
   ``atpg-hold-check``                          all 863 patterns load the held levels into 6
                                                chain cells; a pattern that turns
                                                ``bist_active`` over refused
   ``atpg-checkset-judged``                     the judge detects all 40 faults of the check set,
                                                20 of them through falling-edge cells; the planted
                                                fault left undetected, refused
   ``production-untestable-detected``           none of the working sample's 1,853 detected
                                                faults called untestable
   ``production-untestable-planted``            3 reconnected cones, forged certificates and a
                                                certified fault passed off as detected refused
   ``production-coverage``                      section 4
   ============================================ ====================================================

6 Timed runs
============

The whole program ran on the final netlist with the SDF of each corner,
timing checks on, with only the five listed synchronizer first stages
exempt. Each corner applied every cell, IOPATH and timing-check entry of
its SDF and all interconnect entries but the 48 listed bond-pad loads.

.. table:: Timed runs of the whole program

   ======================= ============== ==============
   Figure                  Slow           Fast
   ======================= ============== ==============
   Bits compared           4,027,664      4,027,664
   Mismatches              0              0
   Counted violations      0              0
   Listed start-up check   none           1 (``tdo`` register setup at 0.93 ns, before the
                                          nets settle at 25 ns)
   Run time, one thread    6,373 s        6,138 s
   ======================= ============== ==============

The planted timed runs failed as they must: at the slow corner a program
with one flipped expected bit failed on that bit alone with no
violation, and 40 ns added to the scan path into
``u_core.u_voter.g_window[2].u_window.slot[0][0]`` (chain 3, position
300) gave 206,655 mismatches, 177,943 of them at ``out_port[3]``.

7 On the way
============

A first start from commit bc90b0b was stopped by its own process group
after about a minute, while it synthesized, because with three production
jobs the four whole-program timed runs (about 100 min each) would have
run one after another and the run would have ended past the session.
Commit b560f37 gives the production test eight jobs, and R20 started
from it on an empty build folder. Nothing failed in R20.

8 Not run
=========

The planted faults on a data-SRAM data-input driver, an address bit and a
byte enable (findings U1 and U3) were not part of R20: they were fault
simulated afterwards on R20's build, as run R21 (runs/r21_macro_faults.rst).
The generator still writes no pattern with several capture edges.
