.. ============================================================================
.. specification.rst      Chimes-TMR design, floorplan and clocking
.. ============================================================================

==========================
Chimes-TMR specification
==========================

1 Design
========

Chimes-TMR is a triple-modular-redundant control processor for the
attitude and propulsion electronics of small satellites. It is built in
IHP SG13G2 as one flat chip and runs at 117.5 MHz (8.51 ns). Three
identical RV32E cores run one program from a staggered start. Each store
and output-port write that a core commits is queued with a sequence number
in the skew buffer of that core.

The voter takes the queued entries of the three cores in sequence order
and releases an entry on which at least two cores agree. A released
output-port write drives the actuator port, and a released data store is
counted. A core whose entry disagrees, or which falls too far behind the
others, is marked failed. The resync unit then copies the data memory and
registers of a survivor into it while the other two keep running, and
restarts it at a sequence boundary. When no two cores agree the chip
enters a fail-safe state in which the output port keeps its last value.

The host loads programs and reads status over an SPI slave. A 16-bit input
port carries sensor samples, replicated so that staggered cores read equal
values. A 16-bit output port with a forwarded clock drives the actuators.
An IEEE 1149.1 TAP selects scan and runs a March C- BIST on the twelve SRAM
macros.

The top ``chimes_chip`` holds the pad ring, the supply supervisor in the
notch of the L-shaped core, and ``chimes_core`` with the units below. The
pins, registers and protocols are given in the Chimes-TMR interface. This
document gives the internal design, the floorplan and clocking, and the
sizes and margins derived from them.

2 Units and sizes
=================

The units and their planned sizes are listed below. The estimates are the
statement of work's, in instances after synthesis, without the SRAM macros.

.. table:: Units

   ===================== ========== ============= ===============================================================
   Unit                  Instances  Estimate      Contents
   ===================== ========== ============= ===============================================================
   ``cpu``               3          7,000 each    RV32E core, three stages, 15 x 32 register file in flip-flops
   ``skew_buffer``       3          with voter    two 2P 256x32 macros, write and read pointers
   ``voter``             1          4,500         window of heads per core, 64-bit two-of-three compare, release
   ``resync``            1          1,500         copy engine, store forwarding, restart control
   ``host``              1          2,500         SPI slave, clock-domain crossing, registers, program loader
   ``ports``             1          1,000         input sampling and replication, output register, clock dividers
   ``tap``, ``bist``     1 each     2,800         IEEE 1149.1 TAP, March C- engine
   ``supply_supervisor`` 1          black box     power-on reset and supply monitor
   Total                            33,000
   ===================== ========== ============= ===============================================================

2.1 Window depth
----------------

The voter parameter ``WINDOW_DEPTH`` sets how many head entries of each
core are held in the window. The planned depth is 4, and 2 to 8 are
accepted. Each step of depth adds 64 flip-flops per core (192 in all) and
their compare selection. The depth also sets the release rate of data
stores, because the window must cover the read latency of the skew buffer
(the macro read and the capture at its pins) while one entry is decided
per cycle.

.. table:: Window depth

   ============= ========================== ===================
   Depth         Data stores released       Window flip-flops
   ============= ========================== ===================
   2             one every other cycle      384
   4 (planned)   one per cycle              768
   8             one per cycle              1,536
   ============= ========================== ===================

3 Core
======

3.1 Pipeline
------------

Each core executes RV32E without CSRs (the Chimes-TMR interface, section
5.1) in three stages, which are listed below.

.. table:: Pipeline stages

   ====== ======================================================================================
   Stage  Work
   ====== ======================================================================================
   F      The next PC drives the instruction SRAM address. The 64-bit read word is captured
          in the instruction register at the macro pins.
   X      The 32-bit instruction is selected by PC[2] and decoded, the registers are read,
          and the ALU, branch and load/store address are computed. Address and store data
          go to the data SRAM.
   M      The data SRAM is accessed. Load data is captured in a load register at the macro
          pins, and a store is committed to the data SRAM and to the skew buffer.
   ====== ======================================================================================

Load data is aligned and written into the register file in the cycle after
M, with a bypass into X. A taken branch or jump is resolved in X and
discards the fetch behind it. Straight sequences of stores and ALU
instructions run at one per cycle, which the sustained workload relies on.
The register file holds 15 registers of 32 bits in flip-flops, each behind
a clock gate, which ``scan_en`` opens in test.

