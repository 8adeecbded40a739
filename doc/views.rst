.. ============================================================================
.. views.rst      Hand-off views of the Chimes-TMR chip
.. ============================================================================

============================
Chimes-TMR hand-off views
============================

The chip is handed to integration and to the board team as the views
below. Every view is written from the final database of the layout flow
(the finished, routed and filled design) and from committed files only.
``make views`` builds them into ``build/views/`` and checks each one. It
never runs a flow stage, because it names the flow's results by their full
paths, which no flow rule matches. A missing result stops the build.
``VIEWS_SOURCE`` names another flow folder and ``VIEWS_DIR`` another
output folder. The tools that run each step are named in the project's
tool notes.

1 Views
=======

The views and their files under ``build/views/`` are listed below.

.. table:: Views

   ====================== ====================================== ==========================================
   View                   File                                   Made from
   ====================== ====================================== ==========================================
   GDS                    ``gds/chimes_chip.gds``                the GDS that sign-off checked, copied
   LEF abstract           ``lef/chimes_chip.lef``                the final database
   Netlist                ``netlist/chimes_chip.v``              the final database, without
                                                                 physical-only cells
   Netlist, physical      ``netlist/chimes_chip_physical.v``     the final database, every cell
   SPEF                   ``spef/chimes_chip_CORNER.spef``       extractions of the final database
   Liberty                ``lib/chimes_chip_CORNER.lib``         the final database, its SPEF and the
                                                                 func mode's constraints
   SDC                    ``sdc/chimes_chip_MODE.sdc``           the signed-off constraints of each mode
   Scan chains            ``scan/chimes_chip_chains.txt``        the final netlist and the flow's chain list
   Spare cells            ``spares/chimes_chip_spares.txt``      the final database
   Test patterns          ``stil/chimes_chip.stil``              the production test program, after its
                                                                 STIL check (section 9)
   Checksums              ``chimes_chip.sha256``                 every view above
   ====================== ====================================== ==========================================

CORNER is ``slow`` (1.08 V, 125 C), ``typ`` (1.2 V, 25 C) or ``fast``
(1.32 V, -40 C). MODE is ``func``, ``jtag``, ``bist``, ``shift`` or
``capture``. The logs of every session are kept in ``build/views/logs/``.

2 Layout views
==============

2.1 GDS
-------

The GDS is a byte-for-byte copy of the one that sign-off reads, with the
seal ring and the fill of the GDS step. The copy is compared with its
source, and its top cell is checked to be ``chimes_chip`` alone, with
shapes on the seal ring layer (39/0) and on the fill datatype 22 of Activ,
GatPoly and Metal1 to Metal5.

2.2 LEF abstract
----------------

The abstract is a CLASS BLOCK macro of the whole die, 2,831 x 2,756 um.
Its pins are the 70 um bond pad openings on TopMetal2, one port for each
bond pad: 48 signal pins, and VDD, VSS, IOVDD and IOVSS with one port for
each of their pads. Every routing layer is blocked over the die, TopMetal2
included, so the abstract serves for package and board placement, not for
routing over the chip. The number of ports in the file is checked against
the pin shapes of the database.

2.3 Netlists
------------

Both netlists are flat Verilog of the final database, without supply
connections. The physical netlist holds every instance. The other leaves
out the physical-only cells, which are listed below, and suits simulation
and timing. The kit's cells have no tap cell, and the flow places no
decap cells, so those two groups are empty on this chip.

.. table:: Physical-only cells

   ========================= ==================================
   Cells                     Kind
   ========================= ==================================
   ``sg13g2_fill_*``         core fill
   ``sg13g2_decap_*``        decap
   ``sg13g2_tap*``           tap
   ``sg13g2_antennanp``      antenna diode
   ``sg13g2_Filler*``        I/O filler
   ``sg13g2_Corner``         I/O corner
   ``bondpad_70x70``         bond pad
   ========================= ==================================

The instances of each file are counted and checked against the database.
Supply pins of the supervisor and the pads that sit on a supply net are
written as constants (``1'b1`` or ``1'b0``).

3 Parasitics
============

