.. ============================================================================
.. r19_integration.rst      Release 1.4 program on the working build
.. ============================================================================

========================================
R19: release 1.4 program, working build
========================================

Run R19 built the release 1.4 program with the test generator on the
ECO level's final database of the working build and ran the production
checks on it, to find what fails before the release run. It is not a
release run. The working build was rebuilt from main at dfe52f2 on a
replaced machine (``make eco-gds``, 16 min on 8 threads). The generator
and the traced sample's program ran from main at commit ef6c88d, and the
program of sections 2 and 3, whose voter patterns hold ``bist_active``,
from commit 7c40be0. The fresh sample (seed 0x46523134) was not used,
because it is kept for the release run.

1 Test generator
================

``make atpg-patterns`` started from release 1.3's program (100 voter and
128 random patterns, built in ``build/production/base``), whose capture
frames the fault simulator wrote, and targeted the whole fault list. It
took 583 s on 6 threads. The figures below are the generator's own, in its
single-capture frame, and count no detection toward coverage.

.. table:: Generator figures

   ========================================== ===========
   Figure                                     Value
   ========================================== ===========
   Faults in the list                         308,060
   Targeted by the SAT search                 60,742
   Test cubes found                           6,667
   Detected (generator)                       243,833
   Untestable in capture (generator)          54,075
   Aborted at 10,000 conflicts                0
   Not targeted (clock pins of chain flops)   10,152
   Release 1.3 patterns offered and kept      228, 126
   Patterns kept                              863
   Capture part                               550,366 cycles, 22.01 ms
   ========================================== ===========

The generator's detections by the first patterns kept show that the tail
still pays at this coverage, so no pattern was cut.

.. table:: Generator's detections by patterns kept

   ========= ========== ========== ============
   Patterns  Detected   Of list    Tester time
   ========= ========== ========== ============
   50        198,500    64.44%     1.30 ms
   100       219,638    71.30%     2.57 ms
   200       230,838    74.93%     5.12 ms
   400       239,207    77.65%     10.22 ms
   863       243,833    79.15%     22.01 ms
   ========= ========== ========== ============

The pattern count stayed above the 400 that was aimed at. Most clashes
between cubes come from a few state bits (``read_half`` of the three
instruction SRAM wrappers, then ``memory_input`` and ``writeback_rd``),
and waiting for twice as many cubes before each fill or trying four
patterns for each cube gave no fewer patterns.

2 Program
=========

The program keeps release 1.3's order with the 100 voter patterns, then
the generator's 863 patterns, each with one capture edge. It has 653,762
cycles and 25.05 ms of tester time, of which 614,066 cycles and 24.56 ms
are the capture part.

.. table:: Parts of the program

   ============ ========= ===========
   Part         Cycles    Time (us)
   ============ ========= ===========
   entry        22        2.20
   flush        1,272     50.88
   capture      614,066   24,562.64
   reset        3,216     128.64
   chip_reset   23        0.50
   bist         6,408     54.54
   functional   28,714    244.37
   idcode       41        4.10
   total        653,762   25,047.88
   ============ ========= ===========

The good machine took 27 min on one thread. It compared 4,485,899 bits and
left 448,320 capture unload bits unknown (9.10% of the strobes), all of
them macro-fed. Masks are now bit by bit, so 106,368 known unload bits of
the 576 macro-fed flops are compared, where release 1.3 masked them.

3 Checks
========

Each check below ran on the program of section 2 unless the row says
otherwise, and each planted copy was refused.

.. table:: Checks of run R19

   ============================================ ====================================================
   Check                                        Result
   ============================================ ====================================================
   ``atpg-frames-check``                        every net of 64 patterns equal after the fall and
                                                after the rise; planted frame without the fall
                                                refused (954,392 levels differ)
   ``atpg-hold-check``                          863 patterns hold 6 chain cells; planted pattern
                                                refused
   ``production-t1-masks``                      masks equal the good run's 448,320 unknown bits,
                                                106,368 macro-fed bits compared
   ``production-stil-check``                    653,762 cycles agree; four planted copies refused
   ``production-voter-check``                   100 patterns decide as loaded
   ``production-macro-directed``                244 known bits agree with the kit's models, 124
                                                claims hold in 8 cases; 5 planted stand-ins refused
   ``production-sim-zero``                      0 mismatches
   ``production-bist-edges``                    no enabled macro edge next to a ``BIST_EN``
                                                change; held copy passed, turned copy refused
   ``atpg-checkset-judged``                     40 claimed faults, 20 of them in the falling-edge
                                                cones, detected by the whole program's fault
                                                simulation; planted fault left undetected, refused
   ``production-untestable-detected``           on the traced run's program, none of the working
                                                sample's 1,853 detected faults called untestable
                                                (196 s)
   ``production-sim-slow-pieces``, ``-fast``    two pieces a corner, cut at a scan load: 0
                                                mismatches of 4,485,899 bits and no counted
                                                violation at each corner, 48 listed SDF entries
                                                unapplied; the same on an earlier program of
                                                this run (commit 42d4ebf, 659,495 cycles)
   ============================================ ====================================================

