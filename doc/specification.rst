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
output-port write drives the actuator port, and every released entry is
counted. A core whose entry disagrees, or which falls too far behind the
others, is marked failed. The resync unit then copies the data memory and
registers of a survivor into it while the other two keep running, and
restarts it at a sequence boundary. When no two cores agree the chip
enters a fail-safe state, in which release 1.2 drives the output port to 0
and release 1.1 leaves it at its last value.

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

The units are listed below with their estimates and their cell counts at
the first synthesis of the full chip (window depth 5, slow corner). The
estimates are the statement of work's, in instances after synthesis,
without the SRAM macros.

.. table:: Units

   ===================== ========== ============= ======================= ===========================================================
   Unit                  Count      Estimate      Cells                   Contents
   ===================== ========== ============= ======================= ===========================================================
   ``cpu``               3          7,000 each    6,457, 6,483, 6,558     RV32E core, three stages, 15 x 32 register file in flip-flops
   ``skew_buffer``       3          with voter    604, 605, 610           two 2P 256x32 macros, commit register, pointers
   ``voter``             1          4,500         5,984                   window of heads per core, 64-bit two-of-three compare, release
   ``resync``            1          1,500         2,022                   copy engine, store forwarding, restart control
   ``host``              1          2,500         1,334                   SPI slave, clock-domain crossing, registers, program loader
   ``ports``             1          1,000         1,240                   input sampling and replication, output register, clock dividers
   ``tap``, ``bist``     1 each     2,800         230, 257                IEEE 1149.1 TAP, March C- engine
   ``chimes_core``       1                        436                     core control and memory-port selection
   ``scan_port_mux``     1                        9                       scan outputs on ``out_port[7:0]``
   ``reset_sync``        1                        4                       chip reset synchronizer
   pads                  80                       80                      signal and supply pads
   ``supply_supervisor`` 1          black box     1                       power-on reset and supply monitor
   Total                            33,000        32,914
   ===================== ========== ============= ======================= ===========================================================

The total lies within 0.3% of the plan. The estimate of 4,500 for the
voter includes the skew buffers, whose pointers and commit registers come
to 1,819 cells, and the two together take 7,803. The resync unit and the
ports are also above their estimates, and the cores, the host, the TAP and
the BIST are below theirs.

2.1 Window depth
----------------

The voter parameter ``WINDOW_DEPTH`` sets how many head entries of each
core are held in the window. The chip uses depth 5, and 2 to 8 are
accepted. Each head adds 64 flip-flops per core (192 in all) and their
compare selection, about 920 cells. The depth also sets the release rate
of data stores, because every read in flight from the skew buffer (the
request, the macro read and the capture at its pins) holds a window slot
while one entry is decided per cycle. The depths are compared below.

.. table:: Window depth

   ============= ======================================================== =================== ================
   Depth         Data stores released                                     Window flip-flops   Chip cells
   ============= ======================================================== =================== ================
   2             one every other cycle on average from the skew buffer,   384                 not synthesized
                 one per cycle by the bypass (section 5.1)
   4 (planned)   one per cycle                                            768                 31,987
   5 (chip)      one per cycle                                            960                 32,914
   8             one per cycle                                            1,536               not synthesized
   ============= ======================================================== =================== ================

Depth 5 brings the chip nearest the planned 33,000 cells and keeps one
release per cycle.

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
   X      The 32-bit instruction, selected by PC[2] in the SRAM wrapper, is decoded, the
          registers are read, and the ALU, branch and load/store address are computed.
          Address and store data go to the data SRAM.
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
   Skew buffer full flag set (section 4)             no store or output write moves into M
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
section 5.2). The commit port of the core is registered in the skew
buffer, because it comes from the core region. That register writes both
macros through port A in the next cycle and also feeds the window bypass
(section 5.1). Port B is read by the voter. The sequence counter numbers
each entry as the register takes it. The resync unit loads it at a restart,
and a run start sets it to 0.

The full flag is registered and is set when the unread entries and the
commit register together reach 254 or more. That leaves room for the
store in M during the cycle that the flag takes.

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
and decides them in sequence order, by the rules of the Chimes-TMR
interface, sections 6.1 and 6.2. An entry that the voter requests from a
skew buffer is at the voter two cycles after the request, in the register
at the macro pins, and enters the window at the end of that cycle. The
64-bit two-of-three compare and the release decision take one cycle. A
core whose entry differs from two equal ones is marked failed. The release
and reintegration protocol is checked by the models in the Chimes-TMR
voter and resync protocol models, which also give the decisions taken
there.

