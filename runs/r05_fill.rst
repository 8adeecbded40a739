.. ============================================================================
.. r05_fill.rst      Activ, GatPoly and metal fill of the GDS
.. ============================================================================

==============================
R05 Fill density of the GDS
==============================

R04 failed drc on fill density alone. R05 fill ran the GDS steps of
``make gds`` (merge, seal ring, fill) on a copy of the final layout of the
build from commit b25caa5 and held the result to the kit's density rules
(run_drc.py --density_only, four threads). A whole sign-off run was not
made.

1 Fill steps
============

The kit's filler now makes all three of its fills. Its metal and TopMetal
steps fill the sealed GDS as before. Its Activ and GatPoly step fills a
copy that holds the seal ring and, for each other instance, the instance's
extent grown by 2 um on the Activ and GatPoly nofill layers. flow/fill.py
writes that copy, then moves the kit's Activ and GatPoly fill cells into
the chip, fails if any of their shapes lies over a cell, and fills the
metal gaps that the kit's fill leaves. The project's own Activ and GatPoly
pattern is gone, because the kit's fill alone meets both rules.

The copy is needed because the kit's step reads every cell flat. Run on
the sealed GDS itself, in full, it passed 22.6 GB within 8 minutes, still
in its Activ step, and was stopped there at this run's 20 GB limit. Its
full time and peak on the real GDS are therefore not known. Fill over a
cell is not allowed in any case, so the copy loses nothing that could be
kept. The table below gives each step's time and peak memory on this die.

.. table:: GDS steps on this die

   ================================== ============ ===============
   Step                               Time         Peak memory
   ================================== ============ ===============
   merge                              12 s         0.65 GB
   seal ring                          8 s          0.60 GB
   copy of the cells' extents         18 s         0.86 GB
   kit's Activ and GatPoly fill       5 s          0.42 GB
   kit's metal and TopMetal fill      4 min 37 s   3.4 GB
   gap fill, 4 workers                4 min 57 s   2.7 GB
   gap fill, 1 worker                 11 min 15 s  2.3 GB
   kit's Activ step, flat, stopped    over 8 min   over 22.6 GB
   ================================== ============ ===============

Memory is the peak resident set (/usr/bin/time), and for the gap fill
the sum of the workers' proportional sets. The density check took
11 minutes and 1.8 GB.

2 Metal windows
===============

The cause was found from each layer's window that the kit's fill left
lowest. Room for fill is the area at least 0.42 um from all metal of the
layer, the kit's fill included, and room of 1 um width is what stays of
it when every part narrower than the fill's minimum width is taken away.

.. table:: Lowest window of each layer after the kit's fill (% of the window)

   ======= ============ ======= ========== ======== ==================
   Layer   Window (um)  Wires   Kit fill   Room     Room, 1 um wide
   ======= ============ ======= ========== ======== ==================
   Metal1  400, 400     19.01   0.05       46.46    42.60
   Metal2  800, 800     11.59   2.45       39.74    29.11
   Metal3  800, 400      7.38   7.25       51.64    48.04
   Metal4  400, 800     12.07   3.31       39.14    32.40
   Metal5  800, 800      8.84   7.03       49.25    45.43
   ======= ============ ======= ========== ======== ==================

Each window had room for twice the missing fill or more, so the gaps
between wires were not too narrow. The kit's pattern could not use them.
It places squares of 1 um at a 2.5 um pitch (Metal1, Metal2) or 3 um
(Metal3 to Metal5), and of 3.5 or 4 um at a 5 or 6 um pitch, each on a
fixed grid and only where it fits whole. In the core the room lies in
strips along the tracks and between the cells' pins, where few grid
places fit.

The gap fill cuts the room into rectangles as wide as each gap, within
the kit's fill rules: width 1 um or more (MnFil.a1), 5 um at most
(MnFil.a2), 0.42 um from other fill (MnFil.b) and from metal (MnFil.c),
and 1 um from TRANS (MnFil.d). Streets 0.42 um wide on a 5 um grid from
the die's origin cut the strips into pieces of 4.58 um at most, so each
200 um tile is filled on its own. A tile is filled only up to 35%, with
its largest pieces first. The pieces keep 1 um from wires first, and come
to 0.42 um only where the tile does not reach 35% otherwise.

The tables below give every window that the kit's fill left under 25%,
in % of the window. Windows start at multiples of 400 um from the die's
origin. Figures are those that flow/fill.py prints to logs/6_fill.log.

.. table:: Metal1

   ============ ======= ========== ========== =======
   Window (um)  Wires   Kit fill   Gap fill   Total
   ============ ======= ========== ========== =======
   400, 400     19.01   0.05       15.95      35.01
   800, 400     20.45   0.04       14.52      35.01
   400, 800     21.65   0.02       13.32      35.00
   800, 800     22.16   0.02       12.83      35.01
   ============ ======= ========== ========== =======

.. table:: Metal2

   ============ ======= ========== ========== =======
   Window (um)  Wires   Kit fill   Gap fill   Total
   ============ ======= ========== ========== =======
   400, 400      8.95   10.28      12.49      31.73
   800, 400     10.15    6.14      14.50      30.79
   1200, 400    16.73    5.12      10.52      32.37
   400, 800     10.34    4.91      14.67      29.93
   800, 800     11.59    2.45      14.75      28.80
   1200, 800    17.78    2.06      11.08      30.92
   400, 1200    19.86    1.81      10.61      32.28
   800, 1200    20.47    1.17       9.98      31.61
   1200, 1200   17.43    5.61       8.25      31.29
   ============ ======= ========== ========== =======