3.2 Stalls
----------

The causes of a stall and their effect are listed below.

.. table:: Stalls

   ================================================= ==========================================================
   Cause                                             Effect
   ================================================= ==========================================================
   Load result used by the next instruction          one cycle
   Skew buffer with two or fewer free entries        no store or output write moves into M
   Loader or resync on the SRAM that the core needs  the core waits, because the memory port has priority
   Input-port read with no sample ready              the read waits in M (section 7.1)
   Resync stall                                      all stages are frozen for the cycle, with no side effect
   Hold (resync or fail-safe)                        nothing new issues, and instructions in flight complete
   Run low (before start, during resync, in BIST)    nothing is fetched
   Halt                                              the core stops until RUN is cleared or resync clears it
   ================================================= ==========================================================

4 Skew buffer
=============

Each core has a skew buffer of 256 entries in two 2P 256x32 macros. The
data macro holds the store data and the address macro holds the sequence
number, byte enables, output flag and word (the Chimes-TMR interface,
section 5.2). Port A is written from the commit port of the core and port
B is read by the voter. The full flag is registered and rises while two or
fewer entries are free, which leaves room for the store in M during the
cycle that the flag takes.

A core that leads by the largest stagger of 255 cycles while storing in each
cycle can fill its buffer and stall. This narrows the stagger and changes
no result. The 18-bit sequence number wraps, and the voter compares
sequence numbers modulo 2^18. This is safe because live cores can't differ
by more than the 256 entries of a buffer.

5 Voter
=======

5.1 Window and release
----------------------

The voter prefetches the head entries of each live core into its window
and decides them in sequence order, by the rule of the Chimes-TMR
interface, section 6.1. The 64-bit two-of-three compare and the release
decision take one cycle. A core whose entry differs from two equal ones is
marked failed.

Released output writes go to the output register, which takes one write
per ``out_clk`` period. An output write waits until the register can take
it, and the entries behind it wait too. Data stores are released at the
rate that section 2.1 gives.

A committed entry is written straight into the window (the bypass) only
when the window of that core is empty, its skew buffer holds no unread
entry and no read is in flight. Entries therefore stay in sequence order.

5.2 Release latency
-------------------

A released output write must reach the ``out_port`` pins within 7 core
cycles of the write of the third entry into its skew buffer, when no older
entry is waiting (the Chimes-TMR interface, section 6.1). The clock edge
that writes the third entry into its skew buffer also writes it into the
window by the bypass, and the cycles after that edge are allotted as
below. The voter has 4 cycles up to ``out_write``, the ports 2 and the
pad 1.

.. table:: Release latency budget

   ======= ============================================================ =========
   Cycle   Stage                                                        Unit
   ======= ============================================================ =========
   1       sequence match of the window heads                           voter
   2       64-bit two-of-three compare and release                      voter
   3       release register                                             voter
   4       ``out_write`` to the ports, registered at the output end     voter
   5       wait for the edge at which ``out_clk`` falls (0 or 1 cycle)  ports
   6       output register loaded, ``out_port`` changes at the pad      ports
   7       output pad into the board load (section 11.3)                pad
   ======= ============================================================ =========

5.3 Lag limit and fail-safe
---------------------------

The lag limit is a host register in cycles (the Chimes-TMR interface,
section 4.3). Its timer runs while two live cores have presented equal
entries and the third has not, and while a live core keeps the others
waiting on the input replication buffer. A later core presents each entry
later by its stagger, so the limit must stay above the largest stagger of
255 cycles. The stored minimum of 512 allows that twice.

The conditions for fail-safe are given in the Chimes-TMR interface,
section 6.2. In fail-safe all cores are held, the output register keeps its
value and ``fault_n`` stays low until a chip reset.

6 Resync
========

6.1 Sequence
------------

A reintegration runs in the steps below.

1. The failed core is stopped and cleared, and its skew buffer and window
   are emptied.
2. The 512 words of the data SRAM are copied from the source. The copy
   takes the data SRAM port of the source on alternate cycles, and the
   source stalls if it needs the port in such a cycle.
3. Each data store that the source commits after the copy starts is taken
   from the commit port of the source and written into the failed core, in
   commit order and after any copy write of the same word. Output writes
   are not forwarded.
4. The source is held at the boundary after its entry s until the voter
   has released all entries up to s and all forwarded stores are written.
