.. ============================================================================
.. r15_release.rst      Release 1.1 and 1.2 sign-off run
.. ============================================================================

======================
R15 Releases 1.1, 1.2
======================

R15 is ``make signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of
commit 3072de5, with an empty build folder, on cores 0 to 7. It built
release 1.1 from the frozen sources to GDS (level ``chimes``), ran the
project's own checks on it, built the ECO of release 1.2 on that finished
database and its GDS (level ``chimes_eco1``), ran the project's checks
with the ECO's settings, and then both whole sign-offs. It took 2 h 16 min,
of which the two sign-offs took 44 and 42 min, the deck's DRC most of
each.

Both levels ended **SIGNOFF OPEN**. At each, electrical failed only on the
``tdo`` pad load, which stands in signoff/pending under its own key. The
project's checks passed at both levels, with the clock check's spread at
the port registers open at the slow corner in func, jtag and bist, also
in signoff/pending.

.. code-block:: text

   SIGNOFF OPEN chimes (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN chimes_eco1 (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

1 Release 1.1's release commit
==============================

Release 1.1 was declared at commit 3cff47c with the figures of run R12,
made on a build of commit c60d0b4. Commit 0390ed1 changed the constraints
after R12, so its rebuild differs from R12's database from the scan stitch
on, and only sign-off's timing and electrical checks had run on it (R13).
The sources of level ``chimes`` in commit 3072de5 are those of 3cff47c, so
level ``chimes`` of R15 is the whole sign-off of release 1.1's release
commit. It passed the same 28 checks as R12. The project's clock check
found one item that R12's database met:

.. code-block:: text

   OPEN  func     slow   clk       4954 registers, insertion 1.103 to 2.631 ns, mean 1.703, skew 1.528,
         port registers within 0.348 of the mean (limit 0.300) (listed in signoff/pending)

The two registers farthest from the mean are the first stage of the
``spi_cs_n`` synchronizer (1.355 ns) and the ``in_clk`` register
(1.358 ns). The first takes an asynchronous input, and the second launches
the forwarded ``in_clk``, whose ``in_port`` path has four core cycles.
Sign-off's clocks check and the port budgets pass. Release 1.1's database
is frozen, and release 1.2 keeps its clock tree, so the item stays open
at both levels. The fast corner meets the check (0.158 ns).

2 Figures
=========

The figures of sign-off and the project's checks are compared below.

.. table:: R12 against R15

   ================================== ================== ================== ==================
   Figure                             R12, release 1.1   R15, ``chimes``    R15, ``chimes_eco1``
   ================================== ================== ================== ==================
   Verdict                            OPEN, tdo          OPEN, tdo          OPEN, tdo
   Checks passed                      28                 28                 29, frozen included
   Setup, sign-off (setup_slack_ns)   0.135 ns           0.111 ns           0.111 ns
   Hold, sign-off                     0.046 ns           0.031 ns           0.031 ns
   Cells at synthesis                 32,950             32,950             33,262 (patched RTL)
   Cell area                          746,370 um2        756,258 um2        756,258 um2
   Hold cells                         0.99%              1.39%              1.39%
   Scan wire                          2.06%              2.05%              2.05%
   Power at the BIST run              45.08 mW           44.37 mW           44.37 mW
   Static IR drop                     0.306%             0.311%             0.311%
   Coverage, lines and branches       96.4%, 94.1%       96.7%, 94.5%       96.9%, 94.7%
   Mutants caught                     29/30, 19/20       30/30, 19/20       30/30, 19/20
   DRC markers counted                0                  0                  0
   IDCODE (final netlist)             0x2CE3_1001        0x2CE3_1001        0x3CE3_1001
   Cells added, removed, moved,       -                  -                  0, 0, 0, 0
   resized
   Nets rerouted                      -                  -                  137
   ================================== ================== ================== ==================

The bench's figures are equal at all three: a release interval of 1
cycle, a release latency of 5, reintegration in 1,050 cycles and the BIST
in 5,182 cycles (5,152 on the final netlists). Coverage and mutants grew
at release 1.1's level as well, since the bench's ``bist`` run now checks
``out_port[7:0]`` in test mode and catches the scan output mux mutant.

3 Release 1.2's checks
======================

``make eco-signoff-own`` ran on the ECO's database with version 0x3 and
the ECO's list of used spares. Its lines are given below.

.. code-block:: text

   PASS  version field     0x3, stated 0x3, every tie within 20 um of its pair and the TAP
   PASS  used           39 spares listed in build/eco1/flow/results/eco_spares.txt, 39 found, 0 faults
   PASS  chain lengths      635 635 635 635 634 634 634 634: spread 1, limit 4
   SCAN PASS
   BIST PASS
   IDCODE PASS
   EQUIVALENCE PASS
   masks: 59 layers compared, 14 differ: Metal1.drawing, Metal1.filler, Metal2.drawing, Metal2.filler,
     Via1.drawing, Via2.drawing, Metal3.drawing, Metal3.filler, Via3.drawing, Metal4.drawing,
     Metal4.filler, Via4.drawing, Metal5.drawing, Metal5.filler
   PASS  frozen layers (base,TopVia1,TopMetal1,TopVia2,TopMetal2): 32 layers, 0 differ

Each of these checks was seen to fail on a planted fault on the same
database: the version check and the IDCODE simulation with version 0x2
(``FAIL  version field 0x3, stated 0x2``, ``IDCODE FAIL: after reset reads
3ce31001``), and the spare check with ``spare_83_sdfrbp_0`` left off the
list (``FAIL  connections ... 3 faults``). The mask comparison failed on a
copy of release 1.1's GDS with one cell moved (Activ, GatPoly, Cont, pSD
and Metal1 differ), and the equivalence of release 1.1's final netlist
with the patched RTL ended without a proof (exit 2), which fails.

4 Views
=======

``make views`` and ``make eco-views`` ran in the checkout of R15 after the
run, from its databases. Both ended VIEWS PASS. Release 1.2's views hold
the mask list above under masks/, and its spare list marks the 39 used
spares with their functions. Their checksums cover 18 files, one more than
release 1.1's 17.

5 Not checked
=============

The whole sign-off of both levels ran once. The views were written after
the run from its build folder. No silicon or tester result exists.
