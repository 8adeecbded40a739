.. ============================================================================
.. r18_timed_runs.rst      Timed runs and tester times for release 1.4
.. ============================================================================

==============================================
R18: timed runs and tester times, release 1.4
==============================================

Run R18 collects the timed simulations and timing runs made for release
1.4 on the ECO level's final database of the working build, rebuilt from
main at dfe52f2. It is not a release run. The program is release 1.3's,
with 100 voter and 128 random capture patterns, and ``scan_en`` changes at
15 ns (section 2). Every run used one thread on core 2 or 3.

1 SDF entries
=============

Run R17 left 53 entries of the SDF unapplied at both corners. The
simulator gives counts alone, so the entries were traced from the SDF,
the netlist and the models that the run compiles
(``tests/production/sdf_entries.py``). An interconnect entry lands only
where its load is a port of a cell, and a path entry only where the cell's
model has a path between the same pins. On the rebuilt database the trace
finds exactly R17's 53 entries, and the simulator's counts agree with it.

.. table:: Entries that R17's runs left unapplied

   =====  ===========================================  ======================================  ===========
   Count  Entries                                      Cause                                   Now
   =====  ===========================================  ======================================  ===========
   48     pad net to the bond pad, one a signal pad    the bond pad stand-in is no cell and    listed
                                                       holds no logic
   4      trim register to ``u_supervisor/trim[3:0]``  the supervisor model is no cell         applied
   1      ``c2p_en`` to ``pad`` of the ``tdo`` pad     the kit's pad model has no such path    applied
   =====  ===========================================  ======================================  ===========

The four trim wires carry 0.5 to 0.6 ps. The ``tdo`` enable path carries
4.83 ns (rise) and 4.53 ns (fall) at the slow corner, which the runs now
apply. ``tdo`` now enters and leaves high impedance that long after its
enable changes, where it took no time before. The 48 bond-pad entries
carry 0.000 ns on output pads and 3.1 to 4.5 ps on input pads at the slow
corner, to a pin that nothing reads. Each of those nets also has an entry
from its port to the pad cell, which is applied and carries the path's
delay, so they stay listed with that reason
(``tests/production/sdf_unapplied.txt``).

The kit's SRAM Liberty times read data from the functional clock alone,
so the models' 18 paths from ``A_BIST_CLK`` and ``B_BIST_CLK`` kept their
default of 1.0 ns, and the simulator reported 13 instances annotated in
part. Both clock pins of every macro hang on one wire, and the runs now
give the BIST clock paths the functional clock's read delays (5.2 to
6.5 ns at the slow corner), 672 rows on the 12 macros. The lines below are the simulator's account of the slow corner's
SDF before and after.

.. code-block:: text

   R17's models:  IOPATH 156110 (156109 applied); INTERCONNECT/PORT 113586 (113534 applied, 52 unresolved);
                  TIMINGCHECK 99688 (99688 applied); empty selected delval components 5130; ...
                  coverage: 44323 of 44336 annotatable instances fully annotated (13 partial, 0 not, 18 path rows at default)
   now:           IOPATH 156782 (156782 applied); INTERCONNECT/PORT 113586 (113538 applied, 48 unresolved);
                  TIMINGCHECK 99688 (99688 applied); empty selected delval components 5130; ...

Of the 5,130 empty delay values, 5,126 are the rising ``Q`` of a flop's
``RESET_B`` arc, which the cells never make, and 4 belong to the two
resettable lockup latches, whose reset arc the SDF writes as two entries
that each fill the other's empty value. The fast corner's counts are the
same, with 99,692 timing checks.

The SDF writer reports 907 drivers without extracted parasitics at each
corner: 586 outputs of spare cells, 192 read-data pins of the skew
buffers' macros, 103 ``Q_N`` pins, 14 clock-tree leaf buffers, seven other
gates and five tie cells. Every one of them drives no load in the
netlist, so no delay of the design is missing from the SDF.

Every timed run now fails on an unapplied entry outside the list or on
counts that differ from the trace. A log with one more unapplied
interconnect entry and a list without the bond pads were each refused
(``production-sdf-entries-planted``), and so was R17's set of models,
which leaves the supervisor and ``tdo`` groups unlisted.

2 Tester times against the scan modes
=====================================

The scan modes constrain ``spi_mosi`` and ``spi_cs_n`` as the SPI master
drives them in function, at most 18 ns after the ``spi_sck`` fall and
captured at the next fall, 22 ns later. The program changes them at
20 ns of the cycle, 10 ns before the fall at 30 ns that captures them. No
time fits both. The capture frame needs the change between the rise at
10 ns and the fall at 30 ns, and the constraints place it within 18 ns
after a fall, that is between 30 ns and 8 ns of the next cycle. The
difference is therefore stated and timed on its own:
``production-program-times`` reads the program's scan timing set and
times the ports at the program's times on the routed database, beside the
constraints' own delays. ``scan_en`` is held by case analysis in both
scan modes, and that run times it as an input that changes with the
others.

The table gives the worst slack at each corner, from the constraints'
delays and from the program's times.

.. table:: Scan capture ports, worst slack in ns (slow / fast corner)

   ==============  =========================  ==========================  ===========================================
   Port            Constraints, setup / hold  Program, setup / hold       Worst end
   ==============  =========================  ==========================  ===========================================
   ``spi_mosi``    15.517 / 1.160             3.517 / 31.160              SPI slave, falling-edge flops
                   18.743 / 0.161             6.743 / 30.161
   ``spi_cs_n``    37.429 / untimed           45.429 / untimed            ``u_cs_n_sync`` first stage, bound of
                   38.683 / untimed           46.683 / untimed            58 ns and no hold check
   ``in_port``     5.395 / 1.417              5.395 / 11.417              scan inputs of the chain heads
                   7.428 / 0.457              7.428 / 10.457
   ``scan_en``     case analysis              4.739 / 3.795               SPI slave's falling-edge flops (setup),
                                              10.649 / 4.391              register files (hold)
   outputs         11.591 / 5.892             28.640 / 7.892              strobed 2 ns before the next rise
                   15.788 / 2.268             33.351 / 4.268
   ==============  =========================  ==========================  ===========================================

