.. ============================================================================
.. r08_version_field.rst      Metal-programmable IDCODE version field
.. ============================================================================

======================================
R08 Metal-programmable version field
======================================

1 Cause and fix
===============

In release 1.0 the TAP captured the constant 0x1CE3_1001, and synthesis
built the version bits from one shared tie cell each. Moving the version
from 0x1 to 0x2 then needs a tie-low where only a tie-high stands, which
is a change of the base layers (review finding P1).

The TAP now instantiates a tie-high and a tie-low cell for each of the
bits 31:28 (``u_core.u_tap.u_version28_high`` to ``u_version31_low``),
both with the ``keep`` attribute, and wires each bit to the cell that
``VERSION`` chooses. Release 1.1 reads version 0x2 (0x2CE3_1001).
Synthesis keeps the unused tie of each pair with an open net and does not
fold the tie's value into the capture logic, so each bit stays a real net
from one tie to one TAP gate. After global placement,
``flow/version_ties.tcl`` puts the eight cells in one row near the four
gates that read them, each tie-high abutting its own tie-low, and marks
the cells and their nets fixed and dont_touch, so that no later repair,
fill or ECO step moves or removes them.

The layout was built from synthesis to the final DEF in this run, with
the inputs of commit 8e1e207 (RTL, flow and settings), on 3 cores.

.. table:: Final results of the run

   ===================================== ====================================================================
   File                                  SHA-256 (first 20 digits)
   ===================================== ====================================================================
   ``build/flow/final/chimes_chip.def``  ``c9475679cf650323f940``
   ``build/flow/final/chimes_chip.v``    ``eee5e251c85b9e0be4d5``
   ===================================== ====================================================================

2 Tie pairs
===========

The check on the final DEF printed the lines below.

::

   PASS  version bit 28     0, pair 1.92 um apart, high (1605.60, 1377.81), low (1607.52, 1377.81)
   PASS  version bit 29     1, pair 1.92 um apart, high (1609.44, 1377.81), low (1611.36, 1377.81)
   PASS  version bit 30     0, pair 1.92 um apart, high (1613.28, 1377.81), low (1615.20, 1377.81)
   PASS  version bit 31     0, pair 1.92 um apart, high (1617.12, 1377.81), low (1619.04, 1377.81)
   PASS  version field     0x2, stated 0x2, every tie within 20 um of its pair and the TAP

Each used tie is joined by a Via1 on its pin to Metal2, and bits 29 and
31 also run on Metal3 to their readers in the row below. The nets of
release 1.1 are listed below.

.. table:: Version nets in the final DEF

   ===== ============== ========================== =========================
   Bit   Net            Driver                     Reader
   ===== ============== ========================== =========================
   28    ``_149_``      ``u_version28_low`` L_LO   ``u_core.u_tap._339_`` A2
   29    ``_153_``      ``u_version29_high`` L_HI  ``u_core.u_tap._343_`` A
   30    ``_157_``      ``u_version30_low`` L_LO   ``u_core.u_tap._345_`` B2
   31    ``_161_``      ``u_version31_low`` L_LO   ``u_core.u_tap._348_`` A2
   ===== ============== ========================== =========================

The net names carry the prefix ``u_core.u_tap.`` and come from synthesis,
so a new synthesis can rename them.

3 Checks
========

Every check below ran on the RTL of this change or on the final netlist
and DEF of this run.

.. table:: Checks after the change

   ======================================================== =========================================== ========
   Command                                                  Result                                      Time
   ======================================================== =========================================== ========
   ``signoff run ... --only bench,mutants``                 bench 17 of 17, mutants 29 of 30 and         12 min
                                                            19 of 20 (as in R06)
   ``signoff run ... --only design,coverage``               design 14 of 14, coverage 3 of 3            1.3 min
   TAP unit testbench (``tb/unit/test_access.f``)           TEST ACCESS PASS                            1 s
   ``make equivalence`` (global placement netlist)          both runs equivalent                        22 s
   ``make equivalence NETLIST=build/flow/final/...v``       both runs equivalent                        11 s
   ``make check-layout``                                    61 PASS, 0 FAIL, version ties included      16 min
   ``make idcode-sim``                                      0x2CE3_1001 twice, IDCODE PASS              3 s
   ``make scan-sim``, ``make bist-sim``                     SCAN PASS, BIST PASS (5,152 cycles)         10 s
   ======================================================== =========================================== ========

