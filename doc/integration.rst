.. ============================================================================
.. integration.rst      Board, programming and test notes for Chimes-TMR
.. ============================================================================

==============================
Chimes-TMR integration notes
==============================

Chimes-TMR is a three-core voting controller in an 80-pad ring. It takes a
core clock and a chip reset from the board, is loaded and started over
SPI, reads a 16-bit sensor port and drives a 16-bit actuator port. A JTAG
port gives access to scan and to the memory self-test. These notes give
what a board and a tester must provide. The pins, registers and protocols
are defined in the Chimes-TMR interface.

1 Supplies and pads
===================

1.1 Supplies
------------

The core and the pad ring have separate supplies, which are listed
below. Timing is closed over the ranges given.

.. table:: Supplies

   ================ ======= ========== ================
   Supply           Pads    Nominal    Range
   ================ ======= ========== ================
   VDD, VSS         6 + 6   1.2 V      1.08 to 1.32 V
   IOVDD, IOVSS     10 + 10 3.3 V      3.0 to 3.6 V
   ================ ======= ========== ================

All twelve core supply pads must be bonded, because the core grid is
designed to draw its current through all of them. No core supply pad
faces the supervisor's notch.

1.2 Pad ring
------------

The die is 2,831 x 2,756 um including its seal ring, and every pad has a
70 um bond pad. The pads of each side are listed below in order, the
south and north sides from west to east and the west and east sides from
south to north. The east pads stand at an 82 um pitch from the south end
of their row, and the pads of the other sides are spread evenly over
theirs. The bond pad positions are those of the chip's LEF abstract
(section 9).

.. table:: Pads by side

   ====== ====== =====================================================================================
   Side   Pads   Order
   ====== ====== =====================================================================================
   west   25     ``spi_miso``, ``spi_mosi``, ``spi_cs_n``, ``spi_sck``, IOVSS, IOVDD, ``in_clk``,
                 ``in_port[0]`` to ``in_port[7]``, VDD, VSS, ``in_port[8]`` to ``in_port[15]``
   east   24     VSS, VDD, ``out_port[0]`` to ``out_port[7]``, ``out_clk``, ``out_port[8]`` to
                 ``out_port[15]``, ``out_valid``, IOVDD, IOVSS, IOVDD, IOVSS
   south  19     IOVDD, IOVSS, VDD, VSS, ``scan_en``, ``trst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``,
                 ``clk``, ``rst_n``, ``fault_n``, VDD, VSS, IOVDD, IOVSS, IOVDD, IOVSS
   north  12     IOVDD, VDD, VSS, IOVSS, IOVDD, VDD, VSS, IOVSS, IOVDD, IOVSS, IOVDD, IOVSS
   ====== ====== =====================================================================================

1.3 Pad cells
-------------

Every signal has a pad of the kit. The pad cells and their loads at the
pin are listed below, with the pin capacitance of the slow corner.

.. table:: Signal pad cells

   ======================== ===================================== ========= ==================
   Pad cell                 Signals                               Pin       Load tables
   ======================== ===================================== ========= ==================
   sg13g2_IOPadIn           26 inputs                             0.22 pF   none
   sg13g2_IOPadOut16mA      21 outputs, two-state, with           not given to 15 pF
                            ``spi_miso``
   sg13g2_IOPadTriOut16mA   ``tdo``, three-state                  0.25 pF   to 10 pF
   ======================== ===================================== ========= ==================

``tdo`` is high impedance outside the shift states of the TAP, so a pull
resistor on the board keeps it defined. In functional use ``trst_n`` should
be held low and ``scan_en`` tied low. The TAP then stays in reset and the
chip can't enter test mode.

``spi_miso`` is driven at all times and can't share a MISO line with
other slaves. The chip drives it through a two-state pad, like every
output but ``tdo``, and the SPI slave has no output enable. Its MISO
flip-flop is low outside the data phase of a READ frame and is held low
while ``spi_cs_n`` is high (the Chimes-TMR interface, section 4.1). The
board must therefore give the chip a MISO line of its own, or put a
three-state buffer that ``spi_cs_n`` low enables between ``spi_miso`` and
a shared line. The buffer's delay then comes out of the ``spi_miso``
budget of section 3.2.

2 Clocks
========

