.. ============================================================================
.. r05_flow_correlation.rst      Extraction, ECO of every mode, strip cut
.. ============================================================================

========================================================
R05 Flow extraction against sign-off, and ECO by mode
========================================================

R05 rebuilt the layout of R04 unchanged (commit 08326af, with the same
302.1 fF pin and tdo load as R04) and compared the flow's extraction
with sign-off's on it. It then changed the flow's wire values, the ECO
stage and the capture strips, and rebuilt the chip from synthesis
(commit b25caa5). Both layouts were judged by sign-off's slack and
electrical checks alone (``signoff run --only slack,electrical``).

1 Extraction
============

Sign-off extracts the routed DEF with the kit's rules file and the
technology LEF's resistance per cut (20 ohm on Via1 to Via4), and reads
the slow corner at 1.12 times the nominal capacitance and the fast one
at 0.88 times. The flow extracted the same rules after sourcing the
platform's wire values, which set every via to 2 ohm in the database
that the extraction reads. Per net, on the 45,529 nets that both
extractions hold, sign-off read this much more than the flow:

.. table:: Sign-off's slow-corner parasitics over the flow's, per net

   ==================================== ============ ============
   Comparison                           Resistance   Capacitance
   ==================================== ============ ============
   flow as in R04                       3.30 times   1.10 times
   flow with the kit's cut resistance   1.005 times  1.10 times
   OpenROAD's extraction, nominal       1.000 times  1.12 times
   ==================================== ============ ============

Figures are medians over nets above 50 ohm and 5 fF. The router's
extraction reads 1.7% more capacitance than sign-off's nominal one (626.4
against 615.7 pF in total).

The flow now takes the kit's figures (flow/layer_rc.tcl): wire
resistance is each layer's sheet resistance over its width and via
resistance is the LEF's per cut, both for estimates and, restored before
each extraction, for the extractor. Estimates keep the platform's
capacitance per micron, which counts coupling that the LEF's figures
leave out, scaled by 1.12 at the slow corner and 0.88 at the fast one.
The ECO and the final report read copies of the extraction scaled by
1.10 and 0.865, which is sign-off's corner factor over the router's
1.7%. On the rebuilt layout the remaining difference was this:

.. table:: Flow's ECO report against sign-off on the same layout

   =============================== ========== ============
   Figure                          Flow       Sign-off
   =============================== ========== ============
   setup, func, slow               0.053 ns   0.083 ns
   setup, func, fast               0.745 ns   0.751 ns
   hold, every mode, fast          0.030 ns   0.026 ns
   hold, every mode, slow          0.170 ns   0.137 ns
   =============================== ========== ============

The flow reads setup 30 ps worse than sign-off and hold at the fast
corner 4 ps better. The ECO keeps 0.05 ns of setup and 0.03 ns of hold in
hand, which covers both. The flow's worst setup ends in shift and capture
mode (1.545 ns slow) are not those that sign-off reports (33.2 ns and
more); that difference was not examined, since both pass by far.

2 Margin at global route
========================

scripts/estimate_correlation.tcl times the 2,000 worst setup ends at the
slow corner on the global routes' estimates and again on the routed and
extracted design of the same netlist. Of the 1,640 ends under 1 ns on
either side, the extracted design reads a median 0.127 ns better; 5%
read 0.112 ns or more worse, and the worst 0.659 ns. Setup repair on the
global routes therefore aims at 0.11 ns (ROUTE_SETUP_MARGIN), in place of
the 0.45 ns that covered the old extraction's gap.

3 ECO in every mode
===================

The ECO stage repairs the modes in turn (shift, capture, bist, jtag,
func), one session each from the last one's database, at both corners,
and then prints one line per mode and corner
(build/flow/reports/5_4_eco_modes.rpt). Shift mode needed 13 delay
cells, on SRAM BIST inputs and two scan inputs; the other modes none.

The first version repaired slew and load in every round of every mode.
Each call of that repair buffered the nets that run over the SRAMs, the
reset tree's among them, and the functional recovery slack fell from
1.29 ns after detailed routing to -0.85 ns after four rounds. Slew and
load are now repaired once, with the margins kept for sign-off, in the
first mode's first round, and later only where a limit is broken.

.. table:: ECO result by mode and corner, flow's figures (commit b25caa5)

   ======== ====== ========== ==========
   Mode     Corner Setup      Hold
   ======== ====== ========== ==========
   func     slow   0.053 ns   0.170 ns
   func     fast   0.745 ns   0.030 ns
   jtag     slow   0.053 ns   0.170 ns
   bist     slow   0.053 ns   0.170 ns
   shift    slow   1.545 ns   0.170 ns
   shift    fast   2.442 ns   0.030 ns
   capture  fast   2.442 ns   0.030 ns
   ======== ====== ========== ==========

The delay string behind each in_port pad stays. In test mode the
tester's data holds for no time after the clock edge at the clk pad, and
the chain heads clock 0.98 ns later on the tree at the fast corner. The
five cells give 1.18 ns there, with 0.41 ns of hold slack at the worst
head, so this interface does not follow the tree.

4 Electrical and strip cut
==========================

With the scaled extraction the ECO sees the slow corner's loads as
sign-off does, and the 302.1 fF pin of R04 is gone. Sign-off's
electrical check fails only on the tdo pad (10.25 pF at the slow corner,
10.24 pF at the others), which stands in signoff/pending.

The instruction SRAM's word select now stands in its capture strip, so
each upper row sends one 32-bit word across the lower row in place of
both halves of the 64-bit register. The floorplan check counts 391 nets
across the memory-strip cut, 59.6% of its 656 Metal2 and Metal4 tracks
(417 and 64% before), within the floorplan's 60%.

.. table:: Before and after, sign-off's figures

   ================================ ==================== ====================
   Figure                           R04 layout           R05 layout
   ================================ ==================== ====================
   setup, func, slow                0.117 ns             0.083 ns
   hold, fast                       0.045 ns             0.026 ns
   electrical pins over             2                    1 (tdo)
   memory-strip cut                 417 nets, 64%        391 nets, 59.6%
   ================================ ==================== ====================

Setup is the worst end that is no lockup latch (the latch reads 0.000 ns
while it borrows). The setup margin went from 0.45 ns at global route to
0.05 ns in the ECO, which the lower figure shows; the 0.45 ns had been
spent on a flow that read the wires 0.4 ns too fast.

5 Not done
==========

The clock-skew check (scripts/check_clocks.tcl) runs in OpenROAD, whose
extraction is sign-off's nominal one, and takes the same scale factors
as the router's, so it reads capacitance 1.7% low. The reset tree is a
buffer chain of up to 80 stages built by slew repair, not a planned
tree; its recovery slack after the ECO was not read separately.
