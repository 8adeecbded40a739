.. ============================================================================
.. r05_netlist_tests.rst      Scan, BIST and reset tests of the final netlist
.. ============================================================================

==================================
R05 Tests of the final netlist
==================================

1 Netlist
=========

The scan shift, BIST and four-state reset simulations ran on the final
netlist of the layout built at commit d4f2886, the commit checked out when
``build/flow/final/chimes_chip.v`` was written. The working tree then also
held changes to the flow scripts and constraints that were not yet
committed, so the commit alone does not rebuild this netlist, and the
hashes below identify it.

.. table:: Inputs

   ==================================== ==================================================================
   File                                 SHA-256
   ==================================== ==================================================================
   ``build/flow/final/chimes_chip.v``   ``5a0f4d22e9989aac04fc0963aee7c85d783e763e71f9f9aa43be4601a85d4e12``
   ``build/flow/results/chains.txt``    ``c6dff05027d90d8b80690058c79262e24c36a49d863081c352e249f995c53a3e``
   ==================================== ==================================================================

The runs read copies of both files, given as ``GATESIM_NETLIST`` and
``SCAN_SIM_CHAINS``, so that a rebuild of the flow could not change them
during the runs. Without these variables make copies the same two files
from ``build/flow`` into ``build/gatesims``. Each run simulates the netlist
from x with the kit's cell and SRAM models and zero delay.

2 Tests
=======

``make scan-sim`` loads SCAN_MODE through the TAP, raises ``scan_en`` and
shifts 942 cycles of random data into all 8 chains at 25 MHz, with
``spi_sck`` in phase with ``clk``. For every chain it looks for the one
delay at which ``out_port[k]`` repeats ``in_port[k]`` over 256 cycles and
compares it with the length that ``chains.txt`` gives. A chain's length in
cycles is its flop count less half a cycle at every change between
rising-edge and falling-edge flops (twice in chain 6, around the
``spi_sck`` segment).

``make bist-sim`` resets the chip and the TAP, loads BIST_RUN and enters
Run-Test/Idle, then shifts BIST_STATUS out until done is set. It requires
all 12 pass bits, done in under 50,000 cycles of ``clk`` from the start,
and no sooner than the 5,120 cycles that March C- takes on 512 addresses.
Done is polled every 106 cycles, so the figure can exceed the engine's
own time by up to that much.

``make xcheck`` releases the TAP reset and then ``rst_n`` and checks for 64
cycles, in both clock phases, that every control output is known,
``out_port`` is 0 and ``tdo`` is released.

3 Changes
=========

The scan bench already compared every chain's output with its input, and
a broken link fails it as it stands. It now also fails when
``chains.txt`` lists more chains than the 8 scan pins, and the length
script checks each header's lockup count.

The BIST bench took its expected pass bits and its time limit from
plusargs, through which a run could be told to accept a failing macro.
Both are now fixed in the bench. A run that ends before the March C-
cycles fails, and a failing run names the macros whose pass bits are low.

``make xcheck`` ran on the RTL, through the main testbench's file list.
It now runs on the final netlist, with the models of the other two
netlist tests, and ``make xcheck-rtl`` keeps the RTL run.

4 Fault runs
============

Each test has a make variable that puts one fault into its run. The
netlist faults are made in a copy by ``tests/netlist_fault.py``, and the
stuck cell by ``tests/bist/stuck_bit.sv``, which holds one bit of one
word of a macro model's array. Every fault run must exit non-zero. The
table gives the runs of this record.

.. table:: Runs on the netlist of d4f2886

   ============================================ ============================================== ====== =======
   Command                                      Input                                          Exit   Time
   ============================================ ============================================== ====== =======
   ``make scan-sim``                            netlist                                        0      2.6 s
   ``make scan-sim SCAN_SIM_FAULT=broken-link`` chain 3 flop 300 takes flop 299's scan input   2      3.5 s
   ``make scan-sim SCAN_SIM_FAULT=cut-link``    chain 3 flop 300 scan input tied low           2      3.7 s
   ``make bist-sim``                            netlist                                        0      1.7 s
   ``make bist-sim BIST_SIM_FAULT=stuck-bit``   cpu1 dmem, address 100 bit 7 stuck at 0        2      1.6 s
   ``make xcheck``                              netlist                                        0      0.4 s
   ``make xcheck XCHECK_FAULT=no-reset``        ``out_port[12]`` register reset tied off       2      1.9 s
   ``make xcheck-rtl``                          RTL                                            0      0.2 s
   ============================================ ============================================== ====== =======

The same eight runs gave the same results on the earlier netlist of
672e523 (SHA-256 ``97548812...``). The checks added to the benches were
each seen to fail once on that netlist as well. A ``chains.txt`` with one
lockup added to a header stopped the length script, a ninth chain's
length stopped the scan bench, and the BIST bench with a March C- floor
of 6,000 cycles failed at 5,152.

5 Log excerpts
==============

The lines below are the benches' and the fault script's own output, with
the simulator's prefix of file and line taken off.

Scan shift, netlist::

   chain 0  PASS  length 622  expected 622  flops 622
   chain 3  PASS  length 622  expected 622  flops 622
   chain 6  PASS  length 620  expected 620  flops 621
   chain 7  PASS  length 621  expected 621  flops 621
   SCAN PASS

Scan shift, ``SCAN_SIM_FAULT=broken-link``::

   broken-link: chain 3 flop 300 u_core.u_voter.g_window[2].u_window.slot[1][33]$_DFFE_PP_
   broken-link: SCD \u_core.u_voter.g_window[2].u_window.slot[1][32] -> \u_core._0603_, skips flop 299
   chain 2  PASS  length 622  expected 622  flops 622
   chain 3  FAIL  length 621  expected 622  flops 622
   chain 4  PASS  length 621  expected 621  flops 621
   SCAN FAIL: 1 of 8 chains

Scan shift, ``SCAN_SIM_FAULT=cut-link``::

   cut-link: SCD \u_core.u_voter.g_window[2].u_window.slot[1][32] -> 1'b0, tied low
   chain 3  FAIL  no single length up to 686  expected 622  flops 622
   SCAN FAIL: 1 of 8 chains

BIST, netlist::

   FIGURE bist_cycles 5152
   pass bits fff, expected fff
   BIST PASS

BIST, ``BIST_SIM_FAULT=stuck-bit``::

   STUCK address 100 bit 7 at 0 in macro 5
   FIGURE bist_cycles 5152
   pass bits fdf, expected fff
   macro 5 (cpu1 dmem) pass bit 0
   BIST FAIL: pass bits fdf, expected fff

Reset check, netlist::

   XCHECK PASS

Reset check, ``XCHECK_FAULT=no-reset``::

   no-reset: u_core.u_ports.u_output_register.out_port[12] RESET_B net14505 -> 1'b1
   out_port is X000, not 0 at 457.41 ns
   out_port is X000, not 0 at 461.67 ns
   XCHECK FAIL: 128 unknown or wrong output samples after reset

6 Open items
============

CI still calls ``xcheck``, which now needs the final netlist that a CI
run does not build. Its target list must name ``xcheck-rtl`` instead.
The tools notes still describe the reset check as an RTL run.

The simulations have no delays, so they show connectivity and function,
not timing, which sign-off's timing checks cover. The scan test shifts
only, and no capture cycle is simulated. Every run warns 32 times that a
supply pad's tie value reaches the ``pad`` port of the empty bond pad
stand-in, which has no effect. A netlist written after the one above has not been tested.
