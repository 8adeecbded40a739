.. ============================================================================
.. interface.rst      Chimes-TMR pins, registers and protocols
.. ============================================================================

==========================
Chimes-TMR interface
==========================

Chimes-TMR runs one program on three RV32E cores and drives its actuators
only with stores that two of the three cores agree on. This document gives
everything that can be seen at the pins and through the host and test
registers, with the cycle timing that a testbench needs. Clock and pad
details are in the specification.

1 Pins
======

The chip has 48 signal pins. Outputs drive a 10 pF board load.

.. table:: Signal pins

   =============== ====== ======== ====================================================
   Pin             Dir    Side     Function
   =============== ====== ======== ====================================================
   clk             in     south    Core clock, 117.5 MHz (25 MHz in scan)
   rst_n           in     south    Chip reset, active low, asynchronous
   fault_n         out    south    Low while fewer than three cores are live, or in fail-safe
   in_port[15:0]   in     west     Sensor input, sampled at the rising edge of in_clk
   in_clk          out    west     Forwarded clock, clk / 4
   spi_sck         in     west     SPI clock, 25 MHz at most, mode 0
   spi_cs_n        in     west     SPI chip select, active low
   spi_mosi        in     west     SPI data in
   spi_miso        out    west     SPI data out, always driven
   out_port[15:0]  out    east     Voted actuator output
   out_valid       out    east     High for one out_clk period after each output write
   out_clk         out    east     Forwarded clock, clk / 2
   tck             in     south    JTAG clock, 20 MHz at most
   tms             in     south    JTAG mode select
   tdi             in     south    JTAG data in
   tdo             out    south    JTAG data out, high impedance outside Shift-IR and Shift-DR
   trst_n          in     south    JTAG reset, active low, asynchronous
   scan_en         in     south    Scan shift enable, used only in test mode
   =============== ====== ======== ====================================================

In test mode (TAP instruction SCAN_MODE) ``in_port[7:0]`` carry the
scan inputs of chains 0 to 7 and ``out_port[7:0]`` the scan outputs.

2 Clocks and forwarded clocks
=============================

``in_clk`` is a toggle register that rises at every fourth rising edge of
``clk``. ``in_port`` is sampled on the core clock edge at which ``in_clk``
rises, so the sensor launches at one rising edge of ``in_clk`` and the chip
captures at the next one, 34.04 ns later. The board may take up to 15 ns
from ``in_clk`` at its pin to ``in_port`` at its pins.

``out_clk`` is a toggle register at half the core clock. ``out_port`` and
``out_valid`` change only on the core clock edge at which ``out_clk``
falls, so the board samples them at the next rising edge of ``out_clk``
with 7 ns of output delay allowed. Both forwarded clocks start low after a
chip reset and run whenever the chip is out of reset.

3 Resets
========

Each reset below clears only its own domain. No port accepts a transfer
while the logic behind it is in reset.

.. table:: Resets

   ============ =============================== ======================================== ================
   Reset        Source                          What it clears                           Minimum length
   ============ =============================== ======================================== ================
   Power-on     supervisor ``por_n``            everything, as chip and TAP reset do     set by the supervisor
   Chip reset   ``rst_n`` low, or ``por_n`` low cores, skew buffers, voter, resync,       4 clk cycles
                                                ports, host registers, BIST, SPI slave
   TAP reset    ``trst_n`` low, or ``por_n``    TAP controller, instruction register,    1 tck cycle
                low, or five tck with tms high  test mode
   SPI frame    ``spi_cs_n`` high               SPI bit counter and frame state only      100 ns
   ============ =============================== ======================================== ================

The chip reset is applied asynchronously and released synchronously to
``clk`` after two clock edges. It does not touch the TAP, so a chip reset
during scan or BIST setup leaves the instruction register and test mode as
they were.

After a chip reset the SPI slave stays in reset until the core clock
domain has seen ``spi_cs_n`` high. A frame that a chip reset cuts is
therefore ignored to its end, and the next frame starts normally. While
the SPI slave is in reset, ``spi_miso`` is low and written words are
discarded.

