.. ============================================================================
.. index.rst      Chimes-TMR layout runs
.. ============================================================================

=====================
Chimes-TMR run record
=====================

1 Runs
======

Each run below went from synthesis of the full chip as far as the stage
given. Slack is the functional mode's at the slow corner
(slow_1p08V_125C) with 5% derates and 3% setup uncertainty, as the flow
times it; hold is at the fast corner. Sign-off's own figures are in the
record of the run that was signed off.

.. table:: Runs

   ===== ========= ================ ========= ========= ========= ========== ====== =============== =====
   Run   Commit    Stage reached    WNS (ns)  TNS (ns)  Hold (ns) Overflow   DRC    Cell area (um2) Util
   ===== ========= ================ ========= ========= ========= ========== ====== =============== =====
   R01   191ac0d   detail place     -2.12     -222.6    -0.51     not run    -      620,000         45%  
   R02   8b13bc7   finish, GDS      0.00      0.00      +0.04     32 edges   0      663,000         47%
   R03   921cb8b   finish, GDS      -0.36     -3.27     +0.03     69 edges   0      675,000         47%
   R04   50db3cc   finish, GDS      +0.12     0.00      +0.05     38 edges   0      700,000         48%
   R05   b25caa5   finish           +0.05     0.00      +0.03     75 edges   0      711,000         48%
   R06   30944d3   sign-off, GDS    +0.05     0.00      +0.03     75 edges   0      712,000         48%
   R15   3072de5   sign-off, GDS    +0.07     0.00      +0.03     87 edges   0      756,000         49%
   R23   10d627d   sign-off, GDS    +0.00     0.00      +0.04     20 edges   0      732,000         49%
   R26   b3f10c4   sign-off, GDS    +0.00     0.00      +0.04     20 edges   0      732,000         49%
   R27   979f1f1   finish           +0.08     0.00      +0.03     30 edges   0      739,000         49%
   R28   7024904   project checks   +0.08     0.00      +0.03     30 edges   0      739,000         49%
   R29   48ef985   sign-off, GDS    +0.08     0.00      +0.03     30 edges   0      739,000         49%
   R30   e9b31f6   sign-off, GDS    +0.22     0.00      +0.03     75 edges   0      751,000         49%
   ===== ========= ================ ========= ========= ========= ========== ====== =============== =====

Utilization counts cells and macros over the core's bounding rectangle
(4.21 mm2), as the flow and sign-off report it; over the L-shaped core
itself (3.70 mm2) R04 is 54%. R01's hold figure is with ideal clocks.
R04's and R05's setup figures are their worst ends that are no latch, and R05's are the ECO's at the slow corner, in every mode; the flow reports
0.00 ns at the scan lockup latch, which borrows time. Overflow is global routing's count of gcell
edges over their adjusted capacity; none was over the real capacity.
R15's row is release 1.1's level, whose setup figure is the ECO report's
worst end at the slow corner; release 1.2's ECO changes none of its
figures (runs/r14_eco_safe_output.rst). R26 rebuilt R23's layout with
the same DEF and netlist, byte for byte. R27 is release 2.1's layout, whose
setup figure excludes ``tdo``, which the flow times against the falling
``tck`` edge (against the rising edge, as the constraints time it, the
finish stage reads -3.79 ns there). R28 and R29 rebuilt R27's DEF and
netlist byte for byte; R28 was stopped once the project's clock check
failed (run record R29). R30 is the layout on main after release 2.1,
whose core ring has 5 um between its TopMetal2 lines; its setup figure
also excludes ``tdo`` (-3.97 ns at the finish stage).

The runs for release 1.1 each changed one item on a build of its own,
from the commit given, and were then joined into run R12, the release
run. They are listed below with their scope.

.. table:: Runs for release 1.1

   ===== ========= ============================================================ ==============================
   Run   Commit    Scope                                                        Record
   ===== ========= ============================================================ ==============================
   R07   6f263f5   scan order at the spi_sck segment, flow to finish, scan      r07_scan_order
                   checks and sign-off's timing checks
   R08   8e1e207   IDCODE version tie pairs, flow to finish, checks, bench,     r08_version_field
                   mutants and equivalence
   R09   a748839   reset tree, flow to finish, reset report, sign-off's slack   r09_reset_tree
                   and electrical checks
   R10   0471002   spare cells, flow to finish, checks, views                   r10_spare_cells
   R11   2ed9579   macro spacing, flow to the kit's metal fill, DRC deck on a   r11_macro_spacing
                   window of rows 0 and 1
   R12   c60d0b4   release 1.1, ``make signoff`` from a clean checkout          r12_release
   R13   0390ed1   rebuild with the stitched-chain guard, sign-off's timing     r12_release
                   and electrical checks
   ===== ========= ============================================================ ==============================