.. table:: Metal3

   ============ ======= ========== ========== =======
   Window (um)  Wires   Kit fill   Gap fill   Total
   ============ ======= ========== ========== =======
   400, 400      6.51   10.72      17.66      34.89
   800, 400      7.38    7.25      20.38      35.01
   1200, 400    17.92    4.53      13.35      35.79
   400, 800     10.75    4.74      18.58      34.07
   800, 800     12.24    2.65      18.87      33.77
   1200, 800    20.51    1.52      12.66      34.69
   400, 1200    23.20    1.69      10.88      35.77
   ============ ======= ========== ========== =======

.. table:: Metal4

   ============ ======= ========== ========== =======
   Window (um)  Wires   Kit fill   Gap fill   Total
   ============ ======= ========== ========== =======
   400, 400     10.94    7.45      13.92      32.31
   800, 400     12.69    4.17      14.90      31.76
   1200, 400    19.33    4.83      10.04      34.21
   400, 800     12.07    3.31      16.12      31.49
   800, 800     14.44    1.02      14.71      30.17
   1200, 800    20.66    2.18      10.22      33.06
   ============ ======= ========== ========== =======

.. table:: Metal5

   ============ ======= ========== ========== =======
   Window (um)  Wires   Kit fill   Gap fill   Total
   ============ ======= ========== ========== =======
   400, 400      3.71   18.24      13.06      35.01
   800, 400      4.22   16.29      14.49      35.01
   1200, 400     8.98   12.58      13.45      35.01
   1600, 400    14.68    9.91      10.42      35.01
   400, 800      6.77   10.75      17.40      34.92
   800, 800      8.84    7.03      18.98      34.85
   1200, 800    11.66    6.63      16.65      34.94
   1600, 800    15.11    7.74      12.16      35.01
   400, 1200    13.14    8.26      13.52      34.92
   800, 1200    15.34    5.58      13.94      34.85
   1200, 1200   12.86    9.85      12.23      34.94
   ============ ======= ========== ========== =======

Metal2 keeps the least margin, 3.8 points at window (800, 800). A few ECO
cells and wires move a window's density by far less.

3 Results
=========

The kit's density check gave these figures on the GDS with the R04 fill
steps (the kit's metal fill only) and on the GDS of this run.

.. table:: Kit's density check

   ============================ ======================= =======================
   Rule                         R04 fill steps          R05 fill
   ============================ ======================= =======================
   AFil.g, Activ of the die     29.34%, fails           36.81%
   AFil.g2, Activ windows       10 under 25%            none under 25%
   GFil.g, GatPoly of the die   12.33%, fails           16.85%
   MnFil.h, metal windows       37 under 25%            none under 25%
   MnFil.k, metal windows       none over 75%           none over 75%
   Mn.j and Mn.k, global metal  37.3 to 44.6%           41.2 to 48.5%
   ============================ ======================= =======================

The R04 column reproduces R04's drc items exactly, so the check is seen
to fail on this die. A script with the kit's filler rules (section 2)
found no marker on the gap fill, after a first version had left 45-degree
pieces and off-grid corners beside the die's corners. It was seen to flag
each rule on a small layout drawn to break them. flow/fill.py also fails
when any Activ or GatPoly fill lies over a cell, as seen on a copy with one
fill square moved into the core.

4 Parasitics
============

Sign-off extracts the routed DEF, which holds no fill. The fill's load on
the signal wires was therefore estimated from the GDS and the DEF's nets.
For each wire, the length that faces gap fill on its own layer within
0.5 um was taken at 0.041 fF/um (0.036 fF/um on Metal1), the coupling of
two lines 0.42 um apart by Sakurai's formula with the kit's stack (0.49 um
metal, 1.03 um oxide, relative permittivity 4.1). The area that lies under
or over gap fill on the next layer was taken at 0.067 fF/um2, a plate
over 0.54 um of oxide. Fill between 0.5 and 1.05 um from a wire was
taken at 0.013 fF/um, the same formula at 1 um. The fill floats, so all
three are upper bounds, because each treats the fill as grounded. The
figures below are set against the flow's SPEF of the same layout, whose
signal nets hold 704 pF in all.

.. table:: Added capacitance on signal nets, upper bound

   ========================================== ==============================
   Figure                                     Value
   ========================================== ==============================
   nets beside gap fill                       36,769 of 45,577
   added in all                               32.2 pF (4.6%)
   median per net                             0.21 fF
   nets with over 10% added                   5,312
   nets with over 30% added                   159
   largest, u_core.u_cpu2._0396_              39.5 fF on 298.3 fF (13%)
   largest ratio, u_core.u_cpu2._0983_        16.1 fF on 30.2 fF (53%)
   largest clock net, clknet_4_0__f__016_     23.5 fF on 170.3 fF (14%)
   ========================================== ==============================

Most of the load lies on Metal2 and Metal3, whose gaps are the narrowest.
Keeping 1 um where the target allowed it cut the total to 32.2 pF, from
over 40.1 pF in a first version that kept 0.42 um everywhere. The largest
additions fall on nets that already carry about 300 fF in the flow's
extraction (u_core.u_cpu2._0396_, net19178 and net17397). Sign-off's
electrical check does not see the fill, so the drivers of these nets
should keep that much margin at the next ECO.

5 Not checked
=============

The kit's Activ and GatPoly step was not run to its end on the real GDS,
for the memory given above. The geometry of the fill was checked by a
script with the kit's filler rules (MnFil.a1, a2, b, c and d, and the
5 nm grid) on the gap fill, not by the kit's full deck, and no lvs was
run on the filled GDS. The estimate of section 4 is not in sign-off's
timing.