A released output write is registered as ``out_write`` and held until the
output register takes it, at an edge where ``out_clk`` falls (section 7.2).
The next output write is released only when the register takes the held
one in that cycle or has already taken it, and every entry behind it waits.
Data stores are released at the rate that section 2.1 gives.

An entry in the commit register of the skew buffer is written straight
into the window (the bypass) only when the skew buffer holds no unread
entry, no read is in flight and the window is empty at that edge. The
window counts as empty also when its last entry is released in the same
cycle. Entries therefore stay in sequence order.

5.2 Release latency
-------------------

A released output write must reach the ``out_port`` pins within 7 core
cycles of the write of the third entry into its skew buffer, when no older
entry is waiting (the Chimes-TMR interface, section 6.1). The write is the
clock edge at which the commit register of the skew buffer takes the
entry. The cycles after that edge are allotted as below. The voter takes 2
cycles up to ``out_write``, the ports 1 or 2 and the pad 1, so at most 5
of the 7 cycles are used.

.. table:: Release latency budget

   ======= ============================================================ ============
   Cycle   Stage                                                        Unit
   ======= ============================================================ ============
   1       entry into the window by the bypass                          voter
   2       sequence match, 64-bit two-of-three compare and release      voter
           into ``out_write``
   3       wait for the edge at which ``out_clk`` falls (0 or 1 cycle)  ports
   4       output register loaded, ``out_port`` changes at the pad      ports
           input
   5       output pad into the board load (section 11.3)                pad
   ======= ============================================================ ============

5.3 Lag limit and fail-safe
---------------------------

The lag limit is a host register in cycles (the Chimes-TMR interface,
section 4.3). Two timers are compared with it, and their outcomes are
given in the Chimes-TMR interface, section 6.2.

The lag timer belongs to the expected entry. It starts when the first live
core presents that entry, and it starts again at every release, at every
change in the set of live cores and whenever no live core presents. Its
compare with the limit is registered. A later core presents each entry
later by its stagger, so the limit must stay above the largest stagger of
255 cycles. The stored minimum of 512 allows that twice.

The stuck timer watches the live cores that are halted or waiting on the
input replication buffer. It runs while their pattern gives the same
outcome, and starts again when the outcome changes. Cores that halt one
after another at the end of a program change the outcome within the
largest stagger, and every live core halted has no outcome. While
the stuck rule has a candidate, the lag timer is not judged, because a
core that a halted core holds on the input buffer is the victim and not
the cause.

The chip also enters fail-safe when two cores are marked failed in the
same cycle and when a reintegration is still running 2,000 cycles after
its failure. With two live cores no core is marked failed: each outcome
that would mark one enters fail-safe, and FAILURES does not count it. In
fail-safe all cores are held and ``fault_n`` stays low until a chip reset.
In release 1.2 the output register writes 0 at the first fall of
``out_clk`` after the entry, with one ``out_valid`` pulse, in place of
any output write due at that edge, and then holds 0. A spare flop,
``safe_written``, reset by the chip reset, marks that the safe write has
been made. In release 1.1 the output register keeps its value.

5.4 Start of a run
------------------

A CONTROL.RUN write that starts or stops the cores asserts ``host_clear``
for one cycle, and a running BIST keeps it asserted. The voter registers it
and keeps the windows and skew buffers flushed for two cycles, so that a
commit in flight at the clear is flushed too. The clear sets the sequence
counters and the sequence number that the voter expects to 0, marks all
three cores live unless the chip is in fail-safe, and ends any
reintegration. The failure, reintegration and release counters keep their
values.

6 Resync
========

6.1 Sequence
------------

A reintegration runs in the steps below. The failed core is the target,
and the lower-numbered survivor is the source.

1. The target is cleared and kept from running. It is no longer live, so
   the voter flushes its skew buffer and window.
2. The 512 words of the data SRAM are read from the source on alternate
   cycles, and each is written into the target three cycles after its
   read. The source is stalled in every copy-read cycle.
3. Each data store that the source commits from the start of the copy to
   its boundary is taken from its commit port into a forward queue of two
   entries. A store to a word that the copy has not read yet is dropped,
   because the copy will read the new value. A store to a word in the copy
   pipeline waits for the copy write. A full-word store is then written
   into the target directly, and a partial store is read from the target,
   merged and written. Copy writes have priority on the target port.
   Output writes are not forwarded.