Raising ``spi_cs_n`` ends a frame. It resets the bit counter and the frame
state but not a word already handed to the core clock domain, which is
carried out. A write whose 32nd data bit has been clocked in (section 4.1) is
therefore never lost, however soon ``spi_cs_n`` rises after it.

In test mode the flip-flops' asynchronous resets, the SPI frame reset
among them, come straight from ``rst_n``.

4 SPI host interface
====================

4.1 Frames
----------

The SPI slave works in mode 0: ``spi_sck`` idles low, the master
changes ``spi_mosi`` and ``spi_cs_n`` on the falling edge and samples
``spi_miso`` on the rising edge. Bits are sent most significant first.

The slave takes each ``spi_mosi`` bit on the falling edge that ends it,
one whole period after the master launched it, because an 18 ns input
delay leaves no setup time before the rising edge. A bit counts as
clocked in at that falling edge, so every frame must end with a falling
edge of ``spi_sck`` before ``spi_cs_n`` rises. The slave changes
``spi_miso`` just after a rising edge and holds it for the whole period.
The first read data bit appears after the rising edge of the last dummy
bit. Every frame begins with a command
byte and a 16-bit word address.

.. table:: SPI commands

   ======= ======== =================================================================================
   Code    Command  Rest of the frame
   ======= ======== =================================================================================
   0x02    WRITE    32-bit data words; each complete word is written, then the address increments
                    and wraps from 0xFFFF to 0x0000
   0x0B    READ     8 dummy bits, then 32-bit data words on ``spi_miso``; the address increments
                    and wraps from 0xFFFF to 0x0000
   other   none     the frame is ignored to its end
   ======= ======== =================================================================================

A partial word at the end of a WRITE frame is discarded. Outside the data
phase of a READ frame ``spi_miso`` is low. ``spi_cs_n`` must stay high for
at least 100 ns between frames.

``spi_miso`` is never high impedance, so the chip can't share a MISO line
with other slaves. Its pad is a two-state output pad, as for every output
but ``tdo``, and the slave has no output enable. The MISO flip-flop is
held low while ``spi_cs_n`` is high and is low outside the data phase, so
a deselected chip drives the line low.

4.2 Address map
---------------

Addresses are 16-bit word addresses.

.. table:: Host address map

   ================= =========================================================================
   Address           Contents
   ================= =========================================================================
   0x0000 - 0x03FF   Instruction SRAM of every core, 32-bit words (word w is byte address 4w)
   0x0800 - 0x09FF   Data SRAM of every core, words 0 to 511 (byte address 0x0001_0000 + 4w)
   0x1000 - 0x100B   Registers (section 4.3)
   other             Writes are ignored, reads return 0
   ================= =========================================================================

A memory write goes to the same word of all three cores at once. A memory
read returns core 0's word. Memory accesses are carried out only while
CONTROL.RUN is 0 and the BIST is not running. Otherwise a write is ignored
and a read returns 0.

4.3 Registers
-------------

Register fields not listed read as 0 and ignore writes.

.. table:: Host registers

   ======== ================ ====== ============ =====================================================================
   Address  Name             Access Reset        Fields
   ======== ================ ====== ============ =====================================================================
   0x1000   ID               R      0x4348_0001  Chip identifier
   0x1001   CONTROL          RW     0            [0] RUN
   0x1002   STAGGER          RW     0            [7:0] start delay of core 1, [15:8] of core 2, in clk cycles
   0x1003   LAG_LIMIT        RW     1024         [15:0] lag limit in clk cycles; a value below 512 is stored as 512
   0x1004   TRIM             RW     8            [3:0] supply supervisor trim
   0x1005   INJECT           W      0            [25:24] core, [19:16] register (1 to 15), [4:0] bit; reads 0
   0x1008   STATUS           R      0x7          [2:0] live cores, [3] fail-safe, [4] reintegrating,
                                                 [7:5] halted cores, [8] RUN
   0x1009   FAILURES         R      0            [15:0] cores marked failed since reset
   0x100A   REINTEGRATIONS   R      0            [15:0] reintegrations completed since reset
   0x100B   RELEASED         R      0            [31:0] entries released by the voter since reset
   ======== ================ ====== ============ =====================================================================

