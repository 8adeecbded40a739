.. ============================================================================
.. design_review.rst      Review findings against the plan and their fixes
.. ============================================================================

========================
Chimes-TMR design review
========================

The plan of Chimes-TMR was reviewed against the statement of work before
design work began. Each finding was shown with a concrete failing case and
is fixed in the design as the tables state. The last column names the run
or check that covers it. Two later cases, found by the protocol model and
by the unit testbench of the voter group, are listed in section 3. A case
found at integration, after the RTL freeze, is listed in section 4 and is
met on the board instead.

1 First review
==============

The first review found the cases below.

.. list-table:: Findings R1 to R9
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A store to data word 0 (0x0001_0000) and an output-port write
       (0x0002_0000) gave the same 14-bit word address in the skew-buffer
       entry. A data store could then drive the actuators, and forwarding
       wrote actuator values into data word 0.
     - serious
     - The entry carries an output flag and a 9-bit word. Only flagged
       entries reach the output register, and resync forwards only data
       stores.
     - Bench run that stores to 0x0001_0000 between output writes.
       ``out_port`` shows only the output writes.
   * - R2
     - Two output writes were released in consecutive cycles, but the pins
       change once per ``out_clk`` period, so one write was lost.
     - serious
     - The output register takes one write per ``out_clk`` period, and the
       voter holds an output write and every entry behind it until then.
       The rate of one release per cycle applies to data stores.
     - Bench run with back-to-back and burst output writes. Each is seen
       once, in order, with ``out_valid``.
   * - R3
     - With the window empty and entry s+1 still in the read pipeline of
       the skew buffer, the bypass put s+2 into the window, and s+2 was
       released first.
     - serious
     - The bypass is used only when the skew buffer holds no unread entry,
       no read is in flight and the window is empty at that edge, which
       includes a last entry released in the same cycle.
     - Bench run of stores in consecutive cycles at stagger 0. Voter unit
       testbench of each bypass and read-pointer phase.
   * - R4
     - A core halted on an illegal instruction while the other two waited
       on input reads with no store pending. No lag timer started and the
       chip stopped with ``fault_n`` high. A survivor that halted during a
       reintegration hung the voter in the same way.
     - serious
     - The lag timer also runs while a core keeps the others waiting on the
       replication buffer. With two live cores, a missing entry or a
       reintegration longer than 2,000 cycles leads to fail-safe.
     - Bench runs that halt one core in an input-read loop and a survivor
       during a reintegration. Each ends in the stated state within the
       lag limit.
   * - R5
     - A restart restored the registers, PC and sequence counter but not
       the input read index. The restarted core read samples that had left
       the 16-entry buffer, diverged and failed again.
     - serious
     - Resync also copies the read index of the source, and the buffer
       keeps the samples from the slowest live core onward.
     - Bench run with a fault during a program that reads the input port
       every 20 cycles. All three cores are live after the restart.
   * - R6
     - A restart with the other survivor 100 entries behind the source.
       The restarted core could not present entries s-99 to s, was failed
       again by the lag limit, and forwarding from the released stream left
       stale words.
     - serious
     - The source is held at s until the voter has released all entries
       up to s and all forwarded stores are written. Forwarding takes the
       commit port of the source.
     - Bench run with staggers of 0 and 200 that fails core 1 with core 0
       as the source. The reintegration ends within 2,000 cycles with no
       second failure.
   * - R7
     - The two upper rows of the north-arm memory strip reach the elbow
       only through about 157 um of Metal2 and Metal4. About 573 nets
       (capture outputs, SRAM inputs, loader, BIST) needed 146% of the
       usable tracks.
     - serious
     - The crossing is cut down. Instruction selection in the SRAM
       wrapper, byte-mask expansion and BIST compare sit in the channel,
       and the loader writes 32 bits at a time. The cut stays under 60% of
       its tracks, TopMetal1 may be used between the straps, and routing
       reaches TopMetal2.
     - Floorplan check in CI that counts the nets across the cut against
       its tracks: 363 nets on 656 tracks, 55%. Global route with no
       overflow there.
   * - R8
     - With the output register and the ``out_clk`` divider on the west,
       their pads on the east and ``out_clk`` at the end of the group,
       ``out_port`` setup at the pins failed by 0.36 ns.
     - serious
     - The output register, ``out_valid`` and the ``out_clk`` toggle
       register sit at the east edge beside their pads, on one clock
       branch, with the ``out_clk`` pad in the middle of the group.
     - Sign-off port budgets of ``out_port`` in func, jtag and bist at the
       slow and fast corners.
   * - R9
     - The ring was planned with 27 pads on the east and west sides, which
       hold 26. The east side was then full with 18 signals and 8 supply
       pads.
     - minor
     - One IOVDD and IOVSS pair moved to the east end of the south side,
       and the capacity of each side is stated.
     - Pad ring script and its placement check.

