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
met on the board instead. The hand-off views of release 1.0 brought up the
case of section 5, and the records of release 1.0 the cases of section 6,
which release 1.1 fixes.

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
       integration notes, sections 1.3 and 11.2.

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
       ``spi_sck`` segment shifts one cycle fewer than it has flops (620
       cycles for 621 flops in chain 6 of release 1.0). Its lockup latch is
       open while the clock is high, so the first falling-edge flop takes
       the bit that the last ``clk`` flop took at the rising edge of the
       same cycle, and a test pattern can neither set nor observe that
       ``clk`` flop on its own.
     - minor
     - Chain 6 starts with the segment: scan input, the falling-edge
       ``spi_sck`` flops, ``scan_lockup_6_0``, the rising-edge flop
       ``spi_miso``, ``scan_lockup_6_1``, then the ``clk`` flops. Both
       latches are open while the clock net of the flop before them is
       low. The stitch counts every flop's shift cycle in half periods and
       stops on a flop outside its own cycle, on a chain that ends on a
       falling-edge flop, and on a synchronizer's first stage at the end of
       a chain or before a latch.
     - Closed in release 1.1. The scan shift simulation of the final
       netlist runs every chain at its length in flops and passes (run
       R07, and the release run R12). It fails on the netlist of release
       1.0 (620 cycles for 621 flops) and on the ``skip-lockup`` copy.

6 Release 1.1
=============

The records of release 1.0, read as an integrator reads a hand-off,
brought up the cases below. The plan for release 1.1 was then read
against the statement of work, and its findings carry the IDs P1 to P5.
Each case is fixed on the database of release 1.1 and covered by the run
named in the last column.