The nominal wires are extracted with the flow's rules, which sign-off
uses as well, after the technology LEF's resistance per cut is set on the
database, as sign-off sets it. The corner files are copies of the nominal
extraction with every capacitance scaled by the factor with which sign-off
reads that corner, divided by 1.017, because the router's extraction
reads 1.7% more capacitance than sign-off's nominal one on the same layout
(run R05). Resistance is not scaled. The factors are listed below, and
each is written into its file as a comment.

.. table:: Corner factors

   ========= ============== ==================
   Corner    Sign-off       Views
   ========= ============== ==================
   slow      1.12           1.10
   typ       1.00           0.983
   fast      0.88           0.865
   ========= ============== ==================

4 Timing models
===============

4.1 Models
----------

Each corner's model is written in a session of its own, with only that
corner's libraries loaded, because a session with several corners gives
the fast model the slow corner's clock latency. The session reads the
final database, the func mode's constraints with propagated clocks and
the corner's SPEF. The constraints set no driving cell, which would tie
every corner's model to the slow library, and the build stops if any
constraint file names one. Each model is one cell, ``chimes_chip``, in a
library named ``chimes_chip_CORNER``.

The models carry no on-chip variation derate. Left in, the derates reach
the models' setup and hold constraints but not their output arcs, so they
are removed before the model is written, and the top applies its own
derates to the model as to any other cell. The tool leaves out path
exceptions with ``-through`` or ``-to`` and says so in its log, which
makes the models tighter than the chip where such exceptions apply.

4.2 Check
---------

Each model is timed in a second session, in a top that holds only the
model, with the func mode's clocks, 0.5 ns input transitions and 10 pF on
the outputs. The same paths are timed on the routed chip at the same
corner, with the same SPEF and without derates. A path passes when the two
agree within 0.01 ns. The paths are listed below.

.. table:: Compared paths

   ================= ==================================================================
   Path              Figure
   ================= ==================================================================
   ``out_port_max``  late delay from the rising edge at ``clk`` to ``out_port[0]``
   ``out_port_min``  early delay from the rising edge at ``clk`` to ``out_port[0]``
   ``spi_miso_max``  late delay from the rising edge at ``spi_sck`` to ``spi_miso``
   ``spi_mosi``      setup slack of ``spi_mosi`` against the falling edge of
                     ``spi_sck``, with the func mode's 18 ns input delay
   ================= ==================================================================

The comparison on the final database of the development copy is listed
below (ns). ``make views`` writes it again to ``build/views/model_check.txt``
on every build.

.. table:: Model against chip

   ====== ================ ========== ========== ============
   Corner Path             Chip       Model      Difference
   ====== ================ ========== ========== ============
   slow   ``out_port_max`` 7.1217     7.1240     0.0023
   slow   ``out_port_min`` 6.9339     6.9301     -0.0038
   slow   ``spi_miso_max`` 7.2005     7.2029     0.0024
   slow   ``spi_mosi``     16.0614    16.0614    0.0000
   typ    ``out_port_max`` 4.3750     4.3757     0.0007
   typ    ``out_port_min`` 4.0643     4.0636     -0.0007
   typ    ``spi_miso_max`` 4.3391     4.3393     0.0002
   typ    ``spi_mosi``     17.9759    17.9759    0.0000
   fast   ``out_port_max`` 2.9940     2.9945     0.0005
   fast   ``out_port_min`` 2.6732     2.6726     -0.0006
   fast   ``spi_miso_max`` 2.9083     2.9086     0.0003
   fast   ``spi_mosi``     18.9700    18.9700    0.0000
   ====== ================ ========== ========== ============

A slow model timed against the typical chip differs by 1.9 to 2.9 ns on
every path and fails the check.

5 Constraints
=============

Each mode's SDC is written from the files that sign-off reads for that
mode, with every sourced file in its place, so that it stands alone. Each
is checked by reading it on the final database beside the mode's own
files, writing out the constraints that the timer holds in both sessions,
and comparing the two. They must be equal.

6 Scan chains
=============

6.1 Description
---------------

The chain description is traced from the final netlist. From each scan
input pad it follows the scan data through buffers and delay cells from
flop to flop and through the lockup latches to the scan output mux of its
chain. Each flop's clock is traced back through the clock tree and clock
gates to its port, and the number of inverters on the way gives its edge.
The traced chains are then compared cell by cell with the flow's own
chain list. Any difference in order, kind, clock, edge or latch level stops
the build. So does a flop that takes its bit in another shift cycle than
its position in the chain, or a chain that ends on a falling-edge flop.

