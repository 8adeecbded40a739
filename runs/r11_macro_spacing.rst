.. ============================================================================
.. r11_macro_spacing.rst      Space between the SRAM rows of cores 0 and 1
.. ============================================================================

==============================
R11 Macro spacing
==============================

In release 1.0 (run R06) memory row 0 abutted row 1 at y = 1912.5 um. The
raw output of the DRC deck held 1,942 M2.b and 388 NW.b1 markers on that
line. Sign-off did not count them, because they lie in the kit's black
boxes, but they are shapes of two different macros that stand closer than
the rules allow. The kit's SRAM documentation gives no abutment rule. Row
0 now stands 3.78 um (one row) below row 1, and the floorplan check holds
every two macros to that space. R11 ran the flow of the branch from
synthesis through the GDS merge and the kit's metal fill on cores 0 to 2.
A whole sign-off run was not made.

1 Derivation
============

scripts/macro_spacing.py reads each macro's layout (the platform's view
first, then the kit's, as the flow does) and the supervisor's abstract. For
every layer it finds the nearest shape to the macro's outline. It then
reads the same-layer space rules from the kit's DRC deck and their values
from the deck's rule file. A neighbour's shape may stand on its own
outline, so a layer needs its largest space less its own distance to the
edge. The layers that need a space are listed below (``make
macro-spacing``).

.. table:: Layers at the macro outlines

   ========= ======================= ======= ========= ==========
   Layer     Nearest shape (um)      Rule    Space     Needs
   ========= ======================= ======= ========= ==========
   NWell     0.000 (all SRAMs)       NW.b1   1.80      1.80
   Metal1    0.000                   M1.f    0.60      0.60
   Metal2    0.000                   M2.f    0.60      0.60
   Metal3    0.000                   M3.f    0.60      0.60
   Metal4    0.000                   M4.f    0.60      0.60
   Via1      0.110                   V1.b    0.22      0.11
   Via2      0.110                   V2.b    0.22      0.11
   Activ     0.150                   Act.b   0.21      0.06
   Via3      0.205                   V3.b    0.22      0.01
   ========= ======================= ======= ========= ==========

Cont, GatPoly and pSD lie farther from the edges than their rules, and the
marker layers (SRAM, DigiBnd, text and boundary layers) carry no space
rule. pSD.b (0.31 um) is in the deck's rule values but not checked by the
deck, and pSD lies 0.21 um from the edge, so it would need 0.10 um.

The macros are placed with ``place_macro -exact``, which keeps the given
origin on the 0.005 um manufacturing grid and snaps it to no site or row.
Their halos cut whole rows, however, and the capture strip below row 0
holds whole rows. With a space of 1.80 um the strip lost one of its four
rows and detailed placement failed, 443 sites short. The
spacing is therefore NW.b1 rounded up to the row height of the core site
(0.48 x 3.78 um), 3.78 um, which is MACRO_SPACING in
flow/settings/floorplan.mk. The other pairs lie far above it.

.. table:: Gaps between macros after the fix

   ====================================== ==========
   Pair                                   Gap (um)
   ====================================== ==========
   rows 0 and 1 (imem and dmem)           3.78
   imem and dmem in each row              40.00
   skew pairs, across their channel       60.00
   skew pair and the next pair            77.46
   supervisor and skew pair 2             97.46
   skew strip and the memory strip's end  117.76
   supervisor and memory row 0            137.76
   ====================================== ==========

2 Floorplan check
=================

The floorplan check now reports ``macro-spacing`` over every pair of the
13 macros. It failed on the release database and passed on R11, as the
report lines below show (``make check-floorplan FLOORPLAN_DEF=...``).

.. code-block:: text

   R06 4_1_global_place.def
   FAIL  macro-spacing  2 pairs under 3.78 um, smallest gap 0.000 um between u_core.u_cpu0.u_dmem.u_macro and u_core.u_cpu1.u_dmem.u_macro
   R11 4_2_detail_place.def
   PASS  macro-spacing  0 pairs under 3.78 um, smallest gap 3.780 um between u_core.u_cpu0.u_dmem.u_macro and u_core.u_cpu1.u_dmem.u_macro

``make macro-spacing MACRO_SPACING=0`` fails in the same way. The move
changes the other floorplan figures little.