Release 1.2 is an ECO on the finished database of release 1.1. Its runs
are listed below.

.. table:: Runs for release 1.2

   ===== ========= ============================================================ ==============================
   Run   Commit    Scope                                                        Record
   ===== ========= ============================================================ ==============================
   R14   268a459   safe output ECO by spare cells, five routing passes, frozen  r14_eco_safe_output
                   check, timing, masks; a whole sign-off of the last pass
   R15   3072de5   releases 1.1 and 1.2, ``make signoff`` of both levels from   r15_release
                   a clean checkout
   ===== ========= ============================================================ ==============================

Release 1.3 adds production test to release 1.2's database and changes no
layout. Its runs are listed below.

.. table:: Runs for release 1.3

   ===== ========= ============================================================ ==============================
   Run   Commit    Scope                                                        Record
   ===== ========= ============================================================ ==============================
   R16   several   production test trials on working builds: trial              r16_production_trials
                   programs, timed simulations, coverage samples
   R17   96db80e   release 1.3, ``make signoff`` of both levels from a clean    r17_release
                   checkout with the production test beside the sign-offs
   ===== ========= ============================================================ ==============================

Release 1.4 adds deterministic patterns to the production test of the
same database. Its runs are listed below.

.. table:: Runs for release 1.4

   ===== ========= ============================================================ ==============================
   Run   Commit    Scope                                                        Record
   ===== ========= ============================================================ ==============================
   R18   several   SDF entries traced and applied, tester times against the     r18_timed_runs
                   scan modes, timed runs of the whole program and in pieces
   R19   7c40be0   release 1.4 program from the test generator on the working   r19_integration
                   build, its checks and the traced sample's coverage
   R20   b560f37   release 1.4, ``make signoff`` of both levels from a clean    r20_release
                   checkout with the production test beside the sign-offs
   R21   517597b   planted SRAM-input faults on release 1.4's program, in R20's  r21_macro_faults
                   build
   ===== ========= ============================================================ ==============================

.. table:: Runs for release 2.0

   ===== ========= ============================================================ ==============================
   Run   Commit    Scope                                                        Record
   ===== ========= ============================================================ ==============================
   R22   several   layouts of the new RTL: strip cut, spare mix, port clocks    r22_layout
                   and setup repair, from 1e8e7fe to e9184af, and the
                   equivalence of release 1.2's and 2.0's syntheses
   R23   10d627d   release 2.0, ``make signoff`` from a clean checkout with     r23_release
                   the production test beside the sign-off
   R24   10d627d   ``make -k production-test`` on R23's build after its stop,   r23_release
                   for the coverage of the fresh sample; stopped at 13:02
   R25   55a681b   test generator leaving clock-path faults to the flush, and   r25_checkset
                   the judged check set on R23's netlist
   R26   b3f10c4   release 2.0, ``make signoff`` from a clean checkout with     r26_release
                   the production test beside the sign-off; declared
   ===== ========= ============================================================ ==============================

.. table:: Runs for release 2.1

   ===== ========= ============================================================ ==============================
   Run   Commit    Scope                                                        Record
   ===== ========= ============================================================ ==============================
   R27   979f1f1   release 2.1's layout after three trials, release 2.0's       r27_layout
                   database against the new constraints, sign-off's timing
                   checks and the frame reset check
   R28   7024904   first release run of release 2.1, stopped in its             r29_release
                   production test once the project's clock check failed
   R29   48ef985   release 2.1, ``make signoff`` from a clean checkout with     r29_release
                   the production test beside the sign-off
   ===== ========= ============================================================ ==============================

.. table:: Runs on main after release 2.1

   ===== ========= ============================================================ ==============================
   Run   Commit    Scope                                                        Record
   ===== ========= ============================================================ ==============================
   R30   e9b31f6   core ring spaced 5 um on TopMetal2, ``make signoff`` from    r30_ring
                   a clean checkout; production test run again after its
                   first step failed
   ===== ========= ============================================================ ==============================

2 Records
=========

.. toctree::

   synthesis
   r01_first_placement
   r02_first_route
   r03_window_five
   r04_signoff_fixes
   r05_flow_correlation
   r05_power
   r05_exceptions
   r05_netlist_tests
   r05_fill
   r06_release
   r07_scan_order
   r08_version_field
   r09_reset_tree
   r10_spare_cells
   r11_macro_spacing
   r12_release
   r14_eco_safe_output
   r15_release
   r16_production_trials
   r17_release
   r18_timed_runs
   r19_integration
   r20_release
   r21_macro_faults
   r22_layout
   r23_release
   r25_checkset
   r26_release
   r27_layout
   r29_release
   r30_ring