.. list-table:: Findings M1, H2, H3, P1 to P5 and V1
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The SRAM rows of cores 0 and 1 abutted at y = 1912.5 um. The raw
       output of the DRC deck held 1,942 M2.b and 388 NW.b1 markers along
       that edge, which sign-off does not count because they lie inside the
       macros' black boxes. The kit gives its SRAMs no abutment rule, and a
       DRC run on the full GDS flags both.
     - serious
     - Every two macros keep ``MACRO_SPACING`` = 3.78 um. NW.b1 (1.80 um)
       is the largest space rule of any layer that reaches an SRAM's edge
       (NWell, Metal1 to Metal4), and it is rounded up to one row, so that
       the halo and capture strip below row 0 keep whole rows.
       ``make macro-spacing`` derives the figure from the macros' GDS and
       the kit's rules. The floorplan check holds every macro pair to it.
     - Run R11: the floorplan check and ``make drc-macro-edges`` fail on
       release 1.0, and a window of rows 0 and 1 shows no marker in a gap.
       The release run R12 reads the raw deck output of the whole chip.
   * - H2
     - With the ``spi_sck`` segment at the head of chain 6, ``in_port[6]``
       reaches the scan input of a falling-edge ``spi_sck`` flop. The timer
       checks scan-input setup whatever ``scan_en`` is, so func, jtag and
       bist time an ``in_clk`` to ``spi_sck`` path that nothing bounded. A
       first bound of the board delay and one core period missed by
       3.527 ns at the slow corner, because the timer counts ``in_clk``
       from its pin and the path holds the scan input delay cells.
     - minor
     - The path is bounded to ``in_clk``'s period (four core periods) with
       no hold check, in func, jtag and bist only. ``scan_en`` leaves that
       scan input unselected in these modes.
     - Run R07: sign-off's constrained, exceptions, crossings and slack
       checks pass in every mode (7.005 ns of slack in func at the slow
       corner), and ``make check-exceptions`` shows the bound on exactly
       one endpoint with no bound over a path of one clock. Release run
       R12.
   * - H3
     - The order scan input, falling-edge ``spi_sck`` flops, rising-edge
       ``spi_sck`` flop, latch, ``clk`` flops still loses a cycle. The
       first falling-edge flop takes the scan input half a period after the
       rising edge that drives it, and the rising-edge flop takes the last
       falling-edge bit half a period later, so the segment shifts one
       cycle fewer than it has flops.
     - minor
     - A second latch, ``scan_lockup_6_0``, open while ``spi_sck`` is high,
       stands between the falling-edge flops and ``spi_miso`` and holds the
       last falling-edge bit through the low phase. Its hold margin at the
       fast corner in shift mode is 0.159 ns at D and 0.197 ns at Q (run
       R07).
     - Run R07: the ``skip-lockup`` copy, which builds the order without
       that latch, fails the scan shift simulation at 620 cycles. Release
       run R12.
   * - P1
     - The version field of IDCODE was built from one tie cell per bit.
       Moving the version from 0x1 to 0x2 needs a tie-low where only a
       tie-high stands, which is a base-layer change.
     - serious
     - Each version bit has a tie-high and a tie-low cell side by side
       beside the TAP, both kept, with the chosen one connected (an RTL
       change after freeze, specification section 16). Release 1.1 reads
       version 0x2 (0x2CE3_1001). The metal-only procedure is in the
       integration notes, section 7.3.
     - ``make check-version`` in ``make check-layout`` (both ties of every
       bit within 20 um of each other and of the TAP, and the connected
       ties give 0x2) and ``make idcode-sim`` on the final netlist, run R08
       and the release run R12. Both fail on release 1.0, and a metal
       change of bit 28 on R08's database reads 0x3.
   * - V1
     - After a metal revision of the version field, the RTL still states
       the old version, so equivalence of the changed netlist fails at
       ``tdo``.
     - minor
     - The procedure sets ``VERSION`` in the TAP and ``IDCODE_VERSION`` in
       the check settings with the metal change.
     - Run R08: equivalence of a copy with bit 29 moved ends NOT-EQUIVALENT
       and names ``u_version29_low``.
   * - P2
     - The ``tdo`` load was to be called a fault of the sign-off command.
       The 0.25 pF over the board's 10 pF is the pad pin's own rise
       capacitance at each corner (0.2505, 0.2430 and 0.2369 pF), which a
       static timer adds as a pin of the net.
     - serious
     - Dropped. The ``tdo`` row stays a listed miss in signoff/pending with
       its cause stated.
     - None needed.
   * - P3
     - The new scan order brings the ``in_clk`` to ``spi_sck`` path of H2,
       a capture-mode crossing entry that names the old order, and the risk
       of a synchronizer's first stage feeding a lockup latch.
     - serious
     - The bound of H2. The capture-mode entry for ``spi_miso`` is removed,
       since no scan crossing is left in capture mode. The stitch stops on
       a synchronizer's first stage before a latch or at a chain's end.
     - Run R07 and the release run R12: sign-off's constrained, crossings
       and slack checks in every mode, and the scan shift simulation at
       full length.
   * - P4
     - The chip reset reached its 3,342 reset pins through 4 to 34 stages
       of repair buffers (1,193 repeaters), with insertion from 0.685 to
       5.633 ns at the slow corner (release 1.0). A clock-tree builder
       takes no reset pins as sinks, and declaring the reset a clock would
       change every mode's checks.
     - serious
     - A placement-stage script builds a balanced tree from the output of
       the reset's test-mode mux, so that capture mode uses the same tree:
       fanout 8, sg13g2_buf_16 above sg13g2_buf_8 leaves, a buffer beside
       the mux, every pin 9 stages down, and a subtree of its own for the
       pins above the lowest memory row. Its buffers and nets are
       dont-touch, so later repairs leave them alone.
     - ``make check-reset``: depth, insertion and spread at every corner,
       recovery and removal in every mode at the slow and fast corners.
       It fails on release 1.0 on depth. Runs R09 and R12 (spread 0.542,
       0.401 and 0.301 ns at the slow, typical and fast corners).
   * - P5
     - A production block keeps spare cells for metal-only changes, and
       release 1.0 had none. Spare flops left out of the chains would break
       the rule that every flop outside the TAP is scanned, a spare flop
       with a dont-touch stops the clock tree builder, and a committed spare
       list would be generated data.
     - minor
     - 104 spare groups on a 180 um grid over the L, each with two
       inverters, NAND2, NOR2, a mux, a buffer, a scan flop with reset and
       two tie cells. The gates, ties and tie nets are dont-touch. The
       spare flops are scan flops on ``clk`` and ``scan_en`` in the chains
       and carry no dont-touch, because each drives a scan input. The spare
       list is a hand-off view of ``make views``.
     - Spare check of ``make check-layout`` (every cell within 150 um of a
       group, groups complete, inputs tied, outputs open, spare flops in the
       chain list), which fails on release 1.0 and on two planted copies
       (run R10). Release run R12.