The board supplies three clocks, and the chip forwards two clocks that it
divides from ``clk``. They are listed below with their periods in each
mode. The three input clocks are asynchronous to each other. The modes
and the clocks that run in each are defined in the specification,
section 10.3.

.. table:: Clocks

   ============ ========== ======================== ============================ ======================
   Clock        Pin side   Source                   func, jtag, bist             shift, capture
   ============ ========== ======================== ============================ ======================
   ``clk``      south      board or tester          117.5 MHz (8.51 ns)          25 MHz (40 ns)
   ``spi_sck``  west       SPI master               25 MHz at most (40 ns)       25 MHz, in phase
                                                                                 with ``clk``
   ``tck``      south      JTAG tester              20 MHz at most (50 ns)       stopped once
                                                                                 SCAN_MODE is loaded
   ``in_clk``   west       chip, ``clk`` / 4        29.4 MHz (34.04 ns)          6.25 MHz (160 ns)
   ``out_clk``  east       chip, ``clk`` / 2        58.8 MHz (17.02 ns)          12.5 MHz (80 ns)
   ============ ========== ======================== ============================ ======================

The board times the sensor and actuator ports against ``in_clk`` and
``out_clk`` at their pins (the Chimes-TMR interface, section 2). Both start
low after a chip reset and run whenever the chip is out of reset.

3 Board loads and budgets
=========================

3.1 Loads
---------

Timing assumes the board conditions below at every pin.

.. table:: Board conditions

   ====================== ========== ===============================================================
   Condition              Value      Pins
   ====================== ========== ===============================================================
   Output load            10 pF      every output, including the trace and the far end's input
   Input transition       0.5 ns     every input
   ====================== ========== ===============================================================

The 16 mA output pads take about 4.2 ns into 10 pF at the slow corner.
The 10 pF lies above their Liberty limit (2.1 pF at the slow corner, 6.5
pF at the fast one) and inside their delay tables, which reach 15 pF, so
the timing of the two-state outputs is characterized. ``tdo`` is the
exception, because its pad's tables end at 10 pF (section 11.1). A heavier
load adds delay that comes out of the budgets of section 3.2.

3.2 Budgets at the pins
-----------------------

The board budgets at the pins are listed below. Each is the time that the
board and the device at its far end may take outside the chip. The minimum
is 0 ns for each of them.

.. table:: Budgets at the pins

   ============================== ============== ===================== ============================================================
   Pins                           Budget         Modes                 Reference
   ============================== ============== ===================== ============================================================
   ``in_port``                    in 15 ns       func, jtag, bist      ``in_clk`` rising at its pin, captured at the next rising edge
   ``out_port``, ``out_valid``    out 7 ns       func, jtag, bist      ``out_clk`` rising at its pin, on which the board samples
   ``spi_mosi``, ``spi_cs_n``     in 18 ns       all                   ``spi_sck`` falling, on which the master launches
   ``spi_miso``                   out 20 ns      all                   ``spi_sck`` rising, on which the master samples
   ``tdi``, ``tms``               in 20 ns       all                   ``tck`` falling, sampled on the next rising edge
   ``tdo``                        out 20 ns      all                   ``tck`` rising, on which the host or the next device samples
   every scan pin, ``scan_en``    in, out 10 ns  shift, capture        ``clk`` at 40 ns
   ============================== ============== ===================== ============================================================

``tdo`` leaves on the falling edge of ``tck``, and the host or the next
device in the chain samples it on the following rising edge, half a period
later, as IEEE 1149.1 has it. The chip misses that budget at 20 MHz. At the
slow corner ``tdo`` is valid 6.99 ns after the falling ``tck`` edge at the
pins, 4.70 ns of it the pad into 10 pF, and at 20 MHz the budget with
the 3% setup uncertainty leaves 3.5 ns (run R30: 3.49 ns short at the slow
corner and 1.02 ns at the typical corner, met at the fast corner). At a
``tck`` period T the receiver samples T/2 after the launch, so the board
keeps its 20 ns while T/2 - 0.03 T - 6.99 ns is at least 20 ns, that is
for T of at least 57.43 ns. A receiver that samples on the rising edge
therefore works with the 20 ns budget at a ``tck`` of up to 17.4 MHz (a
57.5 ns period). At 20 MHz the board and the receiver get 16.5 ns instead
of 20 ns. A tester that samples ``tdo`` on the next falling
edge, a full period after the launch, keeps the whole 20 ns.