The file's header describes its format. The records first give the
test-mode setup, in the order in which a tester applies them: the scan
clocks, the chip and TAP reset, the SCAN_MODE instruction (0x8) through
the TAP, and the ``scan_en`` level of the shift and capture operations.
The chains and their cells follow. The chains of the layout of run R07
are listed below.

.. table:: Scan chains

   ======= ================ ================= ======= ========= ==============
   Chain   Scan input       Scan output       Flops   Lockups   Shift cycles
   ======= ================ ================= ======= ========= ==============
   0       ``in_port[0]``   ``out_port[0]``   622     0         622
   1       ``in_port[1]``   ``out_port[1]``   622     0         622
   2       ``in_port[2]``   ``out_port[2]``   622     0         622
   3       ``in_port[3]``   ``out_port[3]``   622     0         622
   4       ``in_port[4]``   ``out_port[4]``   621     0         621
   5       ``in_port[5]``   ``out_port[5]``   621     0         621
   6       ``in_port[6]``   ``out_port[6]``   621     2         621
   7       ``in_port[7]``   ``out_port[7]``   621     0         621
   ======= ================ ================= ======= ========= ==============

The description was also checked once in a simulation of the physical
netlist of the development copy, outside ``make views``. The simulation
applied the setup records as written, loaded random data into all eight
chains, compared every flop with the value that its BIT gives, captured
once and compared each of the 4,971 unloaded bits with the captured value
of its cell. Everything agreed. A copy with two flops of chain 0 swapped
failed on four bits. That check ran on the chain order of release 1.0,
before the change of section 6.2, and has not been repeated since.

6.2 The spi_sck segment
-----------------------

Chain 6 starts with the ``spi_sck`` flops. Its scan input feeds the 139
falling-edge flops, a latch that is transparent while ``spi_sck`` is high
(``scan_lockup_6_0``) passes their last bit to the rising-edge flop
``spi_miso``, and a latch that is transparent while ``spi_sck`` is low
(``scan_lockup_6_1``) passes that flop's bit to the ``clk`` flops. Each
latch is gated by the clock net of the flop before it and closes at that
flop's edge.

The first falling-edge flop takes its bit half a period after the rising
edge at which the tester drives the scan input, which would leave it in
the same shift cycle as the flop behind it. ``scan_lockup_6_0`` holds the
last falling-edge bit through the low phase and returns that half period.
Every flop therefore costs exactly one shift cycle, and each chain is as
long in cycles as it has flops. ``scan_lockup_6_1`` holds the ``spi_sck``
bit while the clock is high, so the ``clk`` flop behind it has half a
period of hold margin against the ``spi_sck`` tree.

7 Spare cells
=============

The spare cell list names every cell of the spare groups, which are kept
for metal-only changes. Each line gives the group, the instance, the cell,
the placement origin in um as in the DEF, the orientation, and each input
with what drives it: ``low`` or ``high`` for a tie cell of the same group,
``clock``, ``scan_enable`` or ``chain`` for the flop. Every output is open
except the flop's Q, which drives the next scan input of its chain. The
header gives the number of groups and cells and their area. The build
stops if the database holds no spare cell.

The spare flops are scan cells like any other and appear in the chain
description as well. A change that takes a spare flop leaves CLK, SCE
and SCD as they are and connects D, RESET_B and the outputs. Q keeps its
load in the chain.

8 Release 1.2 views
===================

Sections 8 to 10 describe the views of releases 1.2 to 1.4 as their
release commits (3072de5, 96db80e and b560f37) build them, with ``make
eco-views`` on the ECO level. Release 2.0 has no ECO level, and section
11 gives its views.

Release 1.2 is a metal-only change of release 1.1's routed database, in
which spare cells leave their ties and version bit 28 moves to its tie-high
cell. ``make eco-views`` writes its views into ``build/eco1/views/`` by the
rules of ``make views``, from the ECO's results listed below. ``make views``
itself is unchanged and writes release 1.1's views.