4. After the last copy read the source is held at its boundary after entry
   s. The boundary is reached when the voter has released every entry up to
   s, the copy and every forwarded store are written and the target port is
   idle.
5. The PC and registers x1 to x15 are copied through the state ports, 16
   words, each written a cycle after its read.
6. The sequence counter of the target is loaded with s + 1 and its input
   read index with that of the source. The voter marks the target live and
   counts it from s + 1, and both cores resume in the same cycle. A
   halted source passes its halt on, so the target restarts halted. The
   source's PC already points past its halting instruction, and a target
   started there would run on.

The instruction SRAM is not copied, because no core can write it. A second
disagreement during a reintegration leads to fail-safe. A source that has
halted reaches its boundary only when the other survivor has halted too,
so otherwise the reintegration ends in fail-safe (section 5.3). The copy
engine is checked cycle by cycle, with every register of the resync unit,
by the copy engine model in the Chimes-TMR voter and resync protocol
models.

6.2 Source and drift
--------------------

The other survivor is stalled in every cycle in which the copy stalls the
source, and both are stalled while the forward queue is full. The source
also loses the cycles in which it is held at its boundary and during the
register transfer. A counter keeps the cycles that the source has lost and
the other survivor has not, and the other survivor is stalled for them
during the register transfer and after the restart. Both survivors lose
the same number of cycles (735 each in the unit testbench at staggers of 0
and 200). The stagger between them stays as it was, and repeated
reintegrations don't add drift that would end in fail-safe through the lag
limit.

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
   register transfer, 16 words                                  17
   stop, flush, last forwarded stores and restart               64
   Total                                                        1,360
   ============================================================ ==========

This leaves 640 cycles of the 2,000. The measured times are given in
section 15.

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
``out_port`` group. The output register takes a write only at a clock edge
at which ``out_clk`` falls, and ``out_port`` and ``out_valid`` change at
that edge. Its ready signal is ``out_clk`` itself, which is high in the
cycle that ends with the falling edge. The ``in_clk`` toggle register sits
with the input sampling on the west side.

8 Host and test access
======================

The SPI slave works in the ``spi_sck`` domain. Its frame logic takes
``spi_mosi`` on the falling edge of ``spi_sck`` that ends each bit, and
``spi_miso`` is launched on the rising edge (section 14.3). Raising
``spi_cs_n`` resets only its bit counter and frame state. In test mode the
frame reset comes from ``rst_n`` instead. The request toggle and the held
word that cross into the ``clk`` domain are reset only by the chip reset,
and they stay stable until the ``clk`` domain has taken them. After a chip
reset the ``clk`` domain holds the slave in reset until a synchronizer
there has seen ``spi_cs_n`` high (the Chimes-TMR interface, section 3).
The crossings use two-flop synchronizers on a toggle or level handshake,
and held data is qualified by a synchronized toggle.

The host registers and the program loader work in the ``clk`` domain. A
write takes effect at fixed ``clk`` edges after the request crosses, which
the Chimes-TMR interface gives in section 4.3. The loader writes all three
cores at once through their memory ports while RUN is 0, and writes the
instruction SRAM 32 bits at a time into one half of a 64-bit word. While
the BIST runs, the macros belong to it and the cores are held. Memory
accesses over SPI are then treated as while RUN is 1, and a CONTROL.RUN
write of 1 is ignored. In test mode the supervisor trim is forced to its
reset value of 8, so scan shifting can't move the supervisor threshold.

The TAP works in the ``tck`` domain and is reset by ``trst_n`` or
``por_n``, never by ``rst_n``. Its instructions are listed in the
Chimes-TMR interface, section 8. SCAN_MODE drives ``test_mode``, BIST_RUN
starts the BIST by a toggle synchronized into ``clk``, and BIST_STATUS
captures synchronized copies of the BIST result, which is stable while
done is set.