``scan_en`` changes between shift and capture. In run R30 it meets the
budget with 0.11 ns of hold at the fast corner for a change at the ``clk``
edge and 0.12 ns of setup at the slow corner for a change 10 ns after it,
at the falling-edge ``spi_sck`` flip-flops. It therefore works anywhere
from 0 to 10.1 ns after the rising ``clk`` edge.

``rst_n`` and ``trst_n`` are asynchronous inputs, and ``fault_n`` is an
asynchronous status output. The board may sample ``fault_n`` at any time.

In normal operation an output write reaches ``out_port`` only when the
last core has made it, so the largest start stagger adds to the actuator
latency. At the largest stagger of 255 cycles that is 2.17 us.

4 Resets
========

4.1 Reset inputs
----------------

The resets that the board and the supervisor apply are listed below with
their minimum lengths. What each clears is given in the Chimes-TMR
interface, section 3.

.. table:: Resets

   ============ ======================== ================================= ==========================
   Reset        Pin or source            Active                            Minimum length
   ============ ======================== ================================= ==========================
   Power-on     supervisor ``por_n``     low, until the supply is valid    set by the supervisor
   Chip reset   ``rst_n``                low, asynchronous                 4 ``clk`` cycles
   TAP reset    ``trst_n``               low, asynchronous                 1 ``tck`` cycle
   SPI frame    ``spi_cs_n``             high                              100 ns
   ============ ======================== ================================= ==========================

The chip reset is released two ``clk`` edges after ``rst_n`` rises, so
``clk`` must run while it is low and for those two edges after.

4.2 Reset sequence
------------------

The supply supervisor holds the chip reset and the TAP reset through
``por_n`` until the supply is valid. The board then applies the steps
below.

1. Hold ``rst_n`` low with ``clk`` running for at least the minimum length
   of the chip reset.
2. Keep ``spi_cs_n`` high while ``rst_n`` is low and for at least 100 ns
   after it rises. A frame that a chip reset cuts is ignored to its end,
   so a host that was in mid-frame must end the frame first.
3. Leave ``trst_n`` low unless the TAP is used.

A chip reset does not touch the TAP, and a TAP reset does not touch the
rest of the chip. ``in_clk`` and ``out_clk`` start low after a chip reset.
Fail-safe is left only by a chip reset.

4.3 Reset distribution
----------------------

The chip reset reaches its flip-flops through a buffered tree that the
placement stage builds from the output of the reset synchronizer's
test-mode mux. The synchronized reset in func, jtag and bist and ``rst_n``
in capture therefore pass the same tree. Every one of the 3,342 reset pins
lies 9 buffer stages below the mux, with at most 8 pins on a leaf buffer.
The 277 pins above the lowest memory row hang from a subtree of their own,
so that one tree net crosses that row.
Insertion delay and its spread are given below for run R12.

.. table:: Reset tree, run R12

   ================== ============================ ===========
   Corner             Insertion, mux to reset pin  Spread
   ================== ============================ ===========
   slow_1p08V_125C    1.543 to 2.085 ns            0.542 ns
   typ_1p20V_25C      1.021 to 1.422 ns            0.401 ns
   fast_1p32V_m40C    0.713 to 1.014 ns            0.301 ns
   ================== ============================ ===========

Recovery and removal are met in every mode at the slow and fast corners,
with at least 5.339 ns of recovery and 0.471 ns of removal slack
(run R12, ``make check-reset``). Shift mode holds the reset inactive. In
release 1.0 slew repair had strung the reset through 4 to 34 buffers, with
insertion from 0.685 to 5.633 ns at the slow corner.

5 Supply supervisor
===================

5.1 Block and views
-------------------

The supply supervisor and power-on reset of the product family is an
analog block placed as a black box in the notch at the north-east of the
core. Its layout is not part of this design, and the chip is built and
checked with the abstract, timing views and simulation model below. They
were written for the black box and not derived from the block's layout,
so the block as delivered must match their size, pins and leakage.