2 Second review
===============

A second review of the plan found the cases below.

.. list-table:: Findings S1 to S5
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One faulty core that read first could fix all 16 input samples that
       the survivors then used.
     - serious
     - Sample n is taken only when a second live core makes its n-th read,
       and the first core waits for it.
     - Bench run on input replication.
   * - S2
     - Each reintegration added the stalls of the source to the drift
       between the survivors, until a single recurring fault ended in
       fail-safe.
     - serious
     - The other survivor is stalled in the cycles in which the copy
       stalls the source, and a counter stalls it later for the cycles in
       which the source is held. LAG_LIMIT has a minimum of 512, above the
       largest stagger.
     - Bench run on repeated reintegration.
   * - S3
     - Raising ``spi_cs_n`` reset the SCK domain before the core clock
       domain had taken the last write, and the write was lost.
     - serious
     - ``spi_cs_n`` resets only the bit counter and frame state. The
       request and the held word are reset only by the chip reset and stay
       stable until taken.
     - Bench reset run.
   * - S4
     - Scan shifting changed the supervisor trim, which could pull
       ``por_n`` low and reset the TAP in the middle of a test.
     - serious
     - The trim is forced to its reset value in test mode, and the TAP
       reset does not depend on ``rst_n``.
     - Bench BIST and scan run.
   * - S5
     - A chip reset that ended within an SPI frame made the slave take the
       remaining bits as a command.
     - serious
     - After a chip reset the SPI slave stays in reset until the core
       clock domain has seen ``spi_cs_n`` high, so a cut frame is ignored
       to its end.
     - Bench reset run.

3 Models and unit testbench
===========================

The protocol model and the unit testbench of the voter group found the
cases below after the reviews.

.. list-table:: Findings C1 and U1
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Cores 0 and 2 halted while core 1 kept presenting entries alone.
       The lag rule failed core 1, the good core, which was then restarted
       from a halted source. All three cores ended halted with ``fault_n``
       high.
     - serious
     - Halted cores are failed first by the stuck rule, and a lone
       presenter is not judged while a missing core is halted. Two halted
       cores now end in fail-safe.
     - Protocol model, second-fault run. Voter unit testbench case with
       two cores halted in the same cycle.
   * - U1
     - A core halted in the cycle after it committed a store, while the
       other two waited on input reads, one of them before that entry. The
       lag rule failed a waiting core and the stuck rule the halted one, so
       a single fault ended in fail-safe.
     - serious
     - The lag rule waits while the stuck rule has a candidate.
     - Voter unit testbench case in which only the halted core is failed
       and reintegrated.

4 Integration
=============

The integration notes brought up the case below after the RTL freeze.

.. list-table:: Finding I1
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - A host shares one MISO line between Chimes-TMR and a second slave
       and reads the second slave. Chimes-TMR drives ``spi_miso`` low
       through its two-state pad while ``spi_cs_n`` is high, so the two
       drivers fight and the second slave's read data is corrupted.
     - minor
     - None in the chip, whose RTL is frozen. The interface states that
       ``spi_miso`` is always driven, and the board gives the chip a MISO
       line of its own or a three-state buffer that ``spi_cs_n`` low
       enables. A three-state pad would also put ``spi_miso`` beyond its
       pad's tables, as ``tdo`` is, because no three-state pad of the kit
       is characterized above 10 pF.
     - Not checked. The Chimes-TMR interface, sections 1 and 4.1, and the
       integration notes, sections 1.3 and 10.2.

5 Hand-off
==========

The chain description of the hand-off views brought up the case below.

.. list-table:: Finding H1
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The scan chain that passes from ``clk`` flops into the falling-edge
       ``spi_sck`` segment shifts one cycle fewer than it has flops. Its
       lockup latch is open while the clock is high, so the first
       falling-edge flop takes the bit that the last ``clk`` flop took at
       the rising edge of the same cycle. The two flops always hold the same
       value, and a test pattern can neither set nor observe the ``clk``
       flop on its own, which costs one scan cell of coverage.
     - minor
     - None yet. A latch open while the clock is low would hold the old bit
       for the falling edge, but its release at that same edge needs a
       bound on the skew between the ``clk`` and ``spi_sck`` trees in test
       mode, which the flow does not set. Ending the chain at the segment,
       or starting it there, avoids the latch altogether.
     - The chain description marks both flops with one bit, and the scan
       shift simulation of the final netlist checks that chain at its
       shift length (620 cycles for 621 flops).