IDCODE holds the part value 0xCE3_1001 in bits 27:0 and the version in
bits 31:28. Release 1.0 reads version 0x1, release 1.1 reads version
0x2 (IDCODE 0x2CE3_1001), releases 1.2 to 1.4 read version 0x3 (IDCODE
0x3CE3_1001), release 2.0 reads version 0x4 (IDCODE 0x4CE3_1001) and
release 2.1 reads version 0x5 (IDCODE 0x5CE3_1001).
Each version bit has its own tie-high and
tie-low cell, and only the chosen one drives the bit. The two cells of a
pair stand side by side in one row, within 20 um of each other and of the
nearest TAP cell, and are kept through every repair, fill and ECO step.
A later version then needs a change of metal alone, which the integration
notes describe.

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
those ports. The SPI slave uses both edges of ``spi_sck``. Its frame logic
and its request register take the falling edge, and ``spi_miso`` is
launched on the rising edge. The periods and setup uncertainties are
listed below. Hold uncertainty is 0.05 ns for all clocks.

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
   capture   scan         in phase with clk       stopped           test_mode 1, ``scan_en`` timed from
                                                                    0 to 10 ns after ``clk``
   ========= ============ ======================= ================= ======================================

The specification's limits declare every clock in every mode, so the
crossings are timed as asynchronous in all modes, also where the board
stops a clock. The constraints make one exception. In shift and capture,
where ``clk`` and ``spi_sck`` run in phase, the paths between them are
timed as synchronous.

11 Floorplan
============

11.1 Outline
------------

The die is 2,831 x 2,756 um. The core is an L inside a rectangle of
2,090.40 x 2,014.74 um (W x H) whose lower-left corner is placed at
(370.08, 370.44). The notch at the north-east, 731.52 x 703.08 um, holds
the supply supervisor. The outline is derived in section 14.1 and is
fixed at RTL freeze. The die carries a seal ring and metal fill. The
regions of the outline are listed below.

.. table:: Regions

   ============ ================= =========================================================================
   Region       Size (um)         Contents
   ============ ================= =========================================================================
   north arm    1,358.88 x 703.08 memory strip of three rows, each an instruction SRAM (west) and a data
                                  SRAM (east) with a 40 um gap between them
   east arm     731.52 x 1,311.66 skew strip of three pairs of 2P macros, each pair facing a 60 um
                                  channel that holds the window registers of its core
   elbow        1,358.88 x        three core regions side by side, the voter on the east edge next to the
                1,311.66          skew strip, resync under the memory strip, host and input sampling on
                                  the west, TAP and BIST on the south
   east edge    along pads        output register, ``out_valid`` and ``out_clk`` toggle register
   notch        731.52 x 703.08   supply supervisor, pins at its south-west corner
   ============ ================= =========================================================================

Each core has a placement region of its own, which also keeps the three
copies physically apart.

11.2 Memory strips
------------------

The SRAM abstracts block Metal1 to Metal4 and carry all pins on their
bottom edge. The lowest row of the memory strip faces south to the logic.
The upper two rows face each other across a 90 um channel that holds their
capture registers. The skew pairs face their channels in the same way.
The lowest row stands 3.78 um below the middle one, because no two macros
may abut (section 14.1).

The upper two rows reach the elbow only through the gap between the
instruction and data SRAMs and through the east end of the strip, on
Metal2 and Metal4. To keep that crossing small, the instruction SRAM
wrapper selects the 32-bit instruction in the channel, the byte masks are
expanded and the BIST data is generated and compared there too, and the
loader writes the instruction SRAM 32 bits at a time through the store
path of the core. The cut must stay under 60% of its tracks, and its
figures are derived in section 14.1 (review finding R7). TopMetal1 may
carry signals between the grid straps where they must cross a macro strip.
The buses from the two strips meet in the elbow, the release and failure
signals of the voter run round the corner to the resync unit, and each
long bus is registered at each end.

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
heavier run, so the limit there is 2% / 1.25 = 1.6% (19 mV of 1.2 V). The
BIST run is the heavier (44.1 mW against 40.4 mW for the workload, run
R05), and sign-off takes its activity for power and drop.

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
chain crossing between ``clk`` and ``spi_sck``. The chain that starts with
the ``spi_sck`` segment takes its falling-edge flops first, and a second
latch, open while ``spi_sck`` is high, holds the last of them for the
half period until the rising-edge flops take it, so that every chain
shifts once per flop. In test mode the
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
r0. That is ten operations on each of 512 addresses, 5,120 cycles. The
phases that hand the macros over and back and the compare after the last
read add a few cycles (section 15). Each macro has a pass bit. The
simulation on the final netlist must finish in under 50,000 cycles.