.. table:: Supervisor views

   ============== ================================================================================
   View           Contents
   ============== ================================================================================
   Abstract       240 x 200 um, placed unrotated 20 um in from the notch's south-west corner.
                  ``trim[3:0]`` and ``por_n`` on Metal3 at the west edge, 2.4 to 12.8 um above
                  the south-west corner. VDD and VSS as four Metal4 straps each, which the
                  core grid's Metal5 stripes cross. Metal1 to Metal4 are obstructed.
   Timing         Slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C), with
                  no timing arcs. ``trim`` inputs of 0.005 pF and 1.0 ns maximum transition,
                  ``por_n`` with a 0.1 pF maximum load.
   Model          Holds ``por_n`` low for 200 ns after power-up, and pulls it low while the
                  trim is 12 or more, as a threshold above the supply would.
   ============== ================================================================================

The notch is 731.52 x 703.08 um, so the block may grow to that size with
its signal pins kept at its south-west corner. That corner meets both arms
of the L and gives ``trim`` and ``por_n`` the shortest route into the
core. Core signals and the fill are kept off the block.

5.2 Timing
----------

The views give the supervisor's pins no arcs, so the constraints bound
its two paths instead. ``por_n`` is asynchronous and joins ``rst_n``
ahead of the reset synchronizer, and its path from the block is held
within one core period (8.51 ns) with no hold check. ``trim[3:0]`` is
static while the supervisor is in use, and its path from the TRIM
register is held within the same bound.

The trim comes from the TRIM register, with a reset value of 8, which
test mode forces. ``por_n`` resets the chip and the TAP. A trim that sets
the threshold above the supply pulls ``por_n`` low, which resets the chip
and with it TRIM, so the program and settings are lost. The trim steps of
the supervisor must therefore be known before TRIM is written.

6 Programming sequence
======================

The host programs the chip over SPI with the frames of the Chimes-TMR
interface, section 4.1, in the steps below. Addresses and fields are those
of sections 4.2 and 4.3.

1. Reset the chip as section 4.2 describes. CONTROL.RUN is then 0.
2. Read ID and compare it with 0x4348_0001 to check the link.
3. Write the program into the instruction SRAM from address 0x0000 and
   the initial data into the data SRAM from 0x0800, and read them back to
   check them.
4. Write STAGGER with the start delays of cores 1 and 2.
5. Write LAG_LIMIT if the reset value does not suit the program. It must
   lie above the largest stagger.
6. Write TRIM if the supervisor needs another threshold than the reset
   value.
7. Write 1 to CONTROL.RUN to start the cores.
8. Watch ``fault_n`` and read STATUS, FAILURES, REINTEGRATIONS and
   RELEASED as needed.

A new program is loaded by writing 0 to CONTROL.RUN and repeating steps 3
to 7. After fail-safe the chip must be reset first.

7 Test sequence
===============

7.1 Identification and BIST
---------------------------

The tester runs the memory self-test over JTAG with ``clk`` at 117.5 MHz,
in the steps below. The instruction codes are those of the Chimes-TMR
interface, section 8.

1. Reset the TAP with ``trst_n`` low, or with five ``tck`` cycles with
   ``tms`` high.
2. Shift out IDCODE and compare it with 0x5CE3_1001 (0x4CE3_1001 in
   release 2.0, 0x3CE3_1001 in releases 1.2 to 1.4, 0x2CE3_1001 in
   release 1.1).
3. Load BIST_RUN and enter Run-Test/Idle. The BIST starts and the cores
   are stopped.
4. Load BIST_STATUS and shift it out until done is set.
5. Check that the twelve pass bits are set.

The BIST overwrites the memories, so the program must be loaded again
before the cores run.

7.2 Scan
--------

Scan runs with ``clk`` at 25 MHz, in the steps below.

1. Load SCAN_MODE and leave the TAP in Run-Test/Idle. Test mode holds while
   SCAN_MODE is the current instruction, and ``tck`` can then stop.
2. Hold ``rst_n`` high, because in test mode it drives the asynchronous
   resets of the flip-flops directly.
3. Drive ``spi_sck`` with the same 40 ns clock, in phase with ``clk``,
   because the SPI domain is scanned on it.
4. Shift with ``scan_en`` high. The scan inputs of the 8 chains are
   ``in_port[7:0]`` and the scan outputs ``out_port[7:0]``.
5. Capture with ``scan_en`` low for one ``clk`` cycle.
6. Leave test mode with a TAP reset or another instruction.