.. table:: Floorplan and global route, R06 against R11

   ================================== ================= =================
   Figure                             R06               R11
   ================================== ================= =================
   strip cut, detailed placement      391 nets, 60%     375 nets, 57%
   strip cut, global placement        386 nets, 59%     380 nets, 58%
   utilization, detailed placement    51.5%             51.4%
   global route, edges over capacity  35 (35 tracks)    35 (35 tracks)
   global route, total congestion     84                39
   global route, wirelength           5,229,885 um      5,129,222 um
   ================================== ================= =================

3 Raw DRC markers
=================

scripts/drc_macro_edges.py reads the deck's report databases and the DEF.
It counts each rule's markers in a gap between two macros that face each
other within 50 um (an abutting pair's gap is the shared line), within
3 um of a macro edge, and elsewhere. It fails if a marker lies in a gap
(``make drc-macro-edges``). On R06's sign-off output it failed.

The after state was checked on a window, because a whole deck run takes
about 80 minutes. scripts/drc_window.py clipped the chip GDS to rows 0 and
1 with 10 um round them (x 360.08 to 1621.2 um). The kit's deck
(ihp-sg13g2.drc, deep mode, recommended rules on) then ran twice on each
window, once with ``no_feol=true`` and once with ``no_beol=true
no_offgrid=true no_angle=true no_pin=true no_forbidden=true``. The R06
window was cut from sign-off's checked GDS, and the R11 window from the
flow's GDS after the kit's metal fill (6_metal_fill.gds). The project's
gap fill did not finish in R11. After its Activ and GatPoly lines its main
process and three workers stood idle for 40 minutes and were stopped, so
R11 has no final GDS.

.. table:: Markers in the gaps between macros

   ============================== ========= ========= ============
   Source                         M2.b      NW.b1     Other rules
   ============================== ========= ========= ============
   R06 sign-off, whole chip       1,942     388       0
   R06 window                     1,936     388       0
   R11 window                     0         0         0
   ============================== ========= ========= ============

No marker of any run lies within 3 um of a macro edge. Every other marker
of the two windows lies within 1.5 um of the window's own edge, where the
clip cuts wires and cells (widths, vias, contacts), except 32
metal1_pin_Offgrid markers in the R11 window. These lie inside row 0's
instruction SRAM, in the kit's cell RM_IHPSG13_1P_BLDRV, whose Metal1 pin
boxes stand 1 nm off the grid. The R06 window, cut from sign-off's checked
GDS, does not show them. The whole-chip M2.b count is 6 higher than the
window's, which was not examined further.

4 Pad.fR markers
================

The other 1,106 markers of R06's raw output are Pad.fR, the recommended
rule of the kit's layout rules (section 6.9) that metal leaving a bond pad
be at least 7.0 um long.

.. table:: Pad.fR markers of R06

   ========== ========= ==========================================
   Layer      Markers   Shape
   ========== ========= ==========================================
   Metal2     658       pieces 0.22 to 33 um wide, 4 um deep
   Metal3     80        70 x 4 um, one at each bond pad
   Metal4     80        70 x 4 um
   Metal5     80        70 x 4 um
   TopMetal1  80        70 x 4 um
   TopMetal2  128       70 x 4 um and shorter pieces
   ========== ========= ==========================================

Every marker lies 143 to 147 um from the die edge and next to one of the
80 bond pads. The bond pads (bondpad_70x70) fill 70 to 140 um, and the
pad cells (sg13g2_IOPad*) start at 140 um. Each pad cell carries a band
of Metal2 to TopMetal2 3 um deep at its outer edge (86% of its width),
and little or no metal from 3 to 7 um, so the metal that leaves the bond
pad is 3 um long and each marker is the 4 um that it lacks. The markers
therefore come from the kit's pad cell meeting the bond pad, which the
flow places against it. The project draws no metal between them.

5 Open and unchecked
====================

- Timing after the ECO: func, jtag and bist end at -0.575 ns setup at the
  slow corner in R11, against +0.053 ns in R06 (finish wns -0.57 ns). The
  worst path is u_core.u_cpu0.u_imem.u_macro to read_data[58] of row 0,
  whose SRAM clock arrives 0.9 ns after the capture register's. The clock
  tree and its repair were not examined, and no second run was made to
  tell the move from run-to-run spread.
- The deck was not run on the whole R11 GDS, and the R11 window lacks the
  project's gap fill, which stalled (section 3). Whether the stall comes
  from the three cores that R11 ran on was not examined.
- The supervisor has no layout in the kit. Its abstract's Metal1 to
  Metal4 reach its outline, and it stands at least 97 um from every SRAM.