7 Release 1.2
=============

The plan of release 1.2, the safe output in fail-safe as a metal-only ECO,
was read against the statement of work and the records of release 1.1,
and its findings carry the IDs E1 to E4. The cases E5 to E9 came up while
the ECO was built and tested. Each is covered by the run or test named in
the last column. Run R14 is the ECO's own record and run R15 the release
run of both levels.

.. list-table:: Findings E1 to E9
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Release 1.1 routes signals on TopMetal1 across the memory strips,
       and the new nets run 1.2 mm down the east edge past six skew-buffer
       macros. An incremental route moved neighbouring wires, and in run
       R14 its first pass gave ``u_core.u_cpu1._0171_`` a new TopVia1 at
       (1171.1, 1541.8) um, so a frozen TopMetal1 failed.
     - serious
     - The ECO routes in a session where the 606 unchanged nets with wires
       on TopMetal1 are special wiring, on Metal1 to Metal5 only, and
       splices the regular nets' wires into the edited DEF. TopMetal1 and
       TopVia1 are then held with TopMetal2 and TopVia2.
     - Frozen check of ``chimes_eco1`` (layers TopVia1, TopMetal1, TopVia2
       and TopMetal2 unchanged), and the mask list of the layer-by-layer
       GDS comparison. Runs R14 and R15.
   * - E2
     - A configuration must include the locked limits of its own name, and
       the tdo row keyed ``chimes:`` does not cover level ``chimes_eco1``,
       which would end FAIL, not OPEN.
     - serious
     - signoff/chimes_eco1.limits.toml is the locked copy, the ECO's frozen
       table and metal-only goals stand in signoff/chimes_eco1.toml, and
       the tdo row has a ``chimes_eco1`` key.
     - Lock check and whole sign-off of ``chimes_eco1``, run R15.
   * - E3
     - The project's own checks hold IDCODE to version 0x2 and fail on any
       spare taken off its ties, so they fail on the ECO database by
       design.
     - minor
     - The ECO level runs them with version 0x3 and the list of used
       spares that the ECO script writes (``ECO_SPARES``).
     - ``make eco-signoff-own`` passes on the ECO database. Each check
       fails on a planted fault: a wrong version and a used spare left off
       the list. Run R15.
   * - E4
     - With the port pages only in eco/ patches, the committed interface
       and integration notes would state release 1.1's behaviour for the
       chip that release 1.2's views deliver.
     - minor
     - doc/ describes release 1.2, with release 1.1's behaviour beside it.
       Only the RTL, the reference model and the testbench are patches.
     - Read at release against the ECO's bench run ``safe_output`` and the
       IDCODE simulation of the ECO netlist.
   * - E5
     - A session that held every unchanged net as special wiring left four
       shorts on Metal2 at the outputs of spare cells
       (``spare_75_buf_0`` beside ``u_core.u_cpu1._1285_``, and three
       more), because other nets' wires pass over the open pins of the
       spares and no way into the pin is left.
     - serious
     - Only the nets with TopMetal1 wires are held. The router moves other
       neighbours where a spare's pin needs the room, which reroutes 137
       nets in all, 79 of them changed by the ECO.
     - Routing, antenna and DRC checks of ``chimes_eco1``, and the frozen
       check's nets_rerouted. Runs R14 and R15.
   * - E6
     - The voter decides a disagreeing entry one cycle after releasing the
       output write before it, while that write still waits for the output
       register. The safe write then replaces it, so a released write is
       never seen at the port.
     - minor
     - None: this is the specified outcome for a write due at the safe
       write (interface, section 9). The interface's release rule in
       section 6.1 covers releases, not a write already released.
     - Bench run ``safe_output`` with fail-safe entered in each phase of
       ``out_clk`` while writes stream.
   * - E7
     - ``out_clk`` is a forwarded clock, and the NAND2 of ``safe_load_n``
       adds a pin to the net that drives its pad.
     - minor
     - The NAND2 stands 12 um from the ``out_clk`` flop, in group 71.
     - Sign-off's clocks, electrical and port budget checks of
       ``chimes_eco1``. Run R15.
   * - E8
     - Where a NOR2 takes the inverted next value of a port bit, the
       inverter that drives the flop in release 1.1 keeps its input and
       loses its load. Seven such inverters have open outputs.
     - minor
     - None needed: no cell may be removed, and an open output is no
       structural fault.
     - Structure check and equivalence of ``chimes_eco1``. Run R15.
   * - E9
     - The SPI slave's surviving mutant inverts bit 5 of the address
       register's output. The register's hold path feeds the inverted
       value back, so the bit flips on every hold cycle, and an odd number
       of holds lies between loading an address and using it. No test at
       the pins can tell the mutant apart.
     - minor
     - None: the mutant is equivalent to the design. The other survivor
       at release 1.1, the scan output mux select, is now caught by the
       bench run ``bist``, which shifts zeros through every chain in test
       mode and reads ``out_port[7:0]``.
     - ``make mutant-equivalence`` proves the mutant equal to the design from
       reset, and a control without the feedback fails. Mutants at both
       levels.

