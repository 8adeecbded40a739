.. ============================================================================
.. r14_eco_safe_output.rst      Release 1.2 ECO: safe output by spare cells
.. ============================================================================

==============================
R14 Safe output ECO
==============================

Release 1.2 drives the output port to 0 in fail-safe and reads IDCODE
0x3CE3_1001. R14 built the change as a metal-only ECO on the finished
database of release 1.1 (rebuilt from the frozen sources), in five passes
of ``make eco-layout`` on cores 0 to 7 with 8 router threads, and judged
each pass with sign-off's frozen check. The last pass is the ECO of the
release run R15, which rebuilt it with the same figures.

1 Change
========

``safe_load_n`` is NAND2(``fail_safe``, ``out_clk``). Each of the 16 port
bits' next value is ANDed with it, and ``out_valid`` takes the inverted
``safe_written`` in the ``safe_load`` cycle. The spare flop of group 83
holds ``safe_written``, set by a NAND2 of its own Q_N and
``safe_load_n``, and reset by the chip reset net of ``out_valid``
(``reset_tree_net_8_823``). Its CLK, SCE and SCD stay as they were, so
chain 7 keeps its order and length. Bit 28 of the version field moved from
``u_core.u_tap.u_version28_low`` to ``u_version28_high``. The 39 spare
cells below were taken, as flow/settings/eco.mk assigns them.

.. table:: Spare cells used

   =================  =====  ================  ==============================================================
   Cell               Group  Place (um)        Function
   =================  =====  ================  ==============================================================
   spare_75_buf_0     75     993.6, 1,542.2    fail_safe repeater 0
   spare_77_buf_0     77     1,356.0, 1,538.5  fail_safe repeater 1
   spare_79_buf_0     79     1,695.4, 1,530.9  fail_safe repeater 2
   spare_69_buf_0     69     2,070.7, 1,417.5  fail_safe repeater 3
   spare_71_nand2_0   71     2,434.1, 1,417.5  safe_load_n = fail_safe nand out_clk
   spare_71_buf_0     71     2,412.0, 1,421.3  safe_load_n buffer
   spare_59_buf_0     59     2,422.6, 1,198.3  safe_load_n buffer
   spare_47_buf_0     47     2,406.7, 1,009.3  safe_load_n buffer
   spare_35_buf_0     35     2,419.7, 820.3    safe_load_n buffer
   spare_15_buf_0     15     2,412.5, 623.7    safe_load_n buffer
   spare_15_inv_0     15     2,416.8, 623.7    safe_load
   spare_35_inv_0     35     2,415.8, 820.3    safe_load
   spare_47_inv_0     47     2,404.8, 1,009.3  safe_load
   spare_59_inv_0     59     2,416.8, 1,198.3  safe_load
   spare_71_inv_0     71     2,415.8, 1,417.5  safe_load
   spare_82_inv_0     82     2,250.2, 1,610.3  safe_load
   spare_83_inv_0     83     2,417.8, 1,617.8  safe_load
   spare_15_mux2_0    15     2,424.5, 623.7    out_port[0] = next and safe_load_n (A0 tied low)
   spare_15_nor2_0    15     2,422.6, 623.7    out_port[1] = not (inverted next or safe_load)
   spare_35_nand2_0   35     2,426.9, 820.3    out_port[2] = not (next nand safe_load_n)
   spare_35_inv_1     35     2,414.4, 824.0    out_port[2] inverter after the NAND2
   spare_35_nor2_0    35     2,417.8, 820.3    out_port[3] = not (inverted next or safe_load)
   spare_35_mux2_0    35     2,422.1, 820.3    out_port[4] = next and safe_load_n (A0 tied low)
   spare_47_nor2_0    47     2,413.0, 1,013.0  out_port[5] = not (inverted next or safe_load)
   spare_47_mux2_0    47     2,419.2, 1,013.0  out_port[6] = next and safe_load_n (A0 tied low)
   spare_47_nand2_0   47     2,425.9, 1,013.0  out_port[7] = not (next nand safe_load_n)
   spare_47_inv_1     47     2,411.0, 1,005.5  out_port[7] inverter after the NAND2
   spare_59_mux2_0    59     2,425.0, 1,198.3  out_port[8] = next and safe_load_n (A0 tied low)
   spare_59_nor2_0    59     2,418.7, 1,198.3  out_port[9] = not (inverted next or safe_load)
   spare_71_nor2_0    71     2,421.6, 1,417.5  out_port[10] = not (inverted next or safe_load)
   spare_71_mux2_0    71     2,425.4, 1,417.5  out_port[11] = next and safe_load_n (A0 tied low)
   spare_83_nor2_0    83     2,419.7, 1,617.8  out_port[12] = not (inverted next or safe_load)
   spare_82_nor2_0    82     2,253.1, 1,614.1  out_port[13] = not (inverted next or safe_load)
   spare_82_nand2_0   82     2,237.3, 1,610.3  out_port[14] = not (next nand safe_load_n)
   spare_82_inv_1     82     2,254.1, 1,610.3  out_port[14] inverter after the NAND2
   spare_82_mux2_0    82     2,241.1, 1,610.3  out_port[15] = next and safe_load_n (A0 tied low)
   spare_83_sdfrbp_0  83     2,415.8, 1,610.3  safe_written, set in the first out_clk high cycle of fail-safe
   spare_83_nand2_0   83     2,423.0, 1,614.1  safe_written next = written or safe_load
   spare_83_mux2_0    83     2,418.2, 1,614.1  out_valid = safe_load ? not safe_written : next
   =================  =====  ================  ==============================================================