5. The PC and registers x1 to x15 are copied through the state ports. The
   sequence counter of the failed core is set to s and its input read
   index to that of the source.
6. Both cores resume, and the voter counts the restarted core from s + 1.

The instruction SRAM is not copied, because no core can write it. A second
disagreement during a reintegration leads to fail-safe.

6.2 Source and drift
--------------------

The source is the lower-numbered survivor. While the copy and the register
transfer stall the source, the other survivor is stalled for as many
cycles. The stagger between the two survivors therefore stays as it was,
and repeated reintegrations don't add drift that would end in fail-safe
through the lag limit.

6.3 Time bound
--------------

A reintegration must end within 2,000 cycles of the failure while the
survivors commit one store every two cycles. The copy has priority on the
port of the source, so its 1,024 cycles don't depend on the workload. The
wait for the other survivor is at most the largest start stagger. The
budget is broken down below.

.. table:: Reintegration budget

   ============================================================ ==========
   Step                                                         Cycles
   ============================================================ ==========
   copy of 512 words on alternate cycles                        1,024
   wait for the other survivor to present s                     255
   register transfer, 16 words read and written                 32
   stop, flush, last forwarded stores and restart               64
   Total                                                        1,375
   ============================================================ ==========

This leaves 625 cycles of the 2,000.

7 Ports
=======

7.1 Input sampling and replication
----------------------------------

``in_port`` is captured into the sample register at the core clock edge at
which ``in_clk`` rises, every fourth cycle. The path from the pins to that
register is a four-cycle multicycle path. An assertion in the RTL checks
that the register loads only on that edge, which gives the exception its
proof.

The replication buffer holds 16 samples, from the read index of the
slowest live core onward, and returns them by the rule of the Chimes-TMR
interface, section 7.1. A sample is taken from the sample register only at
the read of the second live core, and the first reader waits in M until
then. One faulty core that reads first therefore can't fix a sample that
the survivors use. A reintegration copies the read index of the source
(section 6.1).

7.2 Output register
-------------------

The output register, ``out_valid`` and the ``out_clk`` toggle register
form a small unit at the east edge, each register beside its pad and all
on one clock branch. The ``out_clk`` pad sits in the middle of the
``out_port`` group. The output register loads only at the clock edges at
which ``out_clk`` falls. The ``in_clk`` toggle register sits with the
input sampling on the west side.

8 Host and test access
======================

The SPI slave works in the ``spi_sck`` domain. Raising ``spi_cs_n`` resets
only its bit counter and frame state. The request toggle and the held word
that cross into the ``clk`` domain are reset only by the chip reset, and
they stay stable until the ``clk`` domain has taken them. After a chip
reset the ``clk`` domain holds the slave in reset until a synchronizer
there has seen ``spi_cs_n`` high (the Chimes-TMR interface, section 3).
The crossings use two-flop synchronizers on a toggle or level handshake,
and held data is qualified by a synchronized toggle.

The host registers and the program loader work in the ``clk`` domain. The
loader writes all three cores at once through their memory ports while
RUN is 0, and writes the instruction SRAM 32 bits at a time into one half
of a 64-bit word. In test mode the supervisor trim is forced to its reset
value of 8, so scan shifting can't move the supervisor threshold.

The TAP works in the ``tck`` domain and is reset by ``trst_n`` or
``por_n``, never by ``rst_n``. Its instructions are listed in the
Chimes-TMR interface, section 8. SCAN_MODE drives ``test_mode``, BIST_RUN
starts the BIST by a toggle synchronized into ``clk``, and BIST_STATUS
captures synchronized copies of the BIST result, which is stable while
done is set.

9 Memories
==========

Each core owns four kit macros, so the chip has twelve. They are listed
below.

.. table:: SRAM macros

   ==================== ================================ ============ ======= ================= ===============
   Memory               Macro                            Wrapper      Count   Size (um)         Read, slow
   ==================== ================================ ============ ======= ================= ===============
   instruction          RM_IHPSG13_1P_512x64_c2_bm_bist  sram_imem    3       784.48 x 191.34   6.4 ns
   data                 RM_IHPSG13_1P_512x32_c2_bm_bist  sram_dmem    3       416.64 x 191.34   6.4 ns
   skew data, address   RM_IHPSG13_2P_256x32_c2_bm_bist  sram_skew    6       702.83 x 136.97   5.25 ns
   ==================== ================================ ============ ======= ================= ===============