8 Release 1.3
=============

The plan of release 1.3, production test for release 1.2's database, was
read against the statement of work, the plan and the released repository,
and its findings carry the IDs T1 to T5. Release 1.3 changes no layout, RTL
or constraint, so every fix lies in the test program, its patterns or its
checks. The last column names the check that covers each finding, and
each of them ran in run R17, the release run of release 1.3.

.. list-table:: Findings T1 to T5
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The macros are not gated in test mode, so every shift edge clocks
       them with random enables, addresses and data, and the kit's models
       do not follow the silicon there (a write at an unknown address is
       dropped, a read and a write of one word on one edge are not
       modelled). Expected data taken from those models would fail good
       dice on the tester, and the zero-delay and timed simulations would
       agree with each other all the same.
     - serious
     - In the good-machine and fault simulations of the scan and reset
       parts every macro is a stand-in whose outputs are unknown after
       each of its clock edges. Every captured bit that is unknown is
       masked, and the masked share and its macro-fed part are reported.
     - ``make production-t1-check``: no expected bit unloaded from a
       macro-fed flop is known, and a planted known bit fails the check.
       In R17, 105,760 of 1,182,611 strobed bits were unknown, all
       macro-fed, and 25,568 known macro-fed bits were masked as well.
   * - T2
     - A stuck functional pin of a data SRAM passes the BIST, which
       enters through the BIST ports, and scan, whose macro read data is
       masked. Nothing covers the macros' functional pins.
     - serious
     - The functional part loads a program over SPI that writes and reads
       every word of each data SRAM with walking addresses and data and
       sends entries through every skew-buffer word, checked at FAILURES,
       RELEASED and the output port.
     - The functional part of the timed simulations (R17: no mismatch at
       zero delay, slow and fast), and a run on a netlist with
       ``A_ADDR[3]`` of core 1's data SRAM tied low, which failed with 9
       mismatches, all in the functional part.
   * - T3
     - ``rst_n`` is high in every scan pattern, so stuck-at faults on the
       reset pins and the reset tree are neither detected nor untestable.
     - serious
     - Reset patterns load the chains, stop the clocks, hold ``rst_n`` low
       for at least the minimum reset length, raise it and unload. One load
       is mostly ones.
     - The reset part of the timed simulations (recovery and removal
       checks on, no violation in R17), and the reset part's 78 first
       detections in the coverage sample.
   * - T4
     - A sample of 2,000 faults resolves about a point at 95%, which
       cannot decide a 95% target, and structured patterns chosen on the
       sample's misses bias the same sample.
     - serious
     - Patterns are chosen on a working sample. Once the set is frozen, a
       fresh uniform sample of about 4,600 faults is drawn, and the target
       is met when its one-sided 95% lower bound reaches 95%.
     - ``make production-coverage`` on the fresh sample (R17: 83.38% of
       the testable faults, lower bound 82.45%). The 95% target is not met
       and is listed in signoff/pending.
   * - T5
     - A single known load leaves half of all swapped cell pairs with equal
       predicted bits, so the chain-description check could pass a swap.
     - minor
     - Ten loads in which the cell at position p holds bit k of p, and
       their complements, so any two positions differ in some load.
     - ``make production-chain-check`` (R17: 101,520 flop values, no
       mismatch), which failed with 4 mismatches on a description with
       two cells swapped.