13.3 Production test
--------------------

Every die is screened by one test program, whose parts are applied in the
order below. Scan shift and capture run at 25 MHz on ``clk`` with
``spi_sck`` in phase, the TAP at 10 MHz, and the BIST and the functional
test on the 117.5 MHz core clock. Cycle counts and tester time are those
of release 2.0's program (run R26) with 100 voter patterns, 712 of the
test generator's 812 capture patterns and four reset patterns. The other
100 are voter patterns, which the generator is offered and keeps, so the
program applies them once.

.. table:: Production test program

   ============ ================================================= ========== ===========
   Part         Content                                           Cycles     Time (us)
   ============ ================================================= ========== ===========
   entry        TAP and chip reset, SCAN_MODE through the TAP     22         2.20
   flush        0011 through every chain                          1,272      50.88
   capture      capture patterns, unload overlapped with load     517,879    20,715.16
   reset        reset patterns                                    3,216      128.64
   chip_reset   ``rst_n`` low in test mode, then a TAP reset      23         0.50
   bist         BIST_RUN, 6,000 core cycles, BIST_STATUS          6,408      54.54
   functional   program over SPI, run, FAILURES, RELEASED, port   28,714     244.37
   idcode       IDCODE read                                       41         4.10
   Total                                                          557,575    21,200.40
   ============ ================================================= ========== ===========

The scan inputs and the free data inputs change 10 ns after the rising
edge of the scan clocks and ``scan_en`` 5 ns after it, as the chain
description assumes, so every chain loads in as many cycles as it has
flip-flops. A capture pattern
loads every chain, sets the data inputs that are free in test mode
(``in_port[15:8]``, ``spi_cs_n`` and ``spi_mosi``), gives one cycle with
``scan_en`` low and is unloaded while the next pattern loads. The random
fill comes from an xorshift64* generator written out in the pattern
generator, with fixed seeds, so no library version can change a pattern.
Structured patterns load the heads of the three voter windows with equal,
one-bit-apart and fully different entries, which random fill almost never
gives to a 64-bit equality compare.

A pattern with k capture edges keeps ``scan_en`` low for k cycles and
raises it in the cycle after, with no shift between, and each of these
k + 1 cycles sets the free inputs anew. In every low cycle the falling-edge
``spi_sck`` flip-flops of the SPI slave capture at the fall, the outputs
are strobed 8 ns into the next cycle, and the ``clk`` flip-flops capture at
that cycle's rise. The voter and random patterns have one capture edge.
The test generator's patterns follow the voter patterns in the capture
part and are read from its pattern file, a text file of the records
below. The generator is offered release 1.3's 128 random patterns and
keeps those that detect a fault that no other pattern detects, so the
program adds no random pattern of its own. Blank lines and lines that begin with ``#`` are
skipped, and the program writer refuses any other line that does not fit.

.. table:: Records of the test generator's pattern file

   ================================================ ==========================================================
   Record                                           Content
   ================================================ ==========================================================
   ``atpg-patterns 1``                              format and version, the first record
   ``chains n l0 ... ln-1``                         chain count and each chain's length in cells, lockup
                                                    latches included, equal to the chain description
   ``pattern p captures k targets t``               start of pattern p with k capture edges (1 to 8), which
                                                    the generator made for t faults
   ``load c bits``                                  one character a cell of chain c in the order of the chain
                                                    description, ``0`` or ``1`` for a flip-flop and ``-`` for
                                                    a lockup latch, for every chain
   ``inputs j name=v ...``                          every free input for capture cycle j, for each j from 1
                                                    to k + 1
   ``end``                                          end of the pattern
   ================================================ ==========================================================

The file holds no expected values. They come from the good machine as for
every other part.

The test generator works on the final netlist in the capture conditions of
the program: ``scan_en`` low, the TAP in its scan instruction, the held
test pins at their program values, the free inputs and every chain cell
free, clock gates as their latch and gate, and the macros as the stand-in
below. Its frame follows the event order above, and its good values must
equal the fault simulator's at every net. For each targeted fault a
three-valued SAT search over the fault's cone gives a test cube valid for
every value of the unknowns, a proof that no cube exists in this frame
(untestable in capture), or an abort after 10,000 conflicts. Cubes are
merged into open patterns, the unspecified bits are filled from the same
xorshift64* generator with the seed 0x43484D45_14000001, each block of
patterns is fault simulated in the frame to drop faults, and a
reverse-order pass drops patterns that detect nothing new. Every pattern
loads 0 into ``bist_active``, the two flip-flops after it and the BIST
wait count, so that ``BIST_EN`` cannot change over the last two shift
edges and the capture edge. Faults on the clock path of a chain cell are
not targeted: the cell's own clock pin and, back from it, both pins of
each buffer and inverter and the output and clock input of each clock
gate that drives it, at both stuck values. Such a fault stops the load
that the frame assumes, and the fault simulator leaves a flip-flop that
is never clocked unknown rather than holding its load. The generator's own verdicts never
count toward coverage.