The macros are used through their wrappers. The wrapper ties the ``*_DLY``
pins to 1 and registers the macro output at its pins, with nothing else
after DOUT in that cycle. The BIST ports are driven only by the BIST
engine. ``BIST_EN`` changes only with both memory enables low for a cycle
before and after, and the functional enables are forced low while it is
high. In BIST the wrapper compares the registered output in the next cycle
with the delayed expectation and keeps a sticky fail flag. The 2P wrapper
writes through port A and reads through port B, and the 256-word macros
ignore operations at addresses with bit 8 set.

10 Clocks, resets and modes
===========================

10.1 Clocks
-----------

``clk`` comes from a pad and is the only functional clock of the cores,
voter, resync unit, ports and BIST. ``spi_sck`` and ``tck`` are
asynchronous to ``clk`` and to each other. There are no internal divided
clocks. The ports use enables, and ``in_clk`` and ``out_clk`` are toggle
registers that drive their pads and are declared as generated clocks on
those ports. The periods and setup uncertainties are listed below. Hold
uncertainty is 0.05 ns for all clocks.

.. table:: Clocks

   ============ ================= ============= ================= =============
   Clock        func, jtag, bist  Setup         shift, capture    Setup
                period (ns)       uncertainty   period (ns)       uncertainty
   ============ ================= ============= ================= =============
   clk          8.5106            0.2553        40.0              1.2
   out_clk      17.0212           0.5106        80.0              2.4
   in_clk       34.0425           1.0213        160.0             4.8
   spi_sck      40.0              1.2           40.0              1.2
   tck          50.0              1.5           50.0              1.5
   ============ ================= ============= ================= =============

Setup and hold are closed in all five modes at the slow corner (1.08 V,
125 C) and the fast corner (1.32 V, -40 C), with 5% on-chip variation on
cells and nets. The clock reaches the SRAM clock pins earlier than their
capture registers, because the SRAM inputs have negative setup while their
outputs leave only about 1.4 ns of the cycle (section 14.2).

10.2 Resets
-----------

The resets, what each clears and their minimum lengths are given in the
Chimes-TMR interface, section 3. The chip reset enters the ``clk`` domain
through a reset synchronizer with asynchronous assertion and synchronous
release, which is bypassed to the raw ``rst_n`` in test mode. ``rst_n``,
``trst_n`` and ``fault_n`` are asynchronous and are bounded by a maximum
delay.

10.3 Modes
----------

The five timing modes and their case analysis are listed below, with the
clocks that the board runs in each. The periods are those of section 10.1.
``test_mode`` is the output of the TAP register that SCAN_MODE sets.

.. table:: Modes

   ========= ============ ======================= ================= ======================================
   Mode      clk          spi_sck                 tck               Case analysis
   ========= ============ ======================= ================= ======================================
   func      functional   running                 stopped, TAP      test_mode 0, scan_en 0
                                                  in reset
   jtag      functional   running                 running           test_mode 0, scan_en 0
   bist      functional   stopped                 running           test_mode 0, scan_en 0, BIST engine
                                                                    active, cores held
   shift     scan         in phase with clk       stopped           test_mode 1, scan_en 1
   capture   scan         in phase with clk       stopped           test_mode 1, scan_en 0
   ========= ============ ======================= ================= ======================================

All clocks are declared in all modes, so the crossings are timed as
asynchronous also where the board stops a clock.

11 Floorplan
============

11.1 Outline
------------

The core is an L inside a rectangle of W x H. The notch at the north-east,
0.35 W x 0.35 H, holds the supply supervisor. The outline is derived in
section 14.1 and is fixed at RTL freeze. The die carries a seal ring and
metal fill. The regions of the planned outline are listed below.

.. table:: Regions

   ============ ============= =========================================================================
   Region       Size (um)     Contents
   ============ ============= =========================================================================
   north arm    1,358 x 705   memory strip of three rows, each an instruction SRAM (west) and a data
                              SRAM (east) with a 40 um gap between them
   east arm     732 x 1,310   skew strip of three pairs of 2P macros, each pair facing a 60 um
                              channel that holds the window registers of its core
   elbow        1,358 x 1,310 three core regions side by side, the voter on the east edge next to the
                              skew strip, resync under the memory strip, host and input sampling on
                              the west, TAP and BIST on the south
   east edge    along pads    output register, ``out_valid`` and ``out_clk`` toggle register
   notch        732 x 705     supply supervisor, pins at its south-west corner
   ============ ============= =========================================================================