Every chain shifts exactly as many cycles as it has flip-flops, so each
flip-flop is a scan cell of its own. Chain 6 starts with the ``spi_sck``
flip-flops: its scan input feeds the falling-edge flip-flops, a lockup
latch passes their last bit to the rising-edge flip-flop ``spi_miso``, and
a second latch passes that bit to the ``clk`` flip-flops. The chain
description of the hand-off views lists every cell with its clock and
edge.

7.3 Version field
-----------------

IDCODE bits 31:28 hold the version, which is 0x5 in release 2.1, 0x4 in
release 2.0, 0x3 in release 1.2 and 0x2 in release 1.1. Release 1.2 moved bit 28 from its tie-low to its tie-high
cell by the steps below, in its ECO stage (section 10.1). Each bit
is driven by one cell of a tie pair in ``u_core.u_tap``
(``u_versionN_high`` and ``u_versionN_low`` for bit N), and the other cell
of the pair has an open output. The eight cells stand in one row beside the
TAP, each tie-high next to its own tie-low, and they are fixed and
dont-touch in the database, so that repair, fill and ECO steps leave them
in place. A new version changes Via1 and the metal above it, and no cell.
The steps below are taken for every bit whose value changes.

1. In the netlist, the bit's net is disconnected from the output of the
   tie that drives it (L_HI of ``_high``, L_LO of ``_low``) and connected
   to the output of the other tie of the pair. The net keeps its name and
   its reader in the TAP.
2. In the layout, the Via1 on the old tie's output and the Metal2 to it
   are removed, and Metal2 with a new Via1 joins the net to the other
   tie's output in the same row. With OpenROAD on the final database:
   clear dont-touch on the pair and its net, start an incremental global
   route, disconnect and connect the two pins, destroy the wires of the
   touched nets, end the global route, run the detailed router, and set
   dont-touch again.
3. ``VERSION`` in the TAP's RTL and ``IDCODE_VERSION`` in the layout
   check settings are set to the new version, so that the equivalence
   check, the testbenches and the layout checks state it.

The COMPONENTS, PINS and SPECIALNETS sections of the new DEF must equal
those of the previous database, and an XOR of the two GDS files must be
empty on every layer below Metal1. ``make check-version VERSION_DEF=FILE``
must report the new version with both ties of every bit within 20 um of
each other and of the TAP, ``make idcode-sim`` on the new netlist must read
the new IDCODE, and equivalence, DRC and LVS must pass. Run R08 moved bit
28 this way on a trial database: only that bit's net was routed anew, the
cell, pin and supply sections stayed equal, and both checks read 0x3
(0x3CE3_1001).

7.4 Production test
-------------------

The production test program of the specification, section 13.3, is
handed off as one STIL file (the hand-off views, section 9). The tester
applies it in the order of its parts, with the three waveform tables
below. Every part begins from a state that the part before it leaves, so
the parts must not be reordered. The patterns within the capture part do
not depend on the macros' contents and can be split or reordered.

.. table:: Waveform tables of the production test program

   ======= ========== ================================= ============================= ===========
   Table   Period     Pulses                            Other inputs change at        Strobe
   ======= ========== ================================= ============================= ===========
   tap     100 ns     ``tck`` 25 to 75 ns               0 ns                          20 ns
   scan    40 ns      ``clk``, ``spi_sck`` 10 to 30 ns  20 ns, ``scan_en`` 15 ns      8 ns
   core    8.511 ns   ``clk`` 2.0 to 6.255 ns           0 ns                          1.5 ns
   ======= ========== ================================= ============================= ===========

In the scan table ``scan_en`` changes 5 ns after the rising edge of the
scan clocks, inside its budget of 0 to 10 ns (section 3.2) and 5 ns ahead
of the other inputs.

In the core table ``tck`` and ``spi_sck`` are driven as data and change
only at the start of a cycle, which keeps their edges 2 ns from those of
``clk``. ``spi_sck`` then runs at 23.5 MHz (three cycles low and two high)
and ``tck`` at 19.6 MHz. The whole program takes 6.32 ms of tester time.

The tester must strobe ``tdo`` only where the file expects a value, since
the pad is high impedance outside Shift-IR and Shift-DR. A die passes when
every expected value of the file is met. The masked bits are written as X
and are not compared.