``fail_safe`` leaves the voter at (1,031, 1,572) um and reaches group 71
beside ``out_clk`` at (2,434, 1,418) um through four repeaters, about
1.55 mm of wire. 79 nets changed their pins: 39 new nets, the 18 tie nets
whose spares left them, 17 next-value nets of the output register, the two
nets of version bit 28, and the nets of ``fail_safe``, ``out_clk``
(``_009_``) and the chip reset.
The seven inverters that drove bits 1, 3, 5, 9, 10, 12 and 13 keep their
inputs and have open outputs, since a NOR2 now takes the inverted next
value.

2 Routing passes
================

The first pass routed incrementally on the finished database. It met
timing and passed every sign-off check of the level except that
TopMetal1 changed: three new nets used it. With TopMetal1's routing
capacity taken away, the new nets kept off it, but the detailed router
moved a neighbouring net, ``u_core.u_cpu1._0171_``, which gained a
TopVia1 at (1,171.1, 1,541.8) um (review finding E1).

The second pass held every unchanged net as special wiring in a scratch
session and routed the changed nets alone. It left four shorts on Metal2
at spare outputs, for example ``spare_75_buf_0/X`` under
``u_core.u_cpu1._1285_``. Other nets' wires pass over the open pins of the
spares, and a fully held layout leaves no way into them (finding E5). A
third pass released the nets within 1 um of a changed pin. It rerouted 254
nets, kept 16 held for their TopMetal1 wires, and still ended with 2 shorts
and 15 antenna faults, so it was dropped.

The fourth pass held only the 606 nets with wires on TopMetal1 and routed
the rest incrementally from the DEF, but with TopMetal1 among the session's
layers the new nets used it (22 new TopVia1). The fifth pass routes that
session on Metal1 to Metal5. The router's iterations ended at 0 violations.
The session's final check lists 12 markers (8 minimum width and 4 spacing),
all on held special nets, where the patches of regular wiring stand alone.
They are not in the spliced DEF, whose held nets keep their own wiring,
and sign-off's routing and DRC checks on it pass.

.. table:: Passes

   ====  ============================================  ==============  ===================
   Pass  Routing                                       Nets rerouted   TopMetal1, TopVia1
   ====  ============================================  ==============  ===================
   1     incremental, on the database                  93              3 new nets
   1b    as 1, TopMetal1 capacity 0                    97              1 neighbour moved
   2     every unchanged net held                      -               4 shorts
   3     held, nets within 1 um of a pin released      333             2 shorts
   4     nets with TopMetal1 wires held                125             22 changes
   5     as 4, session on Metal1 to Metal5             137             unchanged
   ====  ============================================  ==============  ===================

3 Frozen check
==============

Sign-off's frozen check compares the ECO's DEF with release 1.1's final
DEF. It passes in the fifth pass (``signoff run signoff/chimes_eco1.toml
--only frozen,goals``), as below.

.. code-block:: text

   PASS  frozen       10 of 10 items passed
           pass ports: 0 changes
           pass clock_tree: 0 changes
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass layer/TopVia1: 0 changes
           pass layer/TopMetal1: 0 changes
           pass layer/TopVia2: 0 changes
           pass layer/TopMetal2: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=137

4 Timing
========