A reset pattern loads the chains, stops ``clk`` and ``spi_sck``, holds
``rst_n`` low for 6 scan periods (240 ns, more than the chip reset's
minimum of 4 clock cycles) and unloads after ``rst_n`` rises. One load is
mostly ones, so every flip-flop that resets to 0 is seen to change. The
scan section ends with a chip reset in test mode, so no scan load, the
supervisor's trim among them, outlives it.

The functional part loads a program of 69 words over SPI. Each core
writes every word of its data SRAM with its own word number in four 9-bit
fields, reads it back and writes its complement, reads every word again
into a checksum, calls routines placed at instruction SRAM words that walk
its address bits, and writes a burst of outputs that fills every
skew-buffer word. The tester then reads FAILURES (0), RELEASED and STATUS
over SPI and compares the output port with the checksum's last value.

Expected responses come from a four-state, zero-delay simulation of the
final netlist (the good machine). In the scan and reset parts each macro
is replaced by a stand-in that keeps every word written since the last
scan load. Wherever the address is unknown or the macros' datasheet leaves
the result undefined, the stand-in makes the words or the read unknown,
because the silicon may then overwrite any word. Masks are set bit by bit:
every captured bit that the good machine leaves unknown is masked, and
every other bit is compared. That includes a bit unloaded from one of the
576 flip-flops whose capture can take a macro output wherever the good
machine knows it, and each such compared bit must also match in the
zero-delay and timed simulations of the program, which use the kit's
macro models.

The stand-in and the test generator follow the rules below, at each rising
edge of a port's clock as selected by its ``BIST_EN``.

.. table:: Macro stand-in in the scan and reset parts

   ======================================================== ============================================
   Event                                                    Result
   ======================================================== ============================================
   Read with ``MEN``, ``REN`` and the address defined       the stored word, or the written value when
                                                            ``WEN`` is 1
   Write to a defined address                               bit written where ``BM`` is 1 and ``DIN`` is
                                                            defined, kept where ``BM`` is 0, unknown
                                                            elsewhere
   Possible write with an unknown address bit               every word unknown
   Same-word read during a possible write on the other port read unknown
   Possible write of one word by both ports                 that word unknown
   Any other edge at which a read may happen                read unknown
   Edge with ``scan_en`` high                               every word and read unknown
   ``BIST_EN`` change, and every edge in the next period    every word and read unknown
   ======================================================== ============================================

A write or read may happen wherever ``MEN`` and ``WEN`` (or ``REN``) are
not defined 0. The kit's models return a defined value in several of these
cases, since they ignore a write to an unknown address and return the old
word to a read during a write on the other port. The stand-in is therefore
compared with the models only where it is defined.

The coverage target of production test is 95% of the testable stuck-at
faults. The faults are stuck-at-0 and stuck-at-1 on every input and output
pin of every standard cell of the final netlist, without fill, tap, decap
and antenna cells, macros, pad cells and the supervisor. A fault is
detected only where the faulty machine gives a defined value opposite to a
defined, unmasked expected value, in the fault simulation of the whole
program. Coverage is measured on a uniform random sample of 4,600 faults
of the list, drawn with a fresh seed that the release commit states after
the netlist has frozen, and is the sample's detected faults over its
testable faults. A seed is used for one release run only, and every seed
drawn so far is listed with its run and netlist
(tests/production/seeds.txt). Runs without a fresh seed judge the
working sample of 2,000 faults. The target is met when the one-sided 95%
lower bound (exact binomial) reaches 95%.