.. table:: Sources of the release 1.2 views

   ======================== ==========================================
   Source                   File under ``build/eco1/``
   ======================== ==========================================
   Database                 ``flow/results/6_eco.odb``
   GDS                      ``final/chimes_chip.gds``
   Chain list               ``flow/results/chains.txt``
   List of used spares      ``flow/results/eco_spares.txt``
   ======================== ==========================================

The list of used spares holds one line for each spare cell that the ECO
connected: the instance, its group, the x and y of its placement origin in
um as in the DEF, and its function as free text. Lines that start with
``#`` are comments.

Two views differ from those of release 1.1. The spare cell list has a last
column, which marks each cell ``spare``, or ``used:`` followed by the
function that the list of used spares gives it. An input of a used cell
names its net. A listed instance that is no spare cell stops the build.
The mask list ``masks/chimes_chip_masks.txt`` is added, and the checksums
cover it.

8.1 Mask list
-------------

The mask list compares the top cell of release 1.1's GDS with that of
release 1.2, flat and layer by layer. Each layer of either file is one
line, with its name from the kit's layer table, its GDS layer and
datatype, the number and area of the polygons in the XOR of the two
layers, and whether it differs. Texts are not compared. A metal-only
change must leave the layers below unchanged, and the build stops if one
of them differs.

.. table:: Layers that must not differ

   ========== ==============================================================
   Group      Layers
   ========== ==============================================================
   Base       every layer but Metal1 to Metal5, TopMetal1, TopMetal2 and
              their vias
   Frozen     TopVia1, TopMetal1, TopVia2 and TopMetal2, which sign-off
              holds for release 1.2
   ========== ==============================================================

``make eco-masks`` writes the same comparison to
``build/eco1/flow/reports/masks.txt``. A comparison that fails keeps its report
as ``masks.txt.failed``, so that the next build compares again.

9 Release 1.3 views
===================

Release 1.3 is the silicon of release 1.2 with its production test. ``make
eco-views`` writes release 1.2's views as section 8 describes and adds the
production test program as one STIL file, ``stil/chimes_chip.stil``, which
the checksums cover. The program is that of the specification, section
13.3, and the tester's use of it is given in the integration notes,
section 7.4.

9.1 STIL file
-------------

The file is written in STIL 1.0 (IEEE 1450) by the project's pattern
generator, ``tests/production/generate.py``, from the same completed program
from which it writes the simulation vectors. The completed program is the
generator's stimulus with the expected values of the fault simulator's
good machine filled in, on the ECO level's final netlist
(``build/eco1/final/chimes_chip.v``) and its chain list. The file says
in its header that it is generated and must not be edited.

.. table:: Blocks of the STIL file

   ================== =========================================================
   Block              Contents
   ================== =========================================================
   Signals            the chip's 26 signal inputs and 22 outputs; supply
                      pads are not listed
   SignalGroups       ``all_inputs`` and ``all_outputs``, in the order of
                      Signals
   Timing             the waveform tables ``tap`` (100 ns), ``scan`` (40 ns)
                      and ``core`` (8.511 ns) of the integration notes,
                      section 7.4
   ScanStructures     the eight chains with their length, scan input
                      (``in_port[0]`` to ``in_port[7]``), scan output
                      (``out_port[0]`` to ``out_port[7]``), master clock and
                      every cell by its instance name, scan input first; an
                      annotation names the nine cells that hold the
                      complement of a register that resets to 1
   Procedures         ``load_unload``, the shift cycle in table ``scan`` with
                      ``scan_en`` high
   MacroDefs          ``test_setup``, power-on and test-mode entry through
                      the TAP
   PatternBurst       ``production``: the patterns ``entry``, ``flush``,
                      ``capture``, ``reset``, ``chip_reset``, ``bist``,
                      ``functional`` and ``idcode``, in this order
   ================== =========================================================

Each pattern is annotated with its part and with whether the macros are
stand-ins in it (scan and reset parts) or follow their models (the
others). A capture pattern with more than one capture edge names their
count in its annotation. A bit whose expected value is unknown is written
as ``X`` and is not compared on the tester. The masks are exactly the good
machine's unknown bits, so a bit unloaded from a flop that a macro feeds is
compared wherever the good machine knows it (findings T1 and U1 of the
review table). The generator writes the compared and masked unload bits,
with those of the macro-fed flops apart, to ``build/production/masks.txt``,
and ``make production-t1-check`` confirms that the masks match the good
machine and that the zero-delay and both timed simulations passed the same
program.