The mutant draw contains no mutant in the version field. Its two survivors
are those of R06, in ``scan_port_mux`` and ``spi_slave``.

4 Fault runs
============

Each new check was run on bad inputs, and each failed.

.. table:: Fault runs

   ================================================================ ============================================ =======
   Command                                                          Input                                        Exit
   ================================================================ ============================================ =======
   ``make check-version VERSION_DEF=<R06 final DEF>``               release 1.0, no tie pairs: 4 bits FAIL       2
   ``make check-version VERSION_DEF=<changed DEF>``                 bit 28 moved to its tie-high (section 5),    2
                                                                    reads 0x3 against 0x2
   ``make idcode-sim GATESIM_NETLIST=<R06 final netlist>``          reads 0x1CE3_1001                            2
   ``make idcode-sim IDCODE_SIM_FAULT=moved-tie``                   bit 29 from its tie-low, reads 0x0CE3_1001   2
   ``make equivalence-tap NETLIST=<moved-tie copy>``                not equivalent at ``tdo``, names             2
                                                                    ``u_version29_low``
   TAP unit testbench expecting 0x1CE3_1001                         4 errors                                     1
   ================================================================ ============================================ =======

With ``IDCODE_SIM_VERSION=0x0`` the moved-tie copy passes, so the capture
logic passes on whichever tie drives the bit.

5 Metal change tried on the final database
==========================================

Bit 28 was moved from its tie-low to its tie-high on the final database of
this run, by a scratch script that was not committed. It cleared
dont_touch on the pair and its nets, started an incremental global route,
disconnected ``u_version28_low`` L_LO from net ``_149_``, connected
``u_version28_high`` L_HI to it, destroyed the wires of both nets, ended
the global route and ran the detailed router, which took 5 s and ended
with 0 violations.

The COMPONENTS, PINS and SPECIALNETS sections of the new DEF are equal to
those of the final DEF, byte for byte. In NETS only ``_149_`` is routed
anew (Via1 and Metal2 to Metal3), and the open net ``_190_`` moved to the
tie-low. The check read 0x3 (``IDCODE_VERSION=0x3``) and the IDCODE test
read 0x3CE3_1001 (``IDCODE_SIM_VERSION=0x3``), and both failed against
0x2.

6 Against R06
=============

The layout figures of the flow's own reports are given below.

.. table:: R06 against R08, flow reports

   ====================================== ================= =================
   Figure                                 R06               R08
   ====================================== ================= =================
   IDCODE                                 0x1CE3_1001       0x2CE3_1001
   version tie cells                      none              8, in one row
   cells after synthesis                  32,914            32,995
   TAP cells after synthesis              230               240
   setup, func slow (ECO report)          0.053 ns          0.049 ns
   hold, fast (ECO report)                0.030 ns          0.030 ns
   hold buffers                           577, 1.19%        633, 1.29%
   cell area                              711,707 um2       713,290 um2
   routed signal wire                     4,166.9 mm        4,358.5 mm
   scan wire share                        1.96%             1.93%
   ====================================== ================= =================

Synthesis builds the chip as a whole, so the change also moved the cell
counts of other units (``cpu0`` 6,457 to 6,481, ``cpu2`` 6,558 to 6,539).
A synthesis of the R06 RTL with the same script gave 32,914 cells again,
so the difference comes from the change, and equivalence covers it. The
routed wire grew by 4.6% with the new placement.

7 Not checked
=============

The GDS, the fill and sign-off's layout checks (DRC, LVS, timing and
electrical) were not run on this layout. Nor was an XOR of the base
layers for the metal change of section 5, which was judged by its DEF
sections alone.