Writing 1 to CONTROL.RUN while it is 0 clears the cores, skew buffers,
voter window and input replication buffer, sets the sequence numbers to 0,
marks all three cores live unless the chip is in fail-safe, and starts
core 0 at address 0. Core 1 starts STAGGER[7:0] cycles later and core 2
STAGGER[15:8] cycles later. Writing 1 while RUN is 1 has no effect, and a
write of 1 while the BIST runs is ignored. Writing 0 while RUN is 1 stops
and clears every core, and writing 0 while RUN is 0 has no effect. The
output port keeps its last value. Fail-safe and the counters are cleared
only by a chip reset.

A write takes effect at fixed ``clk`` edges, counted from E1, the first
``clk`` edge that captures the request after the falling ``spi_sck`` edge
that ends the last data bit. The edges are listed below.

.. table:: Timing of a register write

   ====== ============================================================================
   Edge   Event
   ====== ============================================================================
   E1     The request is captured by the first synchronizer stage.
   E3     The command is taken into the ``clk`` domain.
   E4     The register is written. A start or stop clears the cores for one cycle,
          an INJECT write gives its one-cycle pulse, and a memory access goes to the
          memory ports.
   E5     Core 0 starts, and cores 1 and 2 follow by their STAGGER delays.
   ====== ============================================================================

The SRAMs take a memory write at E5, so a chip reset before E5 cancels it.

A write to INJECT while RUN is 1 flips one bit of one register of one
core, once. It is ignored for register 0 or core 3, and while RUN is 0.

The lag limit must stay above the largest start stagger, because a core
that starts later presents each entry later by its stagger. The stored
minimum of 512 covers the largest stagger of 255 cycles twice over.

A TRIM value is forwarded to the supervisor except in test mode, where the
supervisor sees the reset value 8. Scan shifting therefore can't move the
supervisor's threshold and reset the TAP through ``por_n``.

5 Cores
=======

5.1 Instruction set
-------------------

Each core executes RV32E without CSR instructions: registers x0 to x15 and
all RV32I instructions other than the CSR group. FENCE is a no-operation.
The core halts on ECALL, EBREAK, an illegal instruction (including FENCE.I
and any that names x16 to x31), a misaligned load or store, a misaligned
branch or jump target, and any access outside the map below. A halted
core commits nothing more until RUN is cleared. There are no interrupts,
and no value that differs between cores (core number, cycle count) can be
read.

