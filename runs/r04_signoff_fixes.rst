.. ============================================================================
.. r04_signoff_fixes.rst      Second whole sign-off after the layout fixes
.. ============================================================================

==============================
R04 Second whole sign-off
==============================

R04 took the faults of R03 into the layout and the configuration and was
signed off in full on the same database, in all five modes and at the
three corners, with its figures recorded in runs/signoff.csv.

The causes and fixes were these:

- slack: the post-tree stages had timed with ideal clocks once the
  constraints stopped sourcing the sign-off helper, which had set
  propagated clocks as a side effect. Each stage now sets them itself.
  The remaining misses were unbuffered wires across the memory strip
  (one flop drove 254 fF with 1.6 ns of slew), which global routing now
  repairs with a setup margin of 0.45 ns. The flow's extraction read
  about 0.4 ns better than sign-off's, which that margin covers.
- electrical: each SRAM gets a clock buffer beside its pins, the diodes
  on SRAM outputs are gone, and the capture registers sit in a 16 um
  strip along each macro's pin edge.
- lvs: the kit's seal-ring script takes the die's width along y. Given in
  the die's order, its east side lay on the 24 east bond pads and
  shorted them with VDD and VSS.
- scan: the chain that passes from clk into the spi_sck segment gets a
  lockup latch open while the clock is high, because the segment starts
  on a falling-edge flop.

.. table:: R03 against R04, sign-off's figures

   ================================ ==================== ====================
   Figure                           R03                  R04
   ================================ ==================== ====================
   setup, func/jtag/bist, slow      -0.535 ns            met, 99 of 99 items
   setup, shift/capture, slow       +0.204 ns            met
   hold, every mode and corner      +0.030 ns            met
   electrical items failing         30 of 46             15 of 46
   crossings                        4 of 8               18 of 18
   sdc                              39 of 49             49 of 49
   equiv and rtl                    out_port[7:0] differ pass
   lvs                              short, 24 devices    28 of 28
   static IR drop                   0.25%                0.26%
   mutants caught                   24 of 30             29 of 30, 19 of 20
   ================================ ==================== ====================

The electrical items still failing are two pins. The tdo pad sees
10.25 pF against the 10 pF top of its delay tables in every mode and
corner: the board's 10 pF and the three-state pad's own 0.25 pF. No
three-state pad of the kit has tables beyond 10 pF, and TDO must be
three-state outside shifting. At the slow corner the flop
u_core.u_cpu1.dmem_port_read drives 302.1 fF against 300 fF. The
project's floorplan check reports the memory-strip cut at 64% of its
tracks against 60%, because the capture strips of the upper rows send
64 register outputs across the lower row where 32 SRAM outputs crossed
before.

DRC found only fill density: Activ at 29.3% of the die against 35%,
GatPoly at 12.3% against 15%, and 37 windows of 800 um with under 25% of
Metal1 to Metal5, all in the core. The kit's fill runs here without its
Activ and GatPoly step, which takes over half an hour on this die, and
its metal fill keeps so far from every wire that the core's narrow gaps
stay empty. The project's own fill step, added after this run, drew
35.9% Activ and 15.2% GatPoly on a copy and left 16 metal windows short;
it has not been through a whole sign-off run.

The run ended SIGNOFF FAIL with 27 checks passed and drc and electrical
failed; it started before their rows stood in signoff/pending. Its
verdict lines are in r04_signoff.txt beside this record, and its
figures in runs/signoff.csv.

Not run in this session: a third whole run with the project's fill and
an ECO for the 302 fF pin.