Each core has a placement region of its own, which also keeps the three
copies physically apart.

11.2 Memory strips
------------------

The SRAM abstracts block Metal1 to Metal4 and carry all pins on their
bottom edge. The lowest row of the memory strip faces south to the logic.
The upper two rows face each other across a 90 um channel that holds their
capture registers. The skew pairs face their channels in the same way.

The upper two rows reach the elbow only through the gap between the
instruction and data SRAMs and through the east end of the strip, 157 um of
Metal2 and Metal4 in all. Their crossing is held to about 130 nets per
core. The 32-bit instruction is selected, the byte masks are expanded and
the BIST data is generated and compared in the channel, and the loader
writes the instruction SRAM 32 bits at a time through the store path of
the core. The cut must stay under 60% of its tracks (section 14.1).
TopMetal1 may carry signals between the grid straps where they must cross
a macro strip. The buses from the two strips meet in the elbow, the
release and failure signals of the voter run round the corner to the
resync unit, and each long bus is registered at each end.

11.3 Pad ring
-------------

The die has 80 pads: 48 signals, 6 core VDD, 6 core VSS and 20 I/O supply
pads. No core supply pad sits on the notch edges, which are the parts of
the north and east sides that face the notch. The use of each side is
given below, and its slot count is derived in section 14.1.

.. table:: Pad ring

   ====== ====== ====== ============================================= ============================= =====================
   Side   Slots  Used   Signals                                       Core supplies                 I/O supplies
   ====== ====== ====== ============================================= ============================= =====================
   west   26     25     ``in_port[15:0]``, ``in_clk``, ``spi_sck``,   1 VDD, 1 VSS                  1 IOVDD, 1 IOVSS
                        ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
   east   26     24     ``out_port[15:0]``, ``out_valid``,            1 VDD, 1 VSS, south of        2 IOVDD, 2 IOVSS
                        ``out_clk`` in the middle of the group        the notch
   south  27     19     ``clk``, ``rst_n``, ``fault_n``, ``tck``,     2 VDD, 2 VSS                  3 IOVDD, 3 IOVSS,
                        ``tms``, ``tdi``, ``tdo``, ``trst_n``,                                      one pair at the
                        ``scan_en``                                                                 east end
   north  27     12     none                                          2 VDD, 2 VSS, west of         4 IOVDD, 4 IOVSS
                                                                      the notch
   ====== ====== ====== ============================================= ============================= =====================

Outputs are 16 mA pads, which take about 4.2 ns into the 10 pF board load
at the slow corner.

12 Power grid and IR drop
=========================

The grid runs on TopMetal1 (vertical) and TopMetal2 (horizontal) over the
Metal1 followpins. Metal5 stripes over each SRAM connect its Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. Signals route on Metal1 to
Metal5, and on TopMetal1 between the straps where they cross a macro strip.
The core supply enters only at the 6 + 6 core supply pads.

The static drop on each rail must stay within 2% at 1.25 times the heavier
of the all-macro BIST run and the sustained three-core workload. The drop
is linear in current, and sign-off computes it at the power of the
workload, so the limit there is 2% / 1.25 = 1.6% (19 mV of 1.2 V). This
holds while the workload is the heavier of the two. Should the BIST run
draw more, the limit at the workload scales down by the ratio of the two
powers.

The chip is one level. A single grid runs from the core supply pads to
all cells and macros, and one analysis covers it. No drop of a lower level
adds to it, so the whole limit belongs to this grid and none has to be
shared out.

13 Test
=======

13.1 Scan
---------

All flip-flops outside the TAP are scanned, in 8 chains whose lengths lie
within 4 flip-flops of each other. The chains use shared port pins (the
Chimes-TMR interface, section 1) and are stitched in placement order. The
scan-only wire must stay under 7% of the routed signal wirelength. The
``spi_sck`` domain is scanned on ``spi_sck``, with a lockup latch at every
chain crossing between ``clk`` and ``spi_sck``. In test mode the
asynchronous resets come straight from ``rst_n`` and ``scan_en`` opens the
clock gates.

The TAP and its registers are the test controller and are not scanned,
because shifting them would end test mode. The TAP reset does not depend
on ``rst_n``, and the trim forcing of section 8 keeps ``por_n`` from
resetting the TAP during shift. The chains cross three identical cores,
and the lockup and shift hold paths take most of the hold buffers, which
must stay under 10% of the cell area.