A fault leaves the testable count only by proof that no value of the
input pads, the flip-flops' outputs and the macros' outputs carries its
effect to a flip-flop input, an output pad or a macro input, with no
test-mode condition assumed. The prover gives each such fault a
certificate, and a separate checker confirms it: a cone that ends only at
antenna diodes or open pins, a constant that blocks it, or a solver proof
checked by drat-trim. A fault that the generator finds untestable only in
the capture frame stays testable. Every undetected testable fault is
classed as untestable only in test mode (the generator's verdict), aborted
by the generator, masked (reached only unknown strobes), on a test-only
path (scan enable, scan data or TAP), behind a macro beyond the program's
sequential patterns, or other.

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
This sets 0.35 W at about 732 um and W at 2,090.40 um (4,355 sites of
0.48 um). H follows from 4.21 mm2 / 2,090.40 um as 2,014.74 um (533 rows
of 3.78 um). The notch is 0.35 W x 0.35 H rounded down to whole sites and
rows, 731.52 x 703.08 um. The L then covers 4.212 - 0.514 = 3.697 mm2,
which puts the planned utilization at 52.9%.

The north arm is 703.08 um high, and its three rows of 191.34 um with the
90 um channel and the 3.78 um space below the middle row take 667.80 um. A row is 784.48 + 40 + 416.64 = 1,241.12 um
wide, which leaves 117.76 um at the east end of the 1,358.88 um arm. The
east arm is 1,311.66 um high, and its six macros of 136.97 um with three
channels of 60 um take 1,001.82 um.

The cut of section 11.2 is 40 + 117.76 = 157.76 um wide. At the 0.48 um
pitch of Metal2 and Metal4 it holds 656 tracks, of which at most 60% may
carry nets that cross it. The plan expected about 260 nets. Each upper
row's capture strips send the load and port registers' 64 outputs of the
data SRAM and one 32-bit word of the instruction SRAM, whose word select
stands in the strip, so 391 nets cross (59.6%, run R05).

The SRAMs' NWell and Metal1 to Metal4 reach their outlines, and the kit
gives its SRAMs no abutment rule. Every two macros therefore keep at least
the largest space rule of those layers apart, NW.b1 (1.80 um of PWell
between NWells of different nets). The macros stand outside the rows and
their halos cut whole rows, so the space is rounded up to one row of
3.78 um. A space of 1.80 um left the capture strip below the lowest row
one row short, and detailed placement failed. The closest pairs after
those rows are the 40 um gaps between the instruction and data SRAMs.

From the die edge inward lie the 70 um seal ring, the 70 um bond pads, the
180 um pad cells and about 50 um for the core ring and the pad
connections, so the core edge lies about 370 um inside the die. The plan
allowed 240 um and a die of 2,570 x 2,500 um, which left no room for the
bond pads and the seal ring of the kit, 140 um on each side. The die is a
whole number of microns, so that the 1 um pad fillers close every row.
The pads are 80 um wide between corners of 180 um, which start 140 um
inside the die edge. The north and south sides therefore hold
(2,831 - 640) / 80 = 27.4, or 27 slots, and the east and west sides
(2,756 - 640) / 80 = 26.45, or 26 slots.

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

The SPI master launches ``spi_mosi`` at a falling edge of ``spi_sck``. The
slave takes it at the next falling edge, a whole period of 40 ns later.
The input delay of 18 ns and the setup uncertainty of 1.2 ns leave 20.8 ns
for the input pad, the wire and the clock insertion delay. A capture at the
rising edge between them would leave 0.8 ns, which is less than the input
pad takes. The master changes the next bit at the capture edge itself, so
the hold check is against that edge and the input path carries hold
buffers.

``spi_miso`` is launched at a rising edge of ``spi_sck``, and the master
samples it at the next rising edge, 40 ns later. The output delay of 20 ns
and the setup uncertainty of 1.2 ns leave 18.8 ns for the clock insertion
delay, the register and its 16 mA pad. A launch at the falling edge would
leave 20 ns to the sampling edge, all of which the output delay takes.

``spi_cs_n`` may rise at the falling ``spi_sck`` edge that clocks in the
last bit of a word. Its frame reset then clears the frame registers while
the request registers load the word from them on that edge, so the clear
must reach the request registers after their hold window. The timers leave
paths through clear arcs out, so a check of its own times them in every
mode at both corners. Two delay cells at the root of the frame reset keep
0.52 ns of hold at the fast corner (run R30).

``tdo`` leaves on the falling edge of ``tck`` and is sampled on the next
rising edge, half of the 50 ns period later. The output delay of 20 ns and
the setup uncertainty of 1.5 ns leave 3.5 ns for the ``tck`` pad, the
clock tree, the register and the 16 mA ``tdo`` pad, which alone takes
4.70 ns into 10 pF at the slow corner. The budget is therefore missed
(3.49 ns in run R30, 6.99 ns from the ``tck`` pin to the ``tdo`` pin), and
a receiver that samples on the rising edge works with it, with 3% of its
own period as setup uncertainty, up to a ``tck`` of 17.4 MHz (a 57.5 ns
period).

The tester changes ``scan_en`` between shift and capture 0 to 10 ns after
the rising ``clk`` edge. The falling-edge ``spi_sck`` flip-flops take it
10 ns after the latest change, which leaves 0.12 ns at the slow corner in
run R30. At the earliest change the path must outlast the ``clk`` tree, so
the flops nearest the pad carry hold buffers.

The forwarded clocks have one core period from the ``clk`` edge to their
pins. The tree, the toggle register and the 16 mA pad into 10 pF take
about 8.0 ns of the 8.25 ns that remain after the uncertainty, so each
toggle register drives its pad alone, beside it, and its other loads hang
behind a buffer.

15 Measured results
===================

The figures below were measured on the RTL. The chip testbench figures
come from its twelve runs, all of which pass in the sign-off bench check. The
unit testbench figures come from the testbenches of the voter group, which
drive the voter, skew buffers and resync unit from behavioural cores.

.. table:: Measured results

   ========================= ============ ================ ==============================================
   Figure                    Limit        Chip testbench   Unit testbench
   ========================= ============ ================ ==============================================
   Release interval (cycles) 1            1.00             1.00 at depth 4, 2.00 at depth 2
   Release latency (cycles)  7            5                3 from the third commit to ``out_write``, 2 from
                                                           the skew-buffer write
   Reintegration (cycles)    2,000        1,247 (largest)  1,048 to 1,069, and 1,247 at staggers of 0 and
                                                           200
   BIST (cycles)             49,999       5,182
   ========================= ============ ================ ==============================================

16 RTL freeze
=============

The RTL and the outline are frozen from this release on. A later change
to the RTL needs a reason from a sign-off report, a review or a failing
test, and the same review as the plan.

The RTL changes made after the freeze are listed below with their
reasons.

.. table:: RTL changes after freeze

   ======== ================================================ ==================================================
   Release  Change                                           Reason
   ======== ================================================ ==================================================
   1.1      ``tap`` takes each IDCODE version bit from a     Chimes-TMR design review, finding P1. With one tie
            tie-high and tie-low pair, and the version       cell for each bit, a new version needs a tie cell
            becomes 0x2                                      of the other kind, which is a base-layer change.
   1.2      ``output_register`` writes 0 in fail-safe and    The actuators must be off in fail-safe. Made as a
            ``tap``'s version becomes 0x3; ``ports`` and     metal-only ECO on release 1.1's database, with the
            ``chimes_core`` bring ``fail_safe`` to it        patch kept beside the frozen RTL (Chimes-TMR
                                                             design review, section 7).
   2.0      Release 1.2's change enters the RTL, and         Release 2.0 draws every layer again, so the ECO's
            ``tap``'s version becomes 0x4                    change is made in the sources. The RTL differs from
                                                             release 1.2's patched sources in the version field
                                                             alone (Chimes-TMR design review, section 10).
   2.1      ``resync`` passes a halted source's halt to the  A core reintegrated from halted survivors ran the
            target at the restart, and ``tap``'s version     code behind the halt and the stuck rule then
            becomes 0x5                                      entered fail-safe (Chimes-TMR design review,
                                                             section 11).
   ======== ================================================ ==================================================

The outline is given below. The utilization target of 53% applies to the
L-shaped core itself, not to its bounding rectangle.

.. table:: Frozen outline

   ================================ =================================================
   Item                             Value
   ================================ =================================================
   Die                              2,831 x 2,756 um (7.80 mm2)
   Core bounding rectangle          2,090.40 x 2,014.74 um at (370.08, 370.44)
   Notch, north-east                731.52 x 703.08 um
   L-shaped core                    3.697 mm2
   Macros, with the supervisor      1.315 mm2
   Cells at 53% of the L            0.644 mm2
   Cells placed and routed          0.700 mm2, 54% of the L with the macros
   ================================ =================================================
