.. ============================================================================
.. r03_window_five.rst      First whole sign-off, window depth five
.. ============================================================================

==============================
R03 First whole sign-off
==============================

The RTL of commit 921cb8b (window depth 5, 32,914 cells at synthesis)
went through the whole flow to a filled and sealed GDS in about four
minutes, and the sign-off command ran on it in full, in all five modes
and at the kit's three corners. It took 41 minutes, 40 of them in DRC
with the kit's extra rules. It ended SIGNOFF FAIL with 20 checks passed.

.. table:: Sign-off figures of R03

   ================================ ==================== ====================
   Figure                           Measured             Target
   ================================ ==================== ====================
   setup, func/jtag/bist, slow      -0.535 ns            0
   setup, shift/capture, slow       +0.204 ns            0
   hold, worst mode and corner      +0.030 ns            0
   release interval                 1.00 cycles          at most 1
   release latency                  5 cycles             at most 7
   reintegration (largest)          1,247 cycles         at most 2,000
   BIST                             5,182 cycles         under 50,000
   static IR drop                   0.25%                at most 1.6%
   power, workload                  39.6 mW              none
   lines and branches covered       93.9% and 91.5%      90% each
   mutants caught                   24 of 30, 16 of 20   26 of 30, 14 of 20
   router violations                0                    0
   ================================ ==================== ====================

The failures and their causes were these:

- slack: 103 endpoints from cpu1's instruction register into its data
  SRAM's enable miss by up to 0.535 ns at the slow corner, in the three
  functional modes.
- electrical: the 2P macros' clock pins see 0.89 ns of slew against
  0.595 ns, the SRAM outputs drive 72 fF against 64 fF, and the output
  pads carry the board's 10 pF above their Liberty limit.
- sdc: the SPI, JTAG and scan port delays were written against the mean
  clock arrival, while a chip with pads is timed from the clock's pin.
- crossings: no crossing was listed yet, and equiv and rtl compared
  out_port[7:0] in test mode, where the chain ends replace the RTL's
  tied-low scan outputs.
- drc: Activ, GatPoly and Metal1 to Metal5 density under their minimum
  (the kit's fill runs without its Activ step here), and 48 bond pads on
  the east side 7.5 um too close to the seal ring.
- lvs: one short of VDD, VSS and out_port[0], and 24 device layers
  outside cells, along the east pad column.
- mutants: six survivors over all modules.

The configuration was corrected for sdc, crossings, equiv, rtl and the
pads' board load in commit 79ed838. The layout faults went to the next
run.