9.2 Check
---------

``make production-stil-check`` reads the STIL file back with its own
reader (``tests/production/stil_check.py``), expands every macro,
procedure call and shift into cycles, applies each waveform table's
times, and compares the result cycle by cycle and pin by pin with the
simulation vectors ``build/production/program.pvec``: the period, each
input's drive events and their times, and each output's expected value
and strobe time. A
statement that the reader does not know stops the check.
``make production-stil-check-planted`` writes four copies of the file,
with one vector changed, one bit of scan data changed, one waveform time
moved and one free input changed in a capture cycle (a later one of a
pattern with several capture edges where there is one), and each must be
refused. ``make eco-views`` copies the file
only after the check has passed.

10 Release 1.4 views
====================

Release 1.4 is the silicon of release 1.2 with the production test
program of release 1.4, whose capture part holds the test generator's
patterns (the specification, section 13.3). ``make eco-views`` writes the
views of section 9 and replaces the STIL file ``stil/chimes_chip.stil``
with the new program's, which the checksums cover. The file has the
blocks of section 9.1, and it differs in these points:

.. table:: STIL file of release 1.4 against release 1.3

   ===================== ====================== ==========================
   Item                  Release 1.3            Release 1.4
   ===================== ====================== ==========================
   Capture patterns      100 voter, 128 random  100 voter, 764 from the
                                                test generator (its 99
                                                others equal voter
                                                patterns and are applied
                                                once)
   Capture edges         one a pattern          one a pattern
   Cycles, tester time   185,567, 6.32 ms       590,699, 22.53 ms
   Masked unload bits    every bit of the 576   bit by bit: only the bits
                         macro-fed flops        that the good machine
                                                leaves unknown (401,952);
                                                95,712 known macro-fed
                                                bits are compared
   ===================== ====================== ==========================

Each pattern is annotated with its number: 1 to 100 are the voter
patterns, 101 to 864 the generator's and 865 to 868 the reset patterns.
Every capture load keeps ``bist_active``, the two chain cells after it and
the BIST wait count at 0 (the specification, section 13.3).
The file is written by ``tests/production/generate.py`` from the completed
program, whose generator patterns come from the test generator's pattern
file, ``build/production/atpg_run/atpg.patterns``; it says in its header
that it is generated and must not be edited. ``make production-stil-check``
and its four planted copies check it as section 9.2 describes, and ``make
eco-views`` copies it only after the check has passed. Where the two
releases' tester programs must be told apart, release 1.3's file is
rebuilt from its release commit (96db80e).

11 Release 2.0 views
====================

Release 2.0 is drawn from its own RTL, and ``make views`` writes its
views from the final database of level ``chimes`` as section 1 lists
them, with the STIL file of its production program, which is copied only
after ``make production-stil-check`` has passed. There is no mask list,
since every layer is new, and no spare is used. The STIL file has the
blocks of section 9.1. Its ``idcode`` pattern expects 0x4CE3_1001 on
``tdo``, and the STIL check reads those 32 compares and refuses a copy
with one of them turned.

After run R26, the release run, ``make views`` passed on that run's
database, with 18 view files and their checksums. They equal R23's views
but for the GDS, whose header date differs, and the STIL file, which
holds R26's program of 812 capture patterns. The chains hold 635 flops in chains 0 to 4 and
634 in chains 5 to 7. The timing model was compared with the routed chip
on the paths of section 4.2.

.. table:: Timing model against the chip, release 2.0 (ns)

   ====== ================ ========== ========== ============
   Corner Path             Chip       Model      Difference
   ====== ================ ========== ========== ============
   slow   ``out_port_max`` 7.0665     7.0688     0.0023
   slow   ``out_port_min`` 6.8796     6.8758     -0.0038
   slow   ``spi_miso_max`` 6.4789     6.4839     0.0050
   slow   ``spi_mosi``     15.8023    15.8023    0.0000
   typ    ``out_port_max`` 4.3483     4.3490     0.0007
   typ    ``out_port_min`` 4.0380     4.0374     -0.0006
   typ    ``spi_miso_max`` 3.9550     3.9553     0.0003
   typ    ``spi_mosi``     17.8629    17.8629    0.0000
   fast   ``out_port_max`` 3.0004     3.0008     0.0004
   fast   ``out_port_min`` 2.6796     2.6791     -0.0005
   fast   ``spi_miso_max`` 2.6938     2.6941     0.0003
   fast   ``spi_mosi``     18.9401    18.9401    0.0000
   ====== ================ ========== ========== ============

