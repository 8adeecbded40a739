.. ============================================================================
.. r25_checkset.rst      Test generator's clock-path faults and the check set
.. ============================================================================

===================================================
R25: clock-path faults and the judged check set
===================================================

Run R23 failed on one check of the production test: the whole program's
fault simulation (the judge) left ``clkbuf_leaf_222__016_/X sa1`` of the
test generator's check set undetected. R25 traced the cause, changed the
test generator (commit 55a681b) and ran the generator and the check set
again on R23's final netlist, before the release run R26 started.

1 Cause
=======

``clkbuf_leaf_222__016_`` is a clock-tree leaf (``sg13g2_buf_4``) that
clocks nine voter flops whose reset pin is tied high. With its output
stuck, the nine flops are never clocked, neither in the shift nor in the
capture. The generator's capture frame starts from loaded chain flops,
so it found a capture pattern for the fault and claimed it. The load
cannot happen with the fault present, so the claim rests on a state that
the chip never reaches. The judge gives a flop that is never clocked and
never reset an unknown value, so the effect reached only unknown strobes.

The generator already left the faults on the clock pins of chain flops
to the flush (10,154 faults in R23), for the same reason, but not the
faults further up the tree, which stop the same clocks.

2 Change
========

The generator now walks back from the clock pins of every chain cell
(flops and lockup latches) through the clock tree: each one-input cell
(buffer, inverter, pad) and each clock gate's output and clock input.
Every fault on a pin of that path, at both stuck values, stops the load
that the frame assumes, and is left to the flush and the rest of the
program rather than targeted or claimed. The walk stops at a cell with
several other inputs and says so; on release 2.0's netlist it met none.
The generator's self-test lists seven faults of its small netlist as on a
clock path (a flop's clock pin, the inverter of the falling-edge clock at
both pins, the lockup latch's enable, a clock gate's output and clock
input) and a clock gate's enable as not on it. With the enable listed as
on the path and one inverter pin listed as off it, the self-test failed
on all four lines that should change:

.. code-block:: text

   FAIL  capture: u_gate/GATE sa0 is not taken for a fault on a chain cell's clock path
   FAIL  capture: u_sck/A sa0 is taken for a fault on a chain cell's clock path
   FAIL  capture: the flow's verdict on u_gate/GATE sa0 differs
   FAIL  capture: the flow's verdict on u_sck/A sa0 differs

3 Run on R23's netlist
======================

``make atpg-checkset-judged atpg-checkset-judged-planted`` with the
production folder of R23 copied, R23's final netlist and chains, and 6
threads (13:31 to 14:44 UTC). The generator took 484 s.

.. table:: Generator figures, R23 against R25 (same netlist)

   ========================================== ============ ============
   Figure                                     R23          R25
   ========================================== ============ ============
   Faults in the list                         301,926      301,926
   Targeted by the SAT search                 59,353       59,254
   Detected (generator)                       238,908      234,332
   Untestable in capture (generator)          52,864       52,752
   Not targeted (on a chain cell's clock      10,154       14,842
   path; R23: clock pins of chain flops)
   Patterns kept                              822          812
   ========================================== ============ ============

The 14,842 faults are the clock pins of 5,077 chain flops (10,154), both
pins of 1,228 buffers and 990 inverters of the tree (4,436), the output
and clock input of 62 clock gates (248) and the enables of the two lockup
latches (4). Of the 4,688 faults added, R23's generator had claimed 4,576
and found 112 untestable in its frame.

.. code-block:: text

   PASS  the judge detects all 40 faults of the check set
   FAIL  the judge leaves u_core.u_skew1.u_data.u_macro_13538/L_HI sa0 undetected
   PASS  the check refuses the planted fault

The judge detected all 40 faults of the new check set (37 in the capture
part, 3 in the flush) on the whole program of 812 patterns. The netlist
of the release run R26 equals R23's byte for byte, so R26 repeats this
generator run.

4 Left as it is
===============

The judge still gives a flop that is never clocked and has no reset an
unknown value. On silicon such a chain flop holds one constant through
the flush, whose chain output expects both 0 and 1 at it, so the flush
would show the fault whatever the constant is. The judge does not split
on the flop's power-up value, so these faults stay undetected, and the
coverage report classes them as reaching only masked strobes. In R23's
fresh sample all 65 faults of that class are of this kind: the clock pins
of 54 flops without reset in the RTL (46 with enable, 8 without), of 2
spare flops, and 9 pins of clock-tree buffers. They count against
coverage, as they did in R23.
