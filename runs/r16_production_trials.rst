.. ============================================================================
.. r16_production_trials.rst      Production test trials on release 1.2
.. ============================================================================

=====================================================
R16: production test trials on release 1.2's database
=====================================================

Run R16 collects the production test runs made while the release 1.3
program was built, on the ECO level's final database of the working build
(the same layout as run R15). It is not a release run. The program of the
release, with 128 random capture patterns, went through its whole
production test in run R17, the release run (runs/r17_release.rst).

1 Program runs
==============

The trial program had 100 voter patterns and 8 random capture patterns,
109,127 cycles and 3.26 ms of tester time. Its expected values came from
the fault simulator's good machine. The kit-model simulations of the
final netlist gave the results below.

.. table:: Simulations of the trial program

   ============================== ======================================= ===========
   Run                            Result                                  Time
   ============================== ======================================= ===========
   Zero delay                     0 mismatches in 525,756 compared bits   14 s
   SDF, slow corner               0 mismatches, 0 timing violations       658 s
   SDF, fast corner               0 mismatches, 0 timing violations       621 s
   Chain description (T5)         101,520 flop values, 0 mismatches       2.7 s
   STIL agreement                 109,127 cycles agree                    about 1 min
   ============================== ======================================= ===========

Each check failed on its planted input: one expected bit flipped (1
mismatch, at zero delay and at the slow corner), a scan wire of chain 3
lengthened by 40 ns (22,751 mismatches), ``A_ADDR[3]`` of core 1's data
SRAM tied low (9 mismatches, all in the functional part, finding T2), and
two cells of chain 3 swapped in the description (4 mismatches).

With the scan inputs driven at 0 ns, chain 6 needed 635 load cycles for
634 flops and ``scan_en`` missed setup at 10 scan-enable pins at the slow
corner (32 violations in the timed run). Both went away once the program
drove the scan inputs 10 ns after the rising edge.

2 Coverage trials
=================

The fault list has 308,060 stuck-at faults on 154,030 pins of 47,459
standard cells. On a 4,600-fault sample, 78.6% were detected by the
trial program (flush 672, capture 1,702, functional 1,034, BIST 119,
reset 75, others 14) in 8 min 26 s on 8 threads, and 80.9% by a
178,558-cycle trial. On the 2,000-fault working sample, the capture part
left 856 faults undetected after 64 random patterns, 826 after 128 and
804 after 256, so the program stops at 128. Most undetected faults are
excited but never reach a flip-flop. The target of 95% is not met, and
signoff/pending lists it as ``production.coverage``. On the fresh sample
the frozen 128-pattern program detected 83.38% of the testable faults,
with a one-sided 95% lower bound of 82.45% (3,769 of 4,520), measured in
a helper build of the same program, not in a release run.

3 Sign-off
==========

A dry run of ``make -n signoff`` in the working tree executed the
sign-off recipe, because it calls make recursively. Both levels were
signed off from the working build, not from a clean checkout. ``chimes``
ended SIGNOFF OPEN with 29 checks passed, 4 not applicable and electrical
open on the ``tdo`` pad load. ``chimes_eco1`` ended SIGNOFF OPEN with 30
passed, 3 not applicable and the same open item. Setup slack was
0.111 ns, hold 0.031 ns, power 44.37 mW and IR drop 0.311%, as in run
R15.