``in_port`` and the strobed outputs lie within the constraints. The
program leaves ``spi_mosi`` 12 ns less setup than the constraints and
3.5 ns at the slow corner, and gives it 30 ns more hold. ``spi_cs_n``
reaches only the synchronizer in the scan modes, which the constraints
bound and do not hold-check, and the first stage keeps its checks in the
capture part of the timed runs.

At the program's former time of 20 ns, ``scan_en`` missed setup at the
slow corner by 0.261 ns at the SPI slave's falling-edge flops
(``request_data[11]``, SCE). Its path from the pin takes 10.4 ns there,
and the fall captures 10 ns after the change. ``scan_en`` now changes at 15 ns, which
lies between the same clock edges, so the capture frames are unchanged.
The fault simulator's completed program equals that of the 20 ns program
in every line but the timing set, and the STIL check passed on the new
file. The timed runs of section 4 apply these times with the timing
checks on.

A program whose ``spi_mosi`` changes 1 ns before the capturing fall was
refused (``production-program-times-planted``, setup -5.483 ns at the
slow corner).

3 Synchronizer first stages
===========================

The exemption covers the five first stages of the list below, and only
their setup and hold of ``D``, in the ``bist``, ``functional`` and
``idcode`` parts. Their clock width, reset and scan checks stay on in
every part. A netlist whose first stages differ from
``tests/production/sync_first_stages.txt`` stops the run, and a list
without the TAP's stage was refused (``production-sync-stages-planted``).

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

4 Timed runs of the whole program
=================================

The vector player applied the whole program, with its expected values
from the fault simulator's good run, to the final netlist with each
corner's SDF, timing checks on. Each run compiled the model copies of
section 1 and the first-stage copies of section 3.

.. table:: Timed runs of the whole program

   ============== ============================================== ========================== ==========
   Corner         Result                                         SDF entries                Time
   ============== ============================================== ========================== ==========
   zero delay     0 mismatches in 1,056,596 compared bits        -                          66 s
   slow (max)     0 mismatches in 1,056,596 compared bits,       48 unapplied, all listed   2,029 s
                  0 timing violations
   fast (min)     0 mismatches in 1,056,596 compared bits,       48 unapplied, all listed   1,869 s
                  0 counted timing violations
   ============== ============================================== ========================== ==========

At the fast corner the setup check of the TAP's ``tdo`` register fails at
0.93 ns, while the nets settle from the simulator's unknown start, as in
R17. It is listed as a start-up violation and not counted. The runs took
3 to 9% longer than R17's, on a machine that other jobs shared.

5 Timed runs in pieces
======================

The whole program takes about 30 min a corner on one thread, and each
deterministic pattern adds about 7 s at the slow corner (2,029 s over
185,567 cycles, 640 cycles a pattern). The run can be cut at scan loads,
where the load defines every chain cell, into pieces that run side by
side. Each piece begins with the TAP entry. Its first load is simulated
twice, once at the end of the piece before it, which compares the strobes
that unload the pattern before, and once at its own start, where those
strobes are masked. Every compared bit of the program is then compared
exactly once, with the same expected value, and every cycle is simulated
from the same chain state. Only the cells outside the chains and the
macros' words may differ before a piece's first load, and a compared bit
that depended on them would show as a mismatch.

The table gives the measured split of each corner into two pieces, run
on cores 2 and 3.

.. table:: Each corner in two pieces

   ========= ========= ================ ==================== ==================================
   Piece     Cycles    Compared bits    Run time slow, fast  Result at both corners
   ========= ========= ================ ==================== ==================================
   1         93,020    651,599          1,090 s, 1,139 s     0 mismatches, 0 counted violations
   2         93,204    404,997          718 s, 773 s         0 mismatches, 0 counted violations
   whole     185,567   1,056,596        2,029 s, 1,869 s     as section 4
   ========= ========= ================ ==================== ==================================

At the fast corner each piece lists the start-up violation of section 4,
since each begins from the simulator's unknown start.

The two pieces took 1,106 s of wall time with make at the slow corner and
1,153 s at the fast one, 45% and 38% less than the whole program. The pieces are balanced on cycles, and a scan cycle costs
more than a core cycle, so the piece that holds only scan cycles ran
longest. Each piece adds about 12 s (the compile and the SDF, 22 TAP
cycles and one load). The parts after the last scan load (38,402 cycles)
stay in one piece, which limits release 1.3's program to about five
pieces of equal cycles, while every deterministic pattern adds cycles that can be
split. The pieces are offered as ``production-sim-slow-pieces`` and
``production-sim-fast-pieces``; ``make signoff`` still runs the whole
program at each corner.

6 Not run or open
=================

- The program with the test generator's patterns does not exist yet, so
  its timed runs, whole or in pieces, are not run.
- The planted runs of release 1.3 that need a whole timed run (the flipped
  bit at the slow corner and the lengthened scan wire) were not run again
  with the new model copies. The planted SDF list and log, the late
  ``spi_mosi`` and the short list of first stages were each refused.
- At the slow corner the simulator reports 12 timing-check windows whose
  negative limits it cannot all meet (none at the fast corner), as with
  R17's models. They were not traced.
- The 48 bond-pad entries stay unapplied and listed.
