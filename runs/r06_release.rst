.. ============================================================================
.. r06_release.rst      Whole sign-off of release 1.0
.. ============================================================================

===================================
R06 Whole sign-off of release 1.0
===================================

R06 is ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of
commit 30944d3, with an empty build folder, on 8 threads. It rebuilt the
chip from synthesis through the ECO of every mode, the GDS with seal ring
and fill, ran the project's own checks and then the whole sign-off. The
run took 110 minutes, of which the GDS steps took about 10 and
sign-off's DRC 79. Its verdict was SIGNOFF OPEN: 28 checks passed, and
electrical failed only on the ``tdo`` pad, which stands in
signoff/pending. The excerpt is in runs/r06_signoff.txt, and the run
wrote runs/signoff.csv.

The final DEF and netlist are equal byte for byte to those of the R05
build of the same flow, so R05's records of the flow, the power runs and
the netlist tests describe this layout.

1 What changed since R04
========================

The causes and fixes are in the R05 records. The table gives sign-off's
figures of R04 and R06.

.. table:: R04 against R06, sign-off's figures

   ================================ ============================ ============================
   Figure                           R04                          R06
   ================================ ============================ ============================
   verdict                          FAIL, 27 passed              OPEN, 28 passed
   setup, worst end but the latch   0.117 ns (func, slow)        0.083 ns (func, slow)
   hold, every mode                 0.045 ns (fast)              0.026 ns (fast)
   electrical pins over             2 (tdo, one flop 302 fF)     1 (tdo)
   DRC markers counted              49, fill density only        0
   Activ, GatPoly density           29.3%, 12.3%                 36.84%, 16.82%
   metal density, Metal1 to Metal5  37 windows under 25%         none; 41.1% to 48.4% of die
   static IR drop, VDD              0.26% (workload)             0.268% (BIST run)
   power                            39.49 mW (workload)          44.05 mW (BIST run)
   excepted endpoints               16,251 of 75,978             9,285 of 72,546
   cell area                        700,280 um2                  711,707 um2
   memory-strip cut                 64% of its tracks            59.6%
   ================================ ============================ ============================

The project's own checks on the same database all passed: floorplan
(strip cut 391 nets on 656 tracks), scan chains (621 and 622 flops, one
lockup latch, scan wire 1.96%), hold cells (1.19% of cell area), pads,
clock insertion in every mode at both corners, timing-exception coverage
(no bound between registers of one clock), the four-state reset
simulation, the scan shift simulation of all 8 chains and the BIST
simulation from the TAP (5,152 cycles, 12 pass bits). ``make views``
then built and checked every hand-off view from this build.

2 Open and unchecked
====================

- electrical: the ``tdo`` pad sees 10.25 pF against the 10 pF top of its
  tables in every mode, at every corner. No three-state or bidirectional
  pad of the kit has tables beyond 10 pF (signoff/pending).
- The raw DRC deck output holds 1,942 M2.b and 388 NW.b1 markers along
  y = 1912.5 um, where the SRAM rows of cores 0 and 1 abut, and 1,106
  Pad.fR markers where bond pads meet their I/O cells. Sign-off counted
  none of them, because they lie in the kit's black boxes. The abutment
  of the two SRAM rows was not checked further.
- Glitch power is left out, the supervisor's power is what its Liberty
  states, and the March sequence's own power was not measured.
- The fill's coupling to signal wires is not extracted by sign-off; its
  estimate, up to 32 pF over the chip and 39.5 fF on one net, is in the
  fill record.
- The chain that passes into the ``spi_sck`` segment shifts one cycle
  fewer than it has flops (review finding H1).