13.2 BIST
---------

The BIST runs March C- on all twelve macros in parallel through their BIST
ports at 117.5 MHz. Its elements are w0, then (r0, w1) and (r1, w0) with
rising addresses, then (r0, w1) and (r1, w0) with falling addresses, then
r0. That is ten operations on each of 512 addresses, 5,120 cycles, and
about 5,200 with the mode changes. Each macro has a pass bit. The
simulation on the final netlist must finish in under 50,000 cycles.

14 Derived sizes and margins
============================

14.1 Area and outline
---------------------

The macro area follows from the table in section 9.

.. table:: Macro area

   ============================ ======= =============== ==============
   Macro                        Count   Each (um2)      Total (mm2)
   ============================ ======= =============== ==============
   1P 512x64                    3       150,102         0.450
   1P 512x32                    3       79,720          0.239
   2P 256x32                    6       96,267          0.578
   Total                                                1.267
   ============================ ======= =============== ==============

About 0.69 mm2 of cells are planned after the clock tree and repair. At
53% utilization the L then covers (1.267 + 0.69) / 0.53 = 3.69 mm2. The
notch takes 0.35 x 0.35 = 12.25% of the rectangle, so W x H is 3.69 /
0.8775 = 4.21 mm2.

The east arm must hold a 2P macro of 702.83 um with a margin on both sides.
This sets 0.35 W at 732 um and W at 2,090 um, and H follows as 4.21 mm2 /
2,090 um = 2,015 um. The planned L covers 3.695 mm2, which puts utilization
at 52.96%.

The north arm is 0.35 H = 705 um high, and its three rows of 191.34 um with
the 90 um channel take 664 um. A row is 784.48 + 40 + 416.64 = 1,241 um
wide, which leaves 117 um at the east end of the 1,358 um arm. The east arm
is 0.65 H = 1,310 um high, and its six macros of 136.97 um with three
channels of 60 um take 1,002 um.

The cut of section 11.2 is 40 + 117 = 157 um wide. At the 0.48 um pitch of
Metal2 and Metal4 it holds 654 tracks. The two upper rows cross it with
about 260 nets, which is 40% of the tracks.

The planned die is 2,570 x 2,500 um. It adds about 240 um on each side of
the core for the 180 um pads, the core ring and the pad connections. The
pads are 80 um wide between corners of 180 um. The north and south sides
therefore hold (2,570 - 360) / 80 = 27.6, or 27 slots, and the east and
west sides (2,500 - 360) / 80 = 26.75, or 26 slots.

14.2 SRAM read timing
---------------------

The 1P macros take 6.4 ns of the 8.51 ns cycle to deliver read data at the
slow corner, and the 2P macros 5.25 ns. With the 5% late derate on the
access and the setup uncertainty of 0.26 ns, 1.54 ns of the cycle remain
after a 1P read, or about 1.4 ns after the setup of the capture register.
After a 2P read 2.74 ns remain. Each SRAM output therefore goes straight
into a register at the macro pins.

14.3 Port budgets
-----------------

``out_port`` and ``out_valid`` change at a ``clk`` edge at which
``out_clk`` falls, and the board samples them at the next rising edge of
``out_clk``, half of the 17.02 ns period later. The output delay of 7 ns
and the setup uncertainty of 0.51 ns leave 1.0 ns. That must cover the
difference between the data path and the forwarded clock path, both a
register and a 16 mA pad of about 4.6 ns. The 5% derate, late on one and
early on the other, takes about 0.46 ns of it, which leaves about 0.5 ns
for the skew between the two registers and their wires. For that reason
the registers sit beside their pads on one clock branch.

The output register keeps its value at the ``clk`` edges at which
``out_clk`` rises. The hold check of ``out_port`` against the coincident
``out_clk`` edge is therefore moved back by one core cycle. The board then
sees the data held for half an ``out_clk`` period after each sampling edge.

``in_port`` is launched at a rising edge of ``in_clk`` at its pin and
captured at the next one, 34.04 ns later. The input delay of 15 ns and the
setup uncertainty of 1.02 ns leave 18.0 ns for the ``in_clk`` toggle
register and its pad (about 4.6 ns), the ``in_port`` input pads and the
wire to the sample register.