8 Power and IR drop
===================

The core power and the static drop of the core grid are listed below.
Power is that of the final netlist with its parasitics, at the typical
corner in func mode, averaged over a whole run of the chip testbench. The
workload run is the sustained three-core workload, and the BIST run
includes the TAP sequences around the March C- test. The drop limit is
derived in the specification, section 12, and holds at the power of the
heavier run. That is the BIST run, so sign-off takes its activity for
power and drop.

.. table:: Power and IR drop

   ============================== ======== ======================== ============ ============
   Figure                         Limit    Run R04                  Run R05      Run R06
   ============================== ======== ======================== ============ ============
   Power, workload run            none     39.49 mW                 40.38 mW
   Power of the pads, workload    none     not reported             11.50 mW
   Power, BIST run                none     not measured             44.05 mW     44.05 mW
   Static drop, workload          1.6%     0.26% VDD, 0.21% VSS     0.244%
   Static drop, BIST run          1.6%     not measured             0.268%       0.268%
   ============================== ======== ======================== ============ ============

Run R04 is the whole sign-off of the layout of commit 50db3cc, run R05
measured both runs on the layout of commit b25caa5, and run R06, the
release run, is the whole sign-off of commit 30944d3, which takes the BIST
run's activity. The layouts of R05 and R06 are the same (the final DEF and
netlist are equal byte for byte). Their figures are
given in the Chimes-TMR run record, in the records of R04 and R05, and
R04's drop on VSS in the status table of the project overview. The March
sequence itself takes 43.8 us of the 141.9 us BIST run, so the power
during that sequence is higher than the run's average. It was not
measured.

9 Views
=======

The chip is handed over as a GDS with seal ring and fill, a LEF abstract
with its pad pins, Liberty timing models at the three corners, the final
netlist, SPEF at each corner, one SDC for each mode and the scan chain
description with its test-mode setup. They are built from the final
database by ``make views``. Each view, its file and how it was made and
checked are given in the Chimes-TMR hand-off views, section 1 (Views).

10 Spare cells
==============

The core holds 104 groups of spare cells for metal-only changes. Each
group contains the cells below. The gate inputs are tied to the group's
own tie cells, and every output is open except the flop's Q, which drives
the next scan input of its chain. The seven groups within half a pitch of
the output register's column, at the east edge, hold four inverters, two
NAND2 and three muxes in place of two, one and one, and a second low tie
cell, because release 1.2's change took those kinds there and ran short
of muxes.

.. table:: Cells of a spare group

   =================== ======= ==============================================
   Cell                Count   Inputs
   =================== ======= ==============================================
   sg13g2_inv_2        2       A low
   sg13g2_nand2_1      1       A and B high
   sg13g2_nor2_1       1       A and B low
   sg13g2_mux2_1       1       A0 and A1 low, S high
   sg13g2_buf_2        1       A low
   sg13g2_sdfrbp_1     1       D low, RESET_B high, CLK on ``clk``, SCE on
                               ``scan_en``, SCD in its chain
   sg13g2_tielo        1       none
   sg13g2_tiehi        1       none
   =================== ======= ==============================================

The groups stand on a 180 um grid over the L, with more where the grid
leaves a gap, so that every cell of the chip lies within 150 um of a
group's centre, measured in a straight line between cell centres. The
figures of release 2.0 (run R22) are given below.

.. table:: Spare cells, release 2.0

   ==================================== ==================================
   Figure                               Value
   ==================================== ==================================
   Groups, cells                        104, 978
   Area                                 14,987 um2
   Farthest cell from a group's centre  130.8 um (limit 150 um)
   Farthest member from its centre      31.4 um (limit 50 um)
   Spare flops in the chains            104
   ==================================== ==================================

The gates, the tie cells and their nets are dont-touch in the database, so
no repair sizes or removes them. The spare flops are not, because the
clock tree builder refuses a dont-touch sink. They are kept because each
drives a scan input, and they are scanned like every flop outside the TAP.

A metal-only change starts from the final database. The spare list of the
hand-off views names each spare with its place and what drives each
input. A gate is taken by moving its inputs from the tie net to the new
nets and joining its output to its loads. A flop is taken by joining D,
RESET_B and its outputs, while CLK, SCE and SCD stay as they are, so that
the chains and their description keep their order. The touched nets are
then routed as section 10.1 describes, and the views are written again.

