.. ============================================================================
.. r21_macro_faults.rst      Planted SRAM-input faults on release 1.4's program
.. ============================================================================

==============================================
R21: planted SRAM-input faults, release 1.4
==============================================

Run R21 is ``make production-macro-faults production-macro-faults-planted``
at commit 517597b, in the checkout and build folder of run R20, so on
release 1.4's final netlist and program. Only the two new targets ran;
nothing of R20's build was made again. Findings U1 and U3 of the review
table ask that the judge, the whole program's fault simulation, detect
planted stuck-at faults on a data-SRAM data-input driver, an address bit
and a byte enable.

``tests/production/macro/pin_drivers.py`` found, by pin, the cell that
drives each named pin of core 0's data SRAM in the final netlist and
listed every other load. Both stuck-at faults on each driver's output,
and a control fault whose certificate says that it reaches only open
spare-cell pins, were fault simulated in one run over the whole program
(590,699 cycles) on one thread.

.. table:: Drivers of the planted faults

   ======================== ============ ============================ ==========================
   Pin of the data SRAM     Net          Driver                       Other loads
   ======================== ============ ============================ ==========================
   ``A_DIN[0]``             ``net21058`` ``rebuffer22861/X``          one antenna diode
                                         (``sg13g2_buf_2``)
   ``A_ADDR[3]``            ``net7746``  ``rebuffer7746/X``           one antenna diode
                                         (``sg13g2_buf_4``)
   ``A_BM[31]``             ``net26900`` ``load_slew30294/X``         two antenna diodes; the
                                         (``sg13g2_buf_2``)           net drives A_BM[31:27]
   ======================== ============ ============================ ==========================

.. table:: Judge's verdicts

   ============================== ============ ==========================================
   Fault                          Detected     Where
   ============================== ============ ==========================================
   ``rebuffer22861/X`` sa0        yes          functional part, cycle 589,942
   ``rebuffer22861/X`` sa1        yes          functional part, cycle 589,942
   ``rebuffer7746/X`` sa0         yes          functional part, cycle 589,942
   ``rebuffer7746/X`` sa1         yes          functional part, cycle 589,942
   ``load_slew30294/X`` sa0       yes          functional part, cycle 589,942
   ``load_slew30294/X`` sa1       no           excited; reached no flop and no output
   ``spare_14_mux2_0/A0`` sa1     no           control fault, refused by the check
   ============================== ============ ==========================================

Five of the six planted faults are detected, all by the functional part,
at the cycle where it reads its result, and none by the capture patterns:
the test generator called all six untestable in its single-capture frame,
since a write needs one capture edge and the read that shows it at least
one more. The byte mask stuck at 1 lets a partial store write a byte that
it should keep; it shows only after a whole-word write, a partial write
with that byte masked and a read of the word, which no capture pattern
makes and the functional program does not make in a way that reaches its
outputs. It stands in signoff/pending as ``production.macro-faults``, and
``make production-macro-faults`` ended ``MACRO FAULTS PENDING``. The
planted target ended ``MACRO FAULTS PLANTED PASS``: the check refused the
control fault.

A first trial of the same kind, with the driver of ``A_DIN[30]``
(``load_slew21881/X``, whose net also feeds ``A_DIN[62]`` of core 0's
instruction SRAM) in place of ``A_DIN[0]``, gave the same verdicts for
every fault. The target names ``A_DIN[0]``, whose net reaches only the
data SRAM.

The fault simulation took 1,161 s on one thread, and the run 19 min
(06:52 to 07:11 UTC).

.. code-block:: text

   fsim: 5 of 7 faults detected (71.43%), 1 first groups, 590699 group cycles, 1161.0 s on 1 threads
   detected    rebuffer22861/X sa0  in functional at cycle 589942
   detected    rebuffer22861/X sa1  in functional at cycle 589942
   detected    rebuffer7746/X sa0  in functional at cycle 589942
   detected    rebuffer7746/X sa1  in functional at cycle 589942
   detected    load_slew30294/X sa0  in functional at cycle 589942
   FAIL  undetected  load_slew30294/X sa1
   MACRO FAULTS PENDING: undetected faults are listed in signoff/pending as production.macro-faults
   FAIL  undetected  spare_14_mux2_0/A0 sa1
   MACRO FAULTS PLANTED PASS: the check refuses the untestable control fault
