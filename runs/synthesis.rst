.. ============================================================================
.. synthesis.rst      Cells per unit at first synthesis
.. ============================================================================

============================
Cells per unit at synthesis
============================

The full RTL was synthesized at the slow corner (slow_1p08V_125C) with
register names kept. At a window depth of 4 the chip had 31,987 cells,
and each further head of the voter window adds about 920. Depth 5 gives
32,914 cells, the nearest to the planned 33,000, and keeps one release
per cycle, so the voter is built at depth 5. The table gives the cells
of each unit at depth 5 against the statement of work's estimates.

.. table:: Cells per unit, commit 921cb8b

   ======================== ======== ==========
   Unit                     Cells    Estimate
   ======================== ======== ==========
   u_cpu0, u_cpu1, u_cpu2   19,498   21,000
   u_voter                  5,984    4,500
   u_skew0 to u_skew2       1,819    with voter
   u_resync                 2,022    1,500
   u_host                   1,334    2,500
   u_ports                  1,240    1,000
   u_tap, u_bist            487      2,800
   core glue, scan mux      449      none
   pads, supervisor         81       none
   Total                    32,914   33,000
   ======================== ======== ==========

The voter with its skew buffers is 7,803 cells against 4,500, because each
skew buffer registers its commit port and keeps its pointers and
sequence counter, and the resync unit's forward queue and merge of
partial stores take 2,022 cells against 1,500. The host, TAP and BIST
come in under their estimates, so the chip as a whole is within 0.3% of
its plan.