``make eco-report`` times release 1.1's and release 1.2's databases in
every mode at both corners with the flow's extraction. The table gives
setup and hold slack in ns, over all register ends and over the output
register's flops and the spare flop. Only the port flops move, and they
keep more than 3.9 ns of setup and 0.14 ns of hold. The longest new path,
``fail_safe`` to ``out_port[0]`` at the slow corner, arrives at 5.62 ns
with 3.89 ns to spare.

.. table:: Slack before and after the ECO (setup / hold, ns)

   =======  ======  =============  =============  ==================  =================
   Mode     Corner  All, before    All, after     Port flops, before  Port flops, after
   =======  ======  =============  =============  ==================  =================
   func     slow    0.074 / 0.891  0.074 / 0.891  4.678 / 0.786       3.949 / 0.509
   func     fast    2.456 / 0.380  2.456 / 0.380  6.973 / 0.293       6.641 / 0.146
   jtag     slow    0.074 / 0.891  0.074 / 0.891  4.678 / 0.786       3.949 / 0.509
   jtag     fast    2.456 / 0.380  2.456 / 0.380  6.973 / 0.293       6.641 / 0.146
   bist     slow    0.074 / 0.891  0.074 / 0.891  4.678 / 0.786       3.949 / 0.509
   bist     fast    2.456 / 0.380  2.456 / 0.380  6.973 / 0.293       6.641 / 0.146
   shift    slow    1.438 / 0.164  1.438 / 0.164  35.223 / 0.786      34.493 / 0.509
   shift    fast    2.456 / 0.031  2.456 / 0.032  37.518 / 0.293      37.186 / 0.146
   capture  slow    1.438 / 0.164  1.438 / 0.164  35.223 / 0.786      34.493 / 0.509
   capture  fast    2.456 / 0.031  2.456 / 0.032  37.518 / 0.293      37.186 / 0.146
   =======  ======  =============  =============  ==================  =================

The flow's figures at the slow corner read lower than sign-off's, which
gives 0.111 ns of setup and 0.031 ns of hold at level ``chimes_eco1``
(run R15).

5 Masks
=======

``make eco-masks`` compares release 1.1's and release 1.2's GDS, layer by
layer, flat. Fourteen layers differ: the drawing of Metal1 to Metal5 and
Via1 to Via4, and the metal fill of Metal1 to Metal5, which follows the
wires. The masks that change are therefore Metal1, Via1, Metal2, Via2,
Metal3, Via3, Metal4, Via4 and Metal5. Every base layer, TopVia1,
TopMetal1, TopVia2 and TopMetal2 are equal.

.. code-block:: text

   Metal1.drawing               8/0        217         12.536  differs
   Metal2.drawing              10/0       2544        516.695  differs
   Via1.drawing                19/0        415          5.626  differs
   Metal3.drawing              30/0        862        573.516  differs
   Metal5.drawing              67/0         60         72.166  differs
   TopMetal1.drawing          126/0          0          0.000  same
   # masks: 59 layers compared, 14 differ: Metal1.drawing, Metal1.filler, Metal2.drawing,
     Metal2.filler, Via1.drawing, Via2.drawing, Metal3.drawing, Metal3.filler, Via3.drawing,
     Metal4.drawing, Metal4.filler, Via4.drawing, Metal5.drawing, Metal5.filler
   # PASS  frozen layers (base,TopVia1,TopMetal1,TopVia2,TopMetal2): 32 layers, 0 differ

6 Other figures
===============

The figures below are those of the release run R15 at both levels.

.. table:: Release 1.1 against release 1.2

   =============================== ================== ==================
   Figure                          Release 1.1        Release 1.2
   =============================== ================== ==================
   Cells, cell area                756,258 um2        unchanged
   Hold cells                      1.39%              1.39%
   Spare cells free                936                897
   Static IR drop (BIST run)       0.311%             0.311%
   Power (BIST run)                44.366 mW          44.367 mW
   =============================== ================== ==================

The hold-cell share is that of the rebuild of release 1.1's release commit
(R12 read 0.99% on its own database). The spares left in the three columns
nearest the east edge are given in the integration notes, section 10.1.
The output register's column keeps one NOR2 and one mux.

.. figure:: chimes_eco_east.png

   The east edge from x = 2,180 to 2,480 um and y = 380 to 1,720 um, with
   the nets that the ECO changed in red (``make eco-picture``). The
   ``fail_safe`` net enters from the west at y = 1,418 um.

7 Not checked
=============

The passes were judged with the frozen check and, for the first and the
last, with sign-off's timing, routing and equivalence checks. Only the
fifth went through the whole sign-off (R15). The scratch session's 12
markers on held nets were read in its report, not drawn.