10.1 Release 1.2
----------------

Release 1.2 drove the output port to 0 in fail-safe with spare cells
alone, on release 1.1's finished database, and moved IDCODE bit 28 to its
tie-high cell. Release 2.0 has this change in its RTL, and its own spare
cells are all free. The steps below are kept as the method of a later
metal-only change. Release 1.2's commit (3072de5) builds them with
``make eco-layout`` and ``make eco-gds``, and a change on release 2.0
gets a level of its own with the scripts flow/eco_held_wires.py,
flow/eco_route.tcl and flow/eco_finish.tcl.

1. A script of the change connects the spares (for release 1.2,
   eco_safe_output.tcl with the groups and gates of its settings) and
   removes the wires of every net whose pins change. It writes the list of the spares it used
   (eco_spares.txt) and of the changed nets.
2. flow/eco_held_wires.py writes a copy of that DEF in which every
   unchanged net with wires on TopMetal1 (606 nets) is special wiring
   with the same shapes. flow/eco_route.tcl routes that copy
   incrementally on Metal1 to Metal5, so the router can move other
   neighbours where a spare's pin needs the room, but never a held wire,
   and puts no new wire on TopMetal1.
3. The regular nets' wires are spliced back into the edited DEF, and
   flow/eco_finish.tcl makes the database and the extraction from it.

The spares take the functions below. ``safe_load_n`` is
NAND2(``fail_safe``, ``out_clk``), buffered down the output register's
column. Each port bit's next value is gated by a mux with A0 on its tie
(the bit is ``next`` while ``safe_load_n`` is high, 0 otherwise), by a
NOR2 of the inverted next value and ``safe_load``, where an inverter
drives the flop in release 1.1 (that inverter's output is left open), or
by a NAND2 and an inverter. The spare flop of group 83 holds
``safe_written``. It leaves its ties for the chip reset net of
``out_valid`` and a NAND2 that sets it, while CLK, SCE and SCD stay in
chain order.

.. table:: Spare cells used by release 1.2

   ====================================== ====================== =======================================
   Function                               Groups                 Cells
   ====================================== ====================== =======================================
   ``fail_safe`` repeaters                75, 77, 79, 69         4 buf_2
   ``safe_load_n`` and its buffer tree    71, 59, 47, 35, 15     1 nand2_1, 5 buf_2
   ``safe_load`` beside each NOR2 or mux  15, 35, 47, 59, 71,    7 inv_2
                                          82, 83
   Port bits 0, 4, 6, 8, 11, 15           15, 35, 47, 59, 71, 82 6 mux2_1
   Port bits 1, 3, 5, 9, 10, 12, 13       15, 35, 47, 59, 71,    7 nor2_1
                                          83, 82
   Port bits 2, 7, 14                     35, 47, 82             3 nand2_1, 3 inv_2
   ``safe_written`` and its set term      83                     1 sdfrbp_1, 1 nand2_1
   ``out_valid``                          83                     1 mux2_1
   ====================================== ====================== =======================================

The 39 cells left the spares below in the three columns of groups nearest
the east edge of release 1.1's layout (group 3, south of port bit 0, was
unused). Group 82 stood 170 um west of group 83, and the repeaters lay on
the way from the voter.

.. table:: Spares left after release 1.2 (free of total)

   ===================== ======= ======= ======= ======= ======= =======
   Column                inv_2   nand2   nor2    mux2    buf_2   flop
   ===================== ======= ======= ======= ======= ======= =======
   East, x 2,400-2,440   6/14    3/7     1/7     1/7     2/7     6/7
   x 2,240-2,280         12/14   6/7     6/7     6/7     7/7     7/7
   x 2,050-2,090         14/14   7/7     7/7     7/7     6/7     7/7
   ===================== ======= ======= ======= ======= ======= =======

Release 2.0's column at the east edge holds 21 muxes, 14 NAND2 and 28
inverters, more than release 1.2's change took there (17 gates with the
NOR2 pairs that stood in for muxes).

11 Open items
=============

11.1 Sign-off items
-------------------

The items that sign-off still reports stand in the project's list of
open items. Each is listed below with what it means for the board.