.. table:: Core address map

   ============= ======= ======== ==================================================================
   Address       Size    Access   Contents
   ============= ======= ======== ==================================================================
   0x0000_0000   4 KB    fetch    Instruction SRAM; loads and stores here halt the core
   0x0001_0000   2 KB    R/W      Data SRAM
   0x0002_0000   4 B     W        Output port: a store writes data[15:0] to out_port
   0x0002_0004   4 B     R        Input port: a load returns {16'b0, sample}
   ============= ======= ======== ==================================================================

A load from the output port or a store to the input port halts the core.
SB and SH to the output port are output writes too; the port takes bits
15:0 of the store data as it lies in the word after alignment, with 0 in
the byte lanes not written.

5.2 Entries
-----------

Every committed data store and output write becomes one 64-bit entry with
a sequence number. Sequence numbers are per core, start at 0 when the core
starts and increase by one for each entry.

.. table:: Entry format

   ============ ======= ======== ================================================================
   Field        Bits    Position Meaning
   ============ ======= ======== ================================================================
   data         32      31:0     store data in its byte lanes, 0 in the lanes not written
   sequence     18      63:46    per-core entry number
   byte_enables 4       45:42    lanes written
   output_port  1       41       1 for an output write, 0 for a data store
   word         9       40:32    data SRAM word (0 for an output write)
   ============ ======= ======== ================================================================

Two entries agree when all 64 bits are equal.

6 Voting
========

6.1 Release
-----------

The voter takes entries in sequence order. Entry s is decided when every
live core has presented s, or by the lag rule of section 6.2. An entry on
which two or three cores agree is released, and a core that presented a
different entry is marked failed. RELEASED counts every released entry,
output writes included, and a released data store has no other effect.
Released output writes go to the output port, at most one per ``out_clk``
period, in sequence order. An output write is released only when the
output register has taken the one before it or takes it in that cycle, and
every later entry waits for it.

With three live cores the voter releases one data store per clock cycle.
A released output write reaches ``out_port`` at most 7 clock cycles after
the third core's entry is written, when no older entry is waiting.

6.2 Failure and fail-safe
-------------------------

A core is marked failed when its entry disagrees with two equal ones, or
by one of two rules that wait LAG_LIMIT cycles. ``fault_n`` goes low when
a core is marked failed and high again when it has been reintegrated.

The lag rule applies when LAG_LIMIT cycles have passed since the first
live core presented the expected entry, with no release and no change in
the set of live cores since. Its outcomes are listed below.

.. table:: Lag rule

   ====== ===================== ==================================================================
   Live   Cores that presented  Outcome
   ====== ===================== ==================================================================
   three  two, equal            The entry is released and the third core is marked failed.
   three  two, different        Fail-safe.
   three  one                   That core is marked failed, unless one of the others is halted.
   two    one                   Fail-safe.
   ====== ===================== ==================================================================

The stuck rule looks at the live cores that are halted or waiting on the
input replication buffer. It applies when one of the cases below has held,
with the same outcome, for LAG_LIMIT cycles. While it has an outcome, the
lag rule waits. The cases are listed below.

.. table:: Stuck rule

   ====== ================================================== ==================================
   Live   Cores halted or waiting                            Outcome
   ====== ================================================== ==================================
   three  one halted, whatever the others wait on            The halted core is marked failed.
   three  two halted                                         Fail-safe.
   three  none halted, two waiting on an input read          The third core is marked failed.
   two    one halted                                         Fail-safe.
   two    none halted, one waiting on an input read          Fail-safe.
   any    every live core halted                             None, the program has ended.
   ====== ================================================== ==================================

The chip also enters fail-safe when no two live cores agree on an entry,
when two cores are marked failed in the same cycle, or when a
reintegration has not ended 2,000 cycles after the failure. With two live
cores no core is marked failed: each outcome that would mark one, such as
a disagreement between the two (during a reintegration, for example),
enters fail-safe, and FAILURES does not count it. In fail-safe every
core stops, ``fault_n`` stays low, and only a chip reset leaves it. From
release 1.2 the output port is then driven to 0 (section 7.2). Release
1.1 keeps the port at its last value.

6.3 Reintegration
-----------------

The failed core is stopped and its skew buffer and window are emptied. The
resync unit copies the 512 data SRAM words from a survivor (the source,
the lower-numbered survivor), taking the source's data SRAM port on
alternate cycles. Each data store that the source commits after the copy
starts is also written into the failed core's data SRAM, in commit order
and after any copy of the same word. Output writes are not forwarded.
The other survivor is stalled for as many cycles as the source loses to
the copy, the hold and the register transfer, so the two survivors do not
drift apart.

The source is then held at the boundary after its entry s until the voter
has released every entry up to s. Its PC and registers x1 to x15, its
sequence number and its input read index are copied into the failed
core, and both resume. A core restarted from a halted source is halted
too. The voter counts the restarted core from s + 1.
A reintegration ends within 2,000 cycles of the failure while the
survivors commit one store every two cycles. REINTEGRATIONS then
increments and ``fault_n`` rises.

7 Input and output ports
========================

7.1 Input replication
---------------------

Each core numbers its reads of the input port from 0. Every aligned load
from the input port, of any size, is one read. A core's n-th read
returns sample n. Sample n is the value of the input sample register when
the second live core makes its n-th read. The first core to make read n
waits until then, and the third takes the stored value. One faulty core
can therefore never fix a sample that the survivors use. A core whose
reads are 16 ahead of the slowest live core waits.

7.2 Output port
---------------

``out_port`` holds the data of the last released output write. Each write
changes ``out_port`` on an edge where ``out_clk`` falls and raises
``out_valid`` for exactly one ``out_clk`` period. Writes of equal values
are each seen as a ``out_valid`` pulse. After reset ``out_port`` is 0 and
``out_valid`` is low.

An ``out_clk`` period is the two clock cycles that end where ``out_clk``
falls, and an output write is carried out at that edge. From release 1.2
the port is made safe in fail-safe. Fail-safe is entered at the clock edge
where STATUS bit 3 rises. At the first edge after it where ``out_clk``
falls, ``out_port`` becomes 0x0000 and ``out_valid`` rises for one
``out_clk`` period, exactly as for a released output write of 0. The port
then stays 0 with ``out_valid`` low until a chip reset. A write carried out
at the edge where fail-safe is entered is completed as usual, and the safe
write follows one ``out_clk`` period later. Release 1.1 leaves the port at
its last value in fail-safe and writes no safe value.

8 Test access port
==================

The TAP controller, the 4-bit instruction register, BYPASS and IDCODE
follow IEEE 1149.1. The chip has no boundary-scan register, so EXTEST and
SAMPLE/PRELOAD are not provided. Capture-IR loads 0b0101. After a TAP
reset the instruction is IDCODE. Data registers shift least significant
bit first.

.. table:: TAP instructions

   ============ ======= ============== ========================================================================
   Instruction  Code    Data register  Action
   ============ ======= ============== ========================================================================
   IDCODE       0x1     32 bits        Captures 0x5CE3_1001, version 0x5 in bits 31:28 (release 2.0: 0x4CE3_1001)
   SCAN_MODE    0x8     1 bit bypass   Test mode while this is the current instruction
   BIST_RUN     0x9     1 bit bypass   Entering Run-Test/Idle starts the BIST, or starts it again while it runs
   BIST_STATUS  0xA     13 bits        Captures {done, pass[11:0]}
   BYPASS       0xF     1 bit          All other codes act as BYPASS
   ============ ======= ============== ========================================================================

BIST pass bit 4k is core k's instruction SRAM, 4k+1 its data SRAM, 4k+2
its skew-buffer data macro and 4k+3 its skew-buffer address macro.

The BIST runs March C- on all twelve macros at once through their BIST
ports, on the core clock. While it runs the cores are stopped. It ends
within 6,000 clock cycles, sets done and keeps the pass bits until the
next start or chip reset. The memories' contents are lost, so the program
must be loaded again afterwards.

9 Order of requests that meet
=============================

Where two requests can meet on one resource, the outcome is as below.

.. table:: Requests that meet

   ============================================ =================================================================
   Case                                         Outcome
   ============================================ =================================================================
   SPI frame during chip reset                  Ignored to its end; the next frame is carried out
   Memory write over SPI while RUN is 1         Ignored; the read form returns 0
   Copy engine and source on one data word      The source's store is forwarded after the copy of that word
   Output writes faster than out_clk            Held in order; nothing behind a waiting output write is released
   Two cores' first reads of one sample         Both take the sample in the same cycle
   INJECT write while RUN is 0                  Ignored
   Memory access over SPI during BIST           A write is ignored and a read returns 0, as while RUN is 1
   CONTROL.RUN = 1 written during BIST          Ignored
   CONTROL.RUN = 0 written while RUN is 0       No effect
   CONTROL.RUN = 0 while an output write waits  The run stops, and the released write is not carried out but
                                                counts in RELEASED
   BIST_RUN while RUN is 1                      Cores are stopped and cleared; the run is lost and CONTROL.RUN
                                                reads 0
   Output write due at the safe write           Not carried out; the safe write of 0 takes its place, and no
                                                later write reaches the port (release 1.1: carried out)
   ============================================ =================================================================