4 Coverage on the traced sample
===============================

The traced sample (seed 0x46524553, release 1.3's fresh sample and now a
working sample) was fault simulated over the whole program, and the
prover, its checker and the coverage report then ran on its misses
(``make production-coverage-traced`` with the generator's status file).
This program was the one before the voter patterns' hold (section 5),
whose loads differ from section 2's in 253 lines of the voter patterns.
The fault simulation took 45 min on 8 threads.

.. table:: Traced sample, release 1.3 (R17) against R19

   ================================ ================ ================
   Figure                           R17              R19
   ================================ ================ ================
   Faults in the sample             4,600            4,600
   Detected                         3,769            4,288
   Untestable, certificate checked  80 (rules)       165
   Coverage of testable faults      83.38%           96.69%
   One-sided 95% lower bound        82.45%           96.21%
   ================================ ================ ================

The traced sample meets the target, with 147 testable misses against the
197 that the bound allows. The fresh sample of the release run decides
it. Capture detects 3,299 faults first, the flush 710, the functional
part 124, the reset patterns 78, the BIST 70 and the IDCODE read 6.

.. table:: Undetected faults of the traced sample

   ============ ======= ============================================== ==================================
   Class        Faults  Reason                                         Example
   ============ ======= ============================================== ==================================
   untestable   165     tie cell holds the site (114), load only       ``remap20260/B1`` sa0
                        antenna diodes (26) or open pins (10), solver
                        proof (15), each certificate checked
   test-mode    77      no test under the scan capture conditions      ``fanout13915/X`` sa1
                        (the generator's verdict), testable otherwise
   masked       70      effect reached only unknown strobes            ``clkbuf_7_50__f__016_/X`` sa0
   ============ ======= ============================================== ==================================

No miss fell into the aborted, test-only, macro or other class. R17's 70
random-resistant faults that release 1.3 did not count as untestable are
settled by 36 cone and 34 constant certificates, and all 80 that its
rules counted are certified too.

5 Failures on the way
=====================

- After the stand-in that keeps written words was merged, the frame check
  failed on 4,572 levels after the rise of 4 of 64 patterns: the
  generator left a macro's read unknown where the stand-in reads through
  the port's own write. The generator now follows the stand-in at the
  capture edges, including the clearing after a ``BIST_EN`` change, and
  the check passes on all 228 patterns of release 1.3.
- Release 1.3's program fails the ``BIST_EN`` scan, with 799 enabled
  capture edges in 95 patterns, because random fill turns ``bist_active``
  over at the last shift edge. The generator's patterns hold it, but a
  first program of this run still failed with 380 edges, all in the voter
  patterns, which generate.py fills itself. The voter patterns now load
  the same held cells.
- The generator keeps 99 of release 1.3's voter patterns, which the
  program applies first anyway, so the program of section 2 applies them
  twice. Since commit 879ff1a a generator pattern equal to a voter
  pattern is not applied again, and the capture part has 551,003 cycles
  (590,699 in all, 22.53 ms). On that program the zero-delay run, the STIL
  check, the masks, the voter check and the ``BIST_EN`` scan passed
  again (4,027,664 compared bits, 401,952 masked).
- The first check set was judged 38 of 40: both misses were stuck clock
  pins of chain flops without a reset, which the fault simulator leaves
  unknown. Such faults are no longer targeted.

6 Not run
=========

The fresh sample, the two sign-offs, whole-program timed runs and with
them ``production-t1-check``, the planted timed and tied-address runs,
the chain-description check, and the planted SRAM faults of findings U1
and U3, which need patterns with several capture edges that the
generator does not yet write. The release run makes all of these but the
last.