.. table:: Open sign-off items

   ============================== ================================== ==================================================
   Item                           Figure (run)                       Meaning for the board
   ============================== ================================== ==================================================
   ``tdo`` pad load               10.25 pF against 10 pF tables,     The ``tdo`` load must stay at 10 pF, trace,
                                  every layout (R06 to R30)          pull resistor and tester input included.
   ``tdo`` budget against the     3.49 ns short at the slow corner,  A receiver that samples on the rising ``tck`` edge
   rising ``tck`` edge            1.02 ns at the typical (R30)       works up to 17.4 MHz with the 20 ns budget
                                                                     (section 3.2).
   ============================== ================================== ==================================================

Releases 1.1 to 1.4 also kept the project's clock check open at the port
registers (0.348 ns from the mean insertion against 0.300 ns at the slow
corner). Release 2.0 meets it (run R22).

The ``tdo`` pad (sg13g2_IOPadTriOut16mA) sees the board's 10 pF and its
own 0.25 pF, which lie above the 10 pF top of its delay and transition
tables at every corner. ``tdo`` must stay three-state for IEEE 1149.1, and
every three-state and bidirectional pad cell of the kit ends its tables at
the same 10 pF, so no other pad removes the item. The pads were read from
the kit's IO Liberty at the three sign-off corners, and their figures are
listed below. The pin capacitance is the larger of the pin's rise and
fall values, which the timer adds to the board load.

.. table:: Three-state and bidirectional pads of the kit

   ======================== ============== ========================== ========================== ============
   Pad cell                 Kind           Pin (pF), slow, typ, fast  Limit (pF), slow, typ,     Table top
                                                                      fast
   ======================== ============== ========================== ========================== ============
   sg13g2_IOPadTriOut4mA    three-state    0.171, 0.167, 0.164        0.66, 1.11, 1.69           10 pF
   sg13g2_IOPadTriOut16mA   three-state    0.251, 0.243, 0.237        2.22, 4.21, 6.50           10 pF
   sg13g2_IOPadTriOut30mA   three-state    0.347, 0.332, 0.321        0.70, 4.86, 10.08          10 pF
   sg13g2_IOPadInOut4mA     bidirectional  0.192, 0.190, 0.189        0.60, 1.08, 1.65           10 pF
   sg13g2_IOPadInOut16mA    bidirectional  0.273, 0.266, 0.261        2.19, 4.20, 6.47           10 pF
   sg13g2_IOPadInOut30mA    bidirectional  0.371, 0.358, 0.347        0.67, 4.83, 10.00          10 pF
   ======================== ============== ========================== ========================== ============

Beyond the last index the timer extends the last segment of each table,
7 to 10 pF, in a straight line. The ``tdo`` delay at 10.25 pF therefore
rests on that extension and not on a characterized point. The figures of
the ``tdo`` pad's data arc are listed below, each from the steeper of its
rise and fall tables.

.. table:: tdo pad beyond its tables

   ================= ========= =========== ================ ================ =================
   Corner            Load      Delay at    Slope, 7 to      Delay added      Transition added
                               10 pF       10 pF            beyond 10 pF     beyond 10 pF
   ================= ========= =========== ================ ================ =================
   slow_1p08V_125C   10.25 pF  4.64 ns     0.169 ns/pF      0.042 ns         0.084 ns
   typ_1p20V_25C     10.24 pF  2.81 ns     0.110 ns/pF      0.027 ns         0.053 ns
   fast_1p32V_m40C   10.24 pF  1.96 ns     0.078 ns/pF      0.018 ns         0.036 ns
   ================= ========= =========== ================ ================ =================

The delay at 10 pF is the table's largest, at the slowest input
transition. In every table of the pad's data and enable arcs, the slopes
of the segments from 4 to 7 pF and from 7 to 10 pF differ by less than
5%. The tables are therefore close to straight where they end, and the
extension over 0.25 pF is in error by well under 0.01 ns. The timed
``tdo`` path includes the extension. It misses its budget against the
rising ``tck`` edge by far more than the extension adds (section 3.2).

11.2 Limitations
----------------

``spi_miso`` is not three-state, and the chip can't share a MISO line
with other slaves (section 1.3). This is not a sign-off item. It is
entered in the Chimes-TMR design review as finding I1.
