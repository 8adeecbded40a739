.. ============================================================================
.. r10_spare_cells.rst      Spare cell groups for metal-only changes
.. ============================================================================

==============================
R10 Spare cells
==============================

Release 1.0 held no spare cells, so a metal-only change had nothing to
connect. R10 is ``make finish`` of commit 0471002, with synthesis, the
floorplan, scan replacement and the grid taken from the R06 build (their
inputs are unchanged since commit 30944d3), then the project's checks, a
partial sign-off (placement, structure, equiv and rtl), ``make gds`` and
``make views`` at commit d4ff273, which changes only a message of the
spare check. The flow was run twice from global placement, before and
after a change of comments and of the spread limit, and gave the same
final DEF byte for byte.

1 Placement of the groups
=========================

flow/spare_cells.tcl runs at the end of global placement. It takes the
rows outside the placement blockages, puts one group on each node of a
180 um square grid that has a usable row point within half a pitch, and
adds a group wherever a row point is still farther than 130 um from every
group. The capture strips and the output column take no group. A group in
one of the three core regions joins that region. On this floorplan the
grid gives 103 groups and the gap fill one more. The group places depend
only on the rows, blockages and regions, not on the global placement.

Each group holds two sg13g2_inv_2, sg13g2_nand2_1, sg13g2_nor2_1,
sg13g2_mux2_1, sg13g2_buf_2 and sg13g2_sdfrbp_1, with one sg13g2_tielo
and one sg13g2_tiehi. NAND inputs, the mux select and the flop's RESET_B
are tied high and every other gate input low, so each tie drives 8 pins
at most. The gates, ties and tie nets carry a dont-touch in the database.

The flop is clocked from the ``clk`` pad's net and takes SCE from
``scan_en``, D low and RESET_B high. RESET_B is tied off and not joined to
a reset net, so that the spares add no load and no recovery path to the
reset tree, and because the flop's Q reaches only the next scan input.
The flop carries no dont-touch, because the tree builder refuses a
dont-touch sink and the ECO's hold repair put a delay cell on one spare's
scan input in this run. It is kept because its Q drives the chain, and
scan_stitch.tcl takes it into the chains like any other scan flop.

2 Results
=========

The spare cells were counted in every stage's DEF. Every stage from
global placement to the fill cells holds 936 spare cells, 104 of each
kind and 208 inverters, with the masters unchanged. The final database
holds 832 dont-touch instances (no flop) and 208 dont-touch tie nets.

The spare check on the final DEF (``make check-layout``) reads::

    PASS  groups         104 groups of 9 cells, 14530 um2, 0 incomplete
    PASS  connections    1248 inputs tied, 728 outputs open, 0 faults
    PASS  chains         104 spare flops, 104 in build/flow/results/chains.txt, 0 missing, 0 not in the layout
    PASS  spread         members lie up to 42.9 um from their group's centre, limit 50 um
    PASS  reach          50381 cells, 0 beyond 150 um of a group, farthest within it 130.9 um (rebuffer24689)

The figures of R06 and R10 are compared below. Placed cells, cell area
and utilization are sign-off's (placement check), the rest the flow's and
the project's checks.

.. table:: R06 against R10

   ================================== ======================== ========================
   Figure                             R06                      R10
   ================================== ======================== ========================
   spare groups, cells                none                     104, 936
   spare cell area                    none                     14,530 um2
   placed cells                       48,943                   50,381
   cell area                          711,707 um2              729,369 um2
   utilization (core rectangle)       48.12%                   48.54%
   utilization of the L, placement    not recorded             51.8% (45 to 53%)
   memory-strip cut                   391 of 656 tracks        392 of 656 (limit 393)
   scan flops, chain lengths          4,972, 621 and 622       5,076, 634 and 635
   scan wire                          1.96%                    2.03%
   hold cells, share of cell area     577, 1.19%               844, 1.69% (limit 10%)
   ECO delay cells, shift mode        13                       209
   setup, func, slow (ECO)            0.053 ns                 0.064 ns
   setup, shift, slow (ECO)           1.545 ns                 1.424 ns
   hold, every mode, fast (ECO)       0.030 ns                 0.031 ns
   clk sinks at the tree              4,870                    4,974
   global route overflow              84 tracks on 75 edges    88 tracks on 75 edges
   ================================== ======================== ========================

The spares add 14,530 um2 (2.0% of the cell area). The other 3,100 um2
of growth are repair and hold cells. In the shift mode the ECO found 150
ends under the hold margin in its first round (worst -0.162 ns at the
fast corner), against 13 in R06, nearly all on data, address and BIST
inputs of the skew SRAMs, and needed four rounds and 209 delay cells.
Only 10 of the chip's 256 sg13g2_dlygate4sd1_1 cells drive or are driven
by a spare cell, so the growth follows the changed clock tree, which has 104 more
sinks. The cause was not traced further. The strip cut gains one net,
which is a repair net of the cores and no spare net.

The floorplan check (``make check``), the scan, hold, pad and clock
checks of ``make check-layout`` and equivalence of the global-placement
netlist with the RTL (``make equivalence``) passed. Sign-off's
placement, structure, equiv and rtl checks passed on the final DEF
without any entry for the spares. ``make views`` wrote the spare list
with the other views.

3 Check seen to fail
====================

The spare check was run on three bad inputs, and each failed with
status 1. The spare list of ``make views``, written from R06's final
database, stopped with "no cell named spare_*" and status 1, and left no
file.

.. table:: Bad inputs

   ============================================ =================================================
   Input                                        Result
   ============================================ =================================================
   R06's final DEF and chain list               FAIL on all five items, 0 groups, 48,943 cells
                                                out of reach
   R10's final DEF with group 50 moved 600 um   FAIL groups (group 7 holds sg13g2_nor2_2),
   east and spare_7_nor2_0 made a nor2_2        FAIL reach (46 cells beyond 150 um)
   R10's final DEF with spare_3_inv_0/Y on the  FAIL connections (Y joined to 4 other pins,
   high tie net in place of spare_3_nand2_0/A   spare_3_nand2_0/A not tied within its group)
   ============================================ =================================================

4 Open and unchecked
====================

- No metal-only change was made with a spare. The reconnection and the
  incremental route of a real change are untried.
- The whole sign-off was not run. Sign-off's record check compares the
  main figures with runs/signoff.csv within 2%, and the cell area and
  placed cells lie 2.5% and 2.9% over R06's there, so that file must be written again by the next whole run.
- The spare flops shift through the chains in the layout checks only. No
  scan simulation was run with them.
- The rise of the shift-mode hold repair at the skew SRAMs is measured
  but not explained.
