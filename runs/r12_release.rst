.. ============================================================================
.. r12_release.rst      Release 1.1 sign-off run
.. ============================================================================

======================
R12 Release 1.1
======================

R12 is ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of
commit c60d0b4. Its first pass built the flow and the GDS and stopped at
the floorplan check, because the memory-strip cut, then listed in
signoff/pending, passed at detailed placement (391 nets). Commit e26fd59
let that open item name global placement alone, and ``make signoff`` was
started again in the same checkout. Every stage was reused by its content
key, the project's own checks all passed, and sign-off ended
**SIGNOFF OPEN**: 28 checks passed and electrical failed on the ``tdo``
pad alone, which stands in signoff/pending.

1 Figures
=========

The figures of sign-off and of the project's checks are compared with
release 1.0 below.

.. table:: R06 against R12

   ================================== ======================= =======================
   Figure                             R06 (release 1.0)       R12 (release 1.1)
   ================================== ======================= =======================
   Verdict                            SIGNOFF OPEN, tdo       SIGNOFF OPEN, tdo
   Setup, sign-off (setup_slack_ns)   0 (borrowing latch)     0.135 ns
   Hold, sign-off                     0.026 ns                0.046 ns
   Cells at synthesis                 32,869                  32,950
   Cell area                          711,707 um2             746,370 um2
   Hold cells                         1.19%                   0.99%
   Scan chains                        621 to 622 flops        634 to 635 flops
   Shift cycles of chain 6            620 for 621 flops       634 for 634 flops
   Scan wire                          1.96%                   2.06%
   Memory-strip cut, detail place     391 of 656 (59.6%)      391 of 656 (59.6%)
   Smallest space between macros      0 (rows 0 and 1)        3.78 um
   Raw DRC markers in macro gaps      1,942 M2.b, 388 NW.b1   none
   Reset stages to a pin              4 to 34                 9
   Reset insertion, slow              0.685 to 5.633 ns       1.543 to 2.085 ns
   Spare groups                       none                    104 (936 cells)
   IDCODE, final netlist              0x1CE3_1001             0x2CE3_1001
   Power, BIST run                    44.05 mW                45.08 mW
   IR drop                            0.268%                  0.306%
   Coverage, lines and branches       96.4%, 94.1%            96.4%, 94.1%
   Mutants caught                     29 of 30, 19 of 20      29 of 30, 19 of 20
   Reintegration (bench)              1,050 cycles            1,050 cycles
   DRC markers counted                0                       0
   ================================== ======================= =======================

Sign-off's setup figure is no longer zero because the chain no longer
passes a latch that borrows in func mode. The worst end that is no latch
was 0.083 ns in R06.

2 Raw DRC output at the macros
==============================

``make drc-macro-edges`` read the raw deck output of R12 against the
final DEF. No marker lies in any of the five gaps of 50 um or less
between macros, nor at a macro edge. The 1,106 markers that remain are
the kit's recommended Pad.fR rule (7.0 um of metal leaving a bond pad),
658 on Metal2 and 80 to 128 on each layer above, all beside the bond
pads, where the kit's pad cells carry only a 3 um band of metal at that
edge. The project draws no metal there (run R11).

3 The release commit
====================

CI's early sign-off run, on global placement before the chains are
stitched, refused the bound of the ``in_port`` path into the ``spi_sck``
segment, which covers no path there. Commit 0390ed1 applies the bound only
once the lockup latches exist. The scan stitch reads the constraints
before it makes the latches, so its repair ran without the bound, and the
rebuilt database differs from R12's from the scan stitch on. Sign-off's
slack, electrical, crossings, constrained, exceptions, sdc and clocks
checks on that rebuild (run R13) passed as in R12, with setup 0.111 ns and
hold 0.031 ns, and electrical open on ``tdo`` alone. Its GDS, DRC, LVS and
the other checks were not run. CI passed on that commit.

4 Not checked
=============

The whole sign-off was not repeated on the release commit. ``make views``
built and checked every view from R12's database (VIEWS PASS).