9 Release 1.4
=============

The plan of release 1.4, deterministic stuck-at patterns for release 1.2's
silicon, was read against the statement of work, the plan and the
released repository (release 1.3, run R17), and its findings carry the IDs
U1 to U5. Release 1.4 changes no layout, RTL or constraint, so every fix
lies in the test generator, the fault simulator's stand-in, the program
or its checks. The last column names the check that covers each finding.
Every check named in the last column ran in run R20, the release run of
release 1.4, and passed, with each planted copy refused
(runs/r20_release.rst), except the fault simulator's self-tests, which CI
runs (``make ci-production``), and ``make production-macro-faults``,
which ran on R20's build as run R21; what no run has made is said in the
row.

.. list-table:: Findings U1 to U5
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The sequential patterns' read data lands in the SRAM wrappers'
       capture registers, the 576 macro-fed flops that release 1.3 masks
       whole, and the stand-in of the scan parts makes every macro output
       unknown, so no sequential pattern can detect anything. R17's sample
       has 94 masked and 96 SRAM-input misses, against about 198 that a
       95% lower bound allows.
     - serious
     - Masks are set bit by bit where the good machine leaves a value
       unknown, so a macro-fed flop is an observation point wherever its
       value is known. The judge's stand-in keeps written words. The T1
       check becomes "every unknown bit masked, every compared macro-fed
       bit matches the simulations with the kit's models".
     - ``make production-t1-check`` (masks equal to the good run's
       unknown bits, zero-delay and both timed simulations passed on the
       same program) and its planted copy, which compares an unknown
       bit. The fault simulator's self-test detects a data-pin fault
       behind a stand-in macro. ``make production-macro-faults`` (run
       R21): both faults on the driver of a data SRAM's ``A_DIN[0]`` are
       detected by the judge, in the functional part, and a certified
       untestable control fault is refused. Open: the generator has no
       patterns with several capture edges yet, so capture detects
       none of them.
   * - U2
     - The stand-in cleared words only after an undefined control, and
       reads during the other port's write and edges near a ``BIST_EN``
       change are undefined in the macros' datasheet.
     - serious
     - The stand-in rules of the specification, section 13.3, in the
       fault simulator and the generator alike. Every pattern loads 0
       into ``bist_active``, the two flops after it and the BIST wait
       count, so ``BIST_EN`` cannot change over the last two shift edges
       and the capture edges.
     - ``make production-macro-directed`` (eight directed cases against
       the kit's models) and its planted copies, five stand-ins each
       without one rule, each refused. ``make production-bist-edges`` on
       the program, with a held copy passed and a turned copy refused,
       and ``make atpg-hold-check`` with its planted pattern.
   * - U3
     - One write and one read detect only data-pin faults. A stuck
       address bit reads back its own aliased word, and a stuck enable
       or byte mask leaves an unwritten word.
     - serious
     - Two writes and a read for address pins, and a whole word before
       the enabled or masked write for enables and byte masks.
     - The fault simulator's self-test cases ``standin_pairs`` and
       ``standin_single``: the paired writes detect address-bit and
       byte-enable faults that one write and one read leave undetected.
       ``make production-macro-faults`` (run R21): on the chip both
       faults on the driver of ``A_ADDR[3]`` and the ``A_BM[31]`` driver
       stuck at 0 are detected, in the functional part. Open: the
       generator does not write these sequences yet, and the
       ``A_BM[31]`` driver stuck at 1 is undetected
       (``production.macro-faults`` in signoff/pending).
   * - U4
     - The program captures in two steps (the falling-edge ``spi_sck``
       flops at the first cycle's fall, then the strobe, then the
       ``clk`` flops at the rise), so a one-frame generator would work
       from values that the silicon has already replaced.
     - serious
     - The generator's frame follows the program's event order, and its
       good values equal the fault simulator's capture frames.
     - ``make atpg-frames-check``: every net of 64 patterns equal after
       the fall and after the rise, with a frame without the fall
       refused. ``make atpg-checkset-judged``: the check set, half of it
       in the falling-edge cones, detected by the whole program's fault
       simulation, and a planted cube refused.
   * - U5
     - Faults could leave the testable count on the generator's proof
       alone, while the judge checks only detections.
     - serious
     - A fault leaves the testable count only with a certificate that a
       separate checker confirms (drat-trim for solver proofs). The
       prover runs on every detected fault of the working sample.
     - ``make production-untestable``, ``production-untestable-detected``
       (no untestable verdict among the detected faults) and
       ``production-untestable-planted`` (reconnected cones, forged
       certificates and a certified fault passed off as detected, each
       refused). R17's 70 faults are settled by 36 cone and 34 constant
       certificates (run R19). In R20 the prover called none of the
       working sample's 1,853 detected faults untestable, and the checker
       confirmed all 150 certificates of the fresh sample.

The minor note on tester times is covered by ``make
production-program-times``: ``scan_en`` now changes at 15 ns and meets
setup and hold at both corners, and ``spi_mosi`` has 3.517 ns of setup
at the slow corner against the capturing ``spi_sck`` fall, 12 ns less
than the scan modes' input delay assumes. No program time satisfies both
the constraint and the capture frame, so the difference is stated and
covered by the timed runs (run R18).

10 Release 2.0
==============

The plan of release 2.0, an all-layer revision of the chip with release
1.2's function in its RTL, was read against the statement of work, the
plan and the released repository (release 1.4, run R20), and its findings
carry the IDs V1 to V5. The last column names the check or run that
covers each finding. Every check named there ran in run R26, the release
run of release 2.0 (runs/r26_release.rst), and in its first release run
R23 (runs/r23_release.rst), except where the row names another run.

.. list-table:: Findings V1 to V5
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - With the ECO patches folded into the RTL, the ECO's sources step
       applies them a second time, CI and the sign-off target depend on
       the ECO level, and the ECO script would start from a database that
       already holds the change.
     - serious
     - Level ``chimes_eco1`` is retired: its patches, configuration,
       pending row, checks, views, make prerequisites and CI target are
       gone, and the production test runs on level ``chimes``. Releases
       1.2 to 1.4 are built from their own commits. A later metal-only
       change on release 2.0 gets a level of its own, with its limits
       locked first.
     - Runs R23 and R26 built level ``chimes`` alone from clean
       checkouts of 10d627d and of the release commit b3f10c4, and CI
       (``.ci/run`` with an empty home folder) passed on clean clones of
       10d627d and of the commits that record R23 and R26. A clean checkout of release
       1.4's commit (b560f37) built both old levels in run R20.
       The RTL differs from release 1.2's patched sources in the version
       field alone, by a diff and by ``make release-equivalence`` (run
       R22): 18,451 of 18,451 points equal with the version ties held, and
       the version bits 28 to 30 alone different without.
   * - V2
     - The version stood in several places: the checks' settings said
       0x2, the IDCODE simulation expected 0x2CE3_1001 and the program
       0x3CE3_1001, and the control fault and synchronizer list named
       cells of release 1.2's netlist.
     - serious
     - The version is stated once for the level (``IDCODE_VERSION`` =
       0x4). The version-tie check, the IDCODE simulation, the program's
       IDCODE expect and the STIL check take it from there. The control
       fault and the list of synchronizer first stages are derived from
       the final netlist.
     - ``make check-version`` (field 0x4), ``make idcode-sim``
       (0x4CE31001 read on the final netlist) and ``make
       idcode-sim-planted`` (the moved-tie copy reads 0x6CE31001 and is
       refused), ``make production-stil-check`` (the STIL view's idcode
       pattern expects 0x4CE31001, and a copy with one bit turned is
       refused), ``make production-sync-stages`` and its planted copy, and
       ``make production-macro-faults-planted`` with the derived control
       fault, in R23 and R26.
   * - V3
     - Every sign-off run drew the fresh sample from its seed, so a seed
       committed before freeze would be used on netlists that were not
       final.
     - serious
     - ``make signoff`` judges the working sample unless the release
       commit writes a fresh seed (tests/production/fresh_seed.txt). A
       committed list names every seed drawn so far with its run and
       netlist, and a listed seed is refused as fresh.
     - The seed 0x5668EE93 was drawn after the layout froze and committed
       in 10d627d; R23 used it on release 2.0's final netlist. After R23's
       failed production check, the test generator changed, and the seed
       0xA475FB86, drawn then and committed in the release commit b3f10c4,
       was used by R26 alone on the same netlist (96.73%, bound 96.26%).
       The list of drawn seeds names both. ``make production-seed-check``
       and its planted copy (the last listed seed refused) run in CI.
   * - V4
     - The clock check's limit in the scan modes is 0.8 ns, and the
       sign-off target ran the floorplan check at detailed placement only,
       so the release run could show neither closure.
     - serious
     - The clock target is 0.300 ns in func, jtag and bist at both
       corners, and the check's own limit in shift and capture. ``make
       signoff`` runs the floorplan check at global placement as well.
     - R23's and R26's clock check in every mode at both corners (port registers
       within 0.249 ns at the slow corner and 0.078 ns at the fast
       corner) and its floorplan check at global and detailed placement
       (strip cut 359 and 383 nets of 656, at most 393). The causes
       and fixes are in run R22.
   * - V5
     - "No worse than release 1.1" pointed at a build that the release
       commit did not reproduce.
     - minor
     - The baseline is level ``chimes`` of R15 and R17, and the clock
       tree's insertion range, mean and skew are tabled beside R15's with
       each change over 0.1 ns explained.
     - R22, section 5, and the comparison tables of R23 and R26.

11 Release 2.1
==============

Four faults of release 2.0 were found by reading the interface, the
specification, the limits and the constraints against the RTL and the
sign-off reports, and carry the IDs W1 to W4. Release 2.1 mends them in one
layout. The last column names the check or run that covers each finding.

.. list-table:: Findings W1 to W4
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A core reintegrated from survivors that had both halted took the
       source's PC, which points past the halting instruction, and had its
       halt cleared, so it ran the code behind the ECALL, wrote data words
       0 to 7 and entered fail-safe through the stuck rule.
     - serious
     - The resync unit passes a halted source's halt to the target at the
       restart (``resync_halt``), so the target restarts halted for every
       halt cause, as the protocol model has it.
     - Bench run ``+test=halted_source``, each core as the target: it
       failed with 29 checks on release 2.0's RTL and passes on release
       2.1's, in the simulator and in sign-off's bench check.
   * - W2
     - ``scan_en`` was held by case analysis in every mode, so its change
       between shift and capture was never timed against its 0 to 10 ns
       tester budget. Release 2.0's layout missed hold by 0.86 ns at the
       slow corner for a change at the ``clk`` edge.
     - serious
     - Capture mode gives ``scan_en`` the budget, and the flow repairs its
       hold from 0 ns.
     - Sign-off's hold and setup in capture mode at every corner, and the
       port budget check, in run R27 and the release run.
   * - W3
     - ``tdo`` was timed against the falling ``tck`` edge a whole period
       after launch, not the rising edge on which an IEEE 1149.1 receiver
       samples, and the README counted the port budgets as closed.
     - serious
     - The constraints time ``tdo`` against the rising edge. The budget is
       missed (3.49 ns at the slow corner on main's layout, run R30) and
       stands in signoff/pending, and the integration notes give 17.4 MHz
       as the highest ``tck`` for a rising-edge receiver.
     - Sign-off's output_setup items of every mode, open at the slow and
       typical corners (runs R27, R29 and R30).
   * - W4
     - ``spi_cs_n`` rising at the falling ``spi_sck`` edge that clocks in
       the last bit of a word clears the frame registers while the request
       registers load from them, a hold race through clear arcs that no
       timer ran. Release 2.0's layout lost it by 0.085 ns at the fast
       corner.
     - serious
     - Two delay cells at the root of the frame reset.
     - ``make check-frame-reset``, in every mode at both corners with
       clear arcs enabled: it fails on release 2.0's database and passes
       on release 2.1's with 0.91 ns of hold at the fast corner (run R27).
