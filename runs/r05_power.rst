.. ============================================================================
.. r05_power.rst      Power of the workload and of the BIST run
.. ============================================================================

===========================================
R05 Power of the workload and the BIST run
===========================================

The statement of work holds the static IR drop at 1.25 times the heavier
of the all-macro BIST run and the three-core workload, which the locked
limit of 1.6% states as 2% over 1.25. Sign-off's power check takes its
activity from one bench run, so both runs were measured on the layout of
commit b25caa5, each in its own folder::

   signoff run signoff/chimes.toml --only power,ir -D power_run=test=workload --out build/signoff/power-workload
   signoff run signoff/chimes.toml --only power,ir -D power_run=test=bist --out build/signoff/power-bist

Both checks passed. The figures are sign-off's, at the typical corner,
averaged over each whole run.

.. table:: Power by run

   ============================= ============= =============
   Figure                        workload      bist
   ============================= ============= =============
   total power                   40.38 mW      44.05 mW
   internal                      25.22 mW      28.85 mW
   switching                     15.13 mW      15.16 mW
   clock network                 7.88 mW       7.86 mW
   macros (12 SRAMs)             4.83 mW       8.52 mW
   pads                          11.50 mW      11.35 mW
   leakage                       0.036 mW      0.036 mW
   run length                    216,967 ns    141,939 ns
   static IR drop                0.244%        0.268%
   ============================= ============= =============

The BIST run is the heavier, by 9%, because all twelve SRAMs are read and
written each cycle of the March C- sequence. signoff/chimes.toml now
takes its activity for power and IR drop (power_run = "test=bist"). At
0.268% the drop is a sixth of the limit.

The BIST run's average includes the TAP sequences that start the test
and read the pass bits. The March sequence itself takes 5,152 cycles
(43.8 us) of the 141.9 us run, so power and drop during that sequence
alone are higher than these averages; they were not measured (sign-off's
power window, from_ns and to_ns, would give them). The supervisor's
power is only what its Liberty states, and glitch power is left out, as
sign-off's notes say.