Every difference lies within the tolerance of 0.01 ns, with the same
figures after R23 and R26. The STIL file is R26's program, whose
production test passed (run record R26).


12 Release 2.1 views
====================

Release 2.1 is drawn from its own RTL, and ``make views`` writes its
views from the final database of level ``chimes`` as section 1 lists
them, with the STIL file of its production program. There is no mask
list, since every layer is new. The mode SDC files time ``tdo`` against
the rising ``tck`` edge and give ``scan_en`` its tester budget in capture
mode, as the constraints do. The STIL file's ``idcode`` pattern expects
0x5CE3_1001 on ``tdo``.

After run R29, the release run, ``make views`` passed on that run's
database, with 18 view files and their checksums, in 2 min 18 s. The
chains hold 635 flops each. The STIL file holds R29's program of 562,034
cycles. The timing model was compared with the routed chip on the paths
of section 4.2.

.. table:: Timing model against the chip, release 2.1 (ns)

   ====== ================ ========== ========== ============
   Corner Path             Chip       Model      Difference
   ====== ================ ========== ========== ============
   slow   ``out_port_max`` 7.1952     7.1998     0.0046
   slow   ``out_port_min`` 6.9150     6.9131     -0.0019
   slow   ``spi_miso_max`` 6.0919     6.0941     0.0022
   slow   ``spi_mosi``     15.8113    15.8113    0.0000
   typ    ``out_port_max`` 4.4547     4.4553     0.0006
   typ    ``out_port_min`` 4.0877     4.0874     -0.0003
   typ    ``spi_miso_max`` 3.7356     3.7360     0.0004
   typ    ``spi_mosi``     17.7129    17.7129    0.0000
   fast   ``out_port_max`` 3.0732     3.0735     0.0003
   fast   ``out_port_min`` 2.7234     2.7230     -0.0004
   fast   ``spi_miso_max`` 2.5741     2.5743     0.0002
   fast   ``spi_mosi``     18.7669    18.7669    0.0000
   ====== ================ ========== ========== ============

Every difference lies within the tolerance of 0.01 ns.


13 Views of the layout on main
==============================

Main after release 2.1 keeps release 2.1's RTL, netlist and IDCODE, and
its layout differs in the placement of the cells and in the core ring,
whose TopMetal2 lines stand 5 um apart. Its views are written again from
the final database of run R30.

After run R30, ``make views`` passed on that run's database, with 18 view
files and their checksums, in 2 min 54 s. The chains hold 635 flops each.
The STIL file holds R30's program of 549,294 cycles, whose STIL and
IDCODE checks passed (0x5CE3_1001); the production test's other checks
of that program are in the run record R30. The timing model was compared
with the routed chip on the paths of section 4.2.

.. table:: Timing model against the chip, main after release 2.1 (ns)

   ====== ================ ========== ========== ============
   Corner Path             Chip       Model      Difference
   ====== ================ ========== ========== ============
   slow   ``out_port_max`` 7.2182     7.2225     0.0043
   slow   ``out_port_min`` 6.9915     6.9897     -0.0018
   slow   ``spi_miso_max`` 6.5265     6.5289     0.0024
   slow   ``spi_mosi``     13.9177    13.9177    0.0000
   typ    ``out_port_max`` 4.4845     4.4851     0.0006
   typ    ``out_port_min`` 4.1453     4.1446     -0.0007
   typ    ``spi_miso_max`` 4.0024     4.0027     0.0003
   typ    ``spi_mosi``     16.7064    16.7064    0.0000
   fast   ``out_port_max`` 3.1039     3.1044     0.0005
   fast   ``out_port_min`` 2.7663     2.7659     -0.0004
   fast   ``spi_miso_max`` 2.7404     2.7406     0.0002
   fast   ``spi_mosi``     18.1501    18.1501    0.0000
   ====== ================ ========== ========== ============

Every difference lies within the tolerance of 0.01 ns.
