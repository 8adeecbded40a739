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

The core and the pad ring have separate supplies, which are listed
below. Timing is closed over the ranges given.

.. table:: Supplies

   ================ ======= ========== ================
   Supply           Pads    Nominal    Range
   ================ ======= ========== ================
   VDD, VSS         6 + 6   1.2 V      1.08 to 1.32 V
   IOVDD, IOVSS     10 + 10 3.3 V      3.0 to 3.6 V
   ================ ======= ========== ================

The die is 2,831 x 2,756 um including its seal ring, and every pad has a
70 um bond pad. The side of each supply pad is given in the
specification, section 11.3. All twelve core supply pads must be bonded,
because the core grid is designed to draw its current through all of
them. Output timing assumes the 10 pF board load of the Chimes-TMR
interface, section 1. A heavier load adds delay that comes out of the
output budgets of section 2.

``tdo`` is high impedance outside the shift states of the TAP, so a pull
resistor on the board keeps it defined. In functional use ``trst_n`` should
be held low and ``scan_en`` tied low. The TAP then stays in reset and the
chip can't enter test mode.

2 Clocks and budgets at the pins
================================

``clk`` runs at 117.5 MHz (8.51 ns) in functional use, JTAG access and
BIST, and at 25 MHz in scan. ``spi_sck`` runs at up to 25 MHz and ``tck``
at up to 20 MHz. The three are asynchronous to each other. ``in_clk``
(``clk``/4) and ``out_clk`` (``clk``/2) are forwarded by the chip, and the
board times the sensor and actuator ports against them (the Chimes-TMR
interface, section 2). The clock periods of all modes are given in the
specification, section 10.1.

The board budgets at the pins are listed below. Each is the time that the
board and the device at its far end may take outside the chip. The minimum
is 0 ns for each of them.

.. table:: Budgets at the pins

   ============================== ============== ============================================================
   Pins                           Budget         Reference
   ============================== ============== ============================================================
   ``in_port``                    in 15 ns       ``in_clk`` rising at its pin, captured at the next rising edge
   ``out_port``, ``out_valid``    out 7 ns       ``out_clk`` rising at its pin, on which the board samples
   ``spi_mosi``, ``spi_cs_n``     in 18 ns       ``spi_sck`` falling, on which the master launches
   ``spi_miso``                   out 20 ns      ``spi_sck`` rising, on which the master samples
   ``tdi``, ``tms``               in 20 ns       ``tck`` falling, sampled on the next rising edge
   ``tdo``                        out 20 ns      ``tck`` falling, on which the tester samples
   all, in scan                   in, out 10 ns  ``clk`` at 40 ns
   ============================== ============== ============================================================

The tester must sample ``tdo`` on the falling edge of ``tck`` that follows
its launch, a full period later. Sampling on the rising edge would leave
less than the output pad delay after the 20 ns budget.

``rst_n`` and ``trst_n`` are asynchronous inputs, and ``fault_n`` is an
asynchronous status output. The board may sample ``fault_n`` at any time.

In normal operation an output write reaches ``out_port`` only when the
last core has made it, so the largest start stagger adds to the actuator
latency. At the largest stagger of 255 cycles that is 2.17 us.

3 Reset sequencing
==================

The supply supervisor holds the chip reset and the TAP reset through
``por_n`` until the supply is valid. The board then applies the steps
below.

1. Hold ``rst_n`` low with ``clk`` running for at least the minimum length
   of the chip reset (the Chimes-TMR interface, section 3).
2. Keep ``spi_cs_n`` high while ``rst_n`` is low and for at least 100 ns
   after it rises. A frame that a chip reset cuts is ignored to its end,
   so a host that was in mid-frame must end the frame first.
3. Leave ``trst_n`` low unless the TAP is used.

A chip reset does not touch the TAP, and a TAP reset does not touch the
rest of the chip. ``in_clk`` and ``out_clk`` start low after a chip reset.
Fail-safe is left only by a chip reset.

4 Programming sequence
======================

The host programs the chip over SPI with the frames of the Chimes-TMR
interface, section 4.1, in the steps below. Addresses and fields are those
of sections 4.2 and 4.3.

1. Reset the chip as section 3 describes. CONTROL.RUN is then 0.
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

5 Test sequence
===============

5.1 Identification and BIST
---------------------------

The tester runs the memory self-test over JTAG with ``clk`` at 117.5 MHz,
in the steps below. The instruction codes are those of the Chimes-TMR
interface, section 8.

1. Reset the TAP with ``trst_n`` low, or with five ``tck`` cycles with
   ``tms`` high.
2. Shift out IDCODE and compare it with 0x1CE3_1001.
3. Load BIST_RUN and enter Run-Test/Idle. The BIST starts and the cores
   are stopped.
4. Load BIST_STATUS and shift it out until done is set.
5. Check that the twelve pass bits are set.

The BIST overwrites the memories, so the program must be loaded again
before the cores run.

5.2 Scan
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

6 Supply supervisor
===================

The supply supervisor and power-on reset of the product family is an
analog block placed as a black box in the notch at the north-east of the
core. Its layout is not part of this design, and the chip is built and
checked with its abstract. The supervisor needs the items below.

* An abstract that fits the notch, 731.52 x 703.08 um, with its signal
  pins at the south-west corner. That corner meets both arms of the L,
  which gives ``trim`` and ``por_n`` the shortest route into the core. Its supply pins connect to the core grid, and core signals
  are kept off it.
* Timing views at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
  (1.32 V, -40 C) corners. ``trim[3:0]`` are static inputs and ``por_n``
  is an asynchronous output.
* A simulation model. It holds ``por_n`` low for 200 ns after power-up,
  and pulls it low while the trim is 12 or more, as a threshold above the
  supply would.
* The trim from the TRIM register, with a reset value of 8, which test
  mode forces.

``por_n`` resets the chip and the TAP. A trim that sets the threshold above
the supply pulls ``por_n`` low, which resets the chip and with it TRIM, so
the program and settings are lost. The trim steps of the supervisor must
therefore be known before TRIM is written.
