.. ============================================================================
.. r17_release.rst      Release 1.3 sign-off and production test run
.. ============================================================================

================
R17 Release 1.3
================

R17 is ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of
commit 96db80e, with an empty build folder, on cores 0 to 13. It built
release 1.1 to GDS (level ``chimes``) and the ECO of release 1.2 on that
database (level ``chimes_eco1``), ran the project's checks on both, and
then both whole sign-offs, while ``make production-test`` ran beside them
on the ECO level's final database. It took 2 h 34 min. The builds and the
project's checks took 54 min, the two sign-offs 50 and 51 min, the
deck's DRC most of each, and the production test 77 min beside them.

Release 1.3 has the silicon of release 1.2. The final netlist of level
``chimes_eco1`` equals that of the working build in which the program was
chosen, byte for byte, and so do the program's stimulus and the fresh
fault sample.

.. code-block:: text

   SIGNOFF OPEN chimes (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN chimes_eco1 (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record
   PRODUCTION TEST PASS

1 Sign-off
==========

Both levels ended as in run R15, with the same checks passed and
electrical open on the ``tdo`` pad load alone (10.25 pF against 10 pF),
which stands in signoff/pending for both levels. The figures that
``--record`` wrote to runs/signoff.csv equal R15's, so the file did not
change. The check lines and the open items are in runs/r17_signoff.txt.

.. table:: R15 against R17, level chimes_eco1

   ================================= ============ ============
   Figure                            R15          R17
   ================================= ============ ============
   Setup slack, worst end            0.111 ns     0.111 ns
   Hold slack                        0.031 ns     0.031 ns
   Power                             44.37 mW     44.37 mW
   Static IR drop, VDD               0.311%       0.311%
   Cell area                         756,258 um2  756,258 um2
   Wire length                       4,425 mm     4,425 mm
   Cells added, removed, moved       0            0
   Nets rerouted by the ECO          137          137
   BIST cycles (bench)               5,182        5,182
   ================================= ============ ============

2 Program
=========

The program has the parts of the specification, section 13.3, in its
order. The generator's report gives the cycles and tester time below.

.. table:: Parts of the program

   ============ ================================== ========= ===========
   Part         Clocks                             Cycles    Time (us)
   ============ ================================== ========= ===========
   entry        ``tck`` 10 MHz                     22        2.20
   flush        scan 25 MHz                        1,272     50.88
   capture      scan 25 MHz                        145,871   5,834.84
   reset        scan 25 MHz                        3,216     128.64
   chip_reset   ``tck`` 10 MHz, ``clk`` 117.5 MHz  23        0.50
   bist         ``clk`` 117.5 MHz, ``tck``         6,408     54.54
                19.6 MHz
   functional   ``clk`` 117.5 MHz, ``spi_sck``     28,714    244.37
                23.5 MHz
   idcode       ``tck`` 10 MHz                     41        4.10
   total                                           185,567   6,320.08
   ============ ================================== ========= ===========

There are 100 voter patterns, 128 random capture patterns and 4 reset
patterns. A capture pattern shifts 635 cycles and a reset pattern 636.
The BIST part reads BIST_STATUS once, 6,000 core cycles after BIST_RUN
(the BIST simulation of the final netlist takes 5,152), and the
functional part reads its registers 15,000 core cycles after the program
starts.

3 Expected values and masks
===========================

The good machine of the fault simulator, with the macros as stand-ins in
the scan and reset parts, gave 1,182,611 bits at the chain outputs and
left 105,760 of them unknown (8.94%). Every unknown bit is a capture
unload bit of one of the 576 flops that a macro can feed, so the whole
unknown share is macro-fed. With the other outputs, 1,082,164 expected
bits are known. The views also mask the 25,568 known unload bits of the
macro-fed flops (finding T1), so the tester compares 1,056,596 bits.
``make production-t1-check`` passed and refused its planted bit.

4 Coverage
==========

The fault list has 308,060 stuck-at faults on the pins of 47,459 standard
cells. On the fresh sample of 4,600 faults (seed 0x46524553) the program
detected 3,769. Of the 4,520 faults that are not untestable by
construction that is 83.38%, with a one-sided 95% lower bound of 82.45%
(Clopper-Pearson). The target of 95% is not met, and signoff/pending
lists it under ``production.coverage``. The fault simulation took
40 min (2,418 s) on 4 threads.

.. table:: First detection by part

   ============ ==========
   Part         Detected
   ============ ==========
   capture      2,047
   functional   768
   flush        710
   bist         159
   reset        78
   idcode       6
   entry        1
   ============ ==========

.. table:: Undetected faults of the fresh sample

   ================= ======= ================================================ ==========================================
   Class             Faults  Reason                                           Example
   ================= ======= ================================================ ==========================================
   untestable        80      tie-high output stuck at 1 (34), tie-low output  ``spare_34_tiehigh_0/L_HI`` sa1
                             stuck at 0 (27), input tied to the stuck value
                             (19)
   test-only         21      scan enable or scan data path (13), TAP, scan    ``u_core.u_tap._213_/A`` sa0
                             port multiplexer or reset bypass (8)
   masked            94      effect reached only masked strobes               ``clkbuf_7_50__f__016_/X`` sa0
   random-resistant  636     excited, effect never reached a flop (583),      ``fanout13915/X`` sa1
                             never excited (38), tie cell at a macro pin (9),
                             reached a flop but never a strobe (6)
   ================= ======= ================================================ ==========================================

The pattern count was chosen on the working sample of 2,000 faults (seed
0x5745524B, 27 untestable by construction). ``make production-curve`` ran
in R17's checkout after the run. It simulated a program with 256 random
patterns and, for the later parts, a program without capture patterns,
and counts the detections of the first N random patterns with the voter
patterns and the later parts kept. It took 41 min, with the fault
simulations on 4 threads.

.. table:: Working sample against the number of random patterns

   ================ ========== ============= ============= ==========
   Random patterns  Detected   Of testable   Lower bound   Gain
   ================ ========== ============= ============= ==========
   0                1,576      79.88%        78.34%
   16               1,583      80.23%        78.70%        7
   32               1,595      80.84%        79.33%        12
   64               1,605      81.35%        79.85%        10
   128              1,626      82.41%        80.94%        21
   256              1,638      83.02%        81.57%        12
   ================ ========== ============= ============= ==========

Each doubling past 32 patterns adds about half a point. Going from 128
to 256 would add 12 detections of 2,000 for 81,536 more scan cycles
(3.26 ms, half again the program's tester time), so the program stops at
128 patterns and 6.32 ms.

The causes of the 583 faults that were excited but never reached a flop
were traced after R17 with ``make production-miss-causes`` (the
analysis branch merged in commit 4bcf84e, on the working build, whose
final netlist, program and fresh sample equal R17's byte for byte). The fault simulator wrote every net's good
value before and after each of the 228 capture edges, and each fault's
effect was carried through the combinational logic at every edge. The
model agrees with the fault simulator: 1,903 of the 1,948 data-path faults
that capture detects reach a clocked flop in it, and none of the 583
does.

.. table:: Causes of the 583 excited faults that never reached a flop

   =========================================================== =======
   Cause                                                       Faults
   =========================================================== =======
   side input never enabling in the 128 random captures        129
   side input enabling in at most 6 of the 128                 140
   several side inputs must coincide                           88
   effect at the D of flops whose clock gate is off            71
   effect reaches only SRAM inputs, stand-ins in capture       96
   load is only antenna diodes or open spare-cell pins         36
   site constant at every capture edge                         23
   =========================================================== =======

Clock gates that random fill seldom opens explain 71 of the faults (63 in
the register files, 8 in the port slots). Most blocking side inputs come
from the instruction decode (143 faults), the resync unit (43), register
values in compares, branches and store data (39), the ports' agreement of
the cores' read index (38) and the voter (26). The 36 faults whose load is
only antenna diodes or open pins, and 34 of the 38 never-excited faults,
which sit behind a tie-high cell that reaches reset pins through
inverters and buffers, are untestable by construction, but the coverage
report counts only ties that drive the pin directly. Counted as
untestable, those 70 would give 84.70% of the testable faults (lower
bound 83.78%).

Trials of 128 capture patterns each, simulated on the 583 faults only,
caught 29 with new random fill, 48 with the cores' state copied across
and valid instructions loaded, and 50 with the two mixed. Constrained
random fill therefore adds about one point of coverage. The rest needs
deterministic patterns for the decoded enables and a capture with the
SRAMs modelled.

5 Timed simulations and checks
==============================

The vector player applied the whole program to the final netlist at zero
delay and with SDF written from the routed database with its extracted
parasitics, at the slow and the fast corner, timing checks on. In the
bist, functional and idcode parts the timing checks of the five
synchronizer first stages below are off, and no other check is.

.. table:: Synchronizer first stages

   ============================================================ ==================
   Instance                                                     Cell
   ============================================================ ==================
   ``u_core.u_bist.u_start_sync.meta$_DFF_PN0_``                sg13g2_sdfrbpq_1
   ``u_core.u_host.u_registers.u_cs_n_sync.meta$_DFF_P_``       sg13g2_sdfrbpq_1
   ``u_core.u_host.u_registers.u_request_sync.meta$_DFF_PN0_``  sg13g2_sdfrbpq_1
   ``u_core.u_host.u_spi_slave.u_reply_sync.meta$_DFF_PN0_``    sg13g2_sdfrbpq_1
   ``u_core.u_tap.u_done_sync.meta$_DFF_PN0_``                  sg13g2_dfrbpq_1
   ============================================================ ==================

.. table:: Simulations and checks of the program

   ============================== ================================================ ==========
   Run                            Result                                           Time
   ============================== ================================================ ==========
   Zero delay                     0 mismatches in 1,056,596 compared bits          36 s
   SDF, slow corner               0 mismatches, 0 timing violations                1,860 s
   SDF, fast corner               0 mismatches, 0 counted timing violations        1,805 s
   Chain description (T5)         101,520 flop values in 20 loads, 0 mismatches    -
   STIL agreement                 185,567 cycles agree                             -
   T1 masks                       131,328 macro-fed unload bits, all masked        -
   Voter patterns                 100 patterns release, fail a core or find no     -
                                  majority as loaded
   ============================== ================================================ ==========

At the fast corner one setup check of the TAP's ``tdo`` register fails at
0.93 ns, while the nets settle from the simulator's unknown start and
before the first tester edge at 25 ns. The player lists violations whose
events both lie before the nets have settled (25 ns) as start-up
violations and does not count them. It is the only one at either corner.

The SDF matched all 44,337 cells. The simulator left 53 of its entries
unapplied (52 interconnect entries and one cell path), 13 instances are
annotated in part and 18 path rows keep their default delay, at both
corners. Those entries were not traced further. The macros' models have no arc from
``A_BIST_CLK`` to the read data, so the BIST's reads are untimed, and the
pad model gives the enable of ``tdo`` no delay.

6 Checks that must fail
=======================

Each planted input below failed as it must.

.. table:: Planted failures

   ================================================ ===============================================
   Planted input                                    Result
   ================================================ ===============================================
   one expected bit flipped, zero delay             1 mismatch (capture, ``out_port[1]``)
   the same at the slow corner                      1 mismatch
   scan wire into chain 3, position 300, 40 ns      51,834 mismatches, slow corner
   longer
   ``A_ADDR[3]`` of core 1's data SRAM tied low     9 mismatches, all in the functional part
   two cells of chain 3 swapped in the description  4 mismatches
   one vector, one bit of scan data and one         each refused by the STIL check
   waveform time changed in the STIL file
   one known bit from a macro-fed flop              refused by the T1 check
   ================================================ ===============================================

7 Views
=======

``make eco-views`` ran in R17's checkout after the run, from its
databases, and ended VIEWS PASS in under 2 min. It wrote release 1.2's
views and the STIL file, which it copied after the STIL check had passed
again. Every view's checksum equals that of R15's views except three. The
GDS differs only in the dates of its library and structure headers (605
records), and with those left out its records are equal. The mask list
names the checkout's folder and its own run time. The STIL file is new.

.. code-block:: text

   7d7f16966f809b6f243dcb5a428fb30e68e38d9acb2b215bf0bd4c7beb8fd663  stil/chimes_chip.stil

8 Not run or not met
====================

- The coverage target, as in section 4.
- The chain-description check runs at zero delay only.
- The BIST's read data is untimed and the ``tdo`` enable has no delay, as
  in section 5, and 53 SDF entries were not applied.
- One start-up timing check at the fast corner is listed and not counted
  (section 5).
- The coverage report counts 70 faults of the fresh sample that are
  untestable by construction as random-resistant (section 4).
