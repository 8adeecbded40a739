.. ============================================================================
.. r05_exceptions.rst      Timing exceptions counted and narrowed
.. ============================================================================

==========================================
R05 Timing exceptions counted and narrowed
==========================================

Sign-off run R04 counted 16,251 excepted endpoints against 75,978 timed
ones. This record gives the endpoints and start points that each timing
exception covers in each of the five modes, shows that no bound or false
path covers a path between registers of one clock, and narrows the
exceptions whose reach went past their reason. The counts were taken on
the routed layout of commit 672e523 (the flow's final DEF of 12:29).

1 Method
========

The script scripts/exception_coverage.tcl reads the final DEF with the
slow-corner Liberty of cells, pads, SRAMs and the supervisor, and reads
each mode's SDC files as the sign-off configuration lists them, one
timer session per mode. Each exception is recorded instead of applied,
so that one which outranks another hides nothing. Its -from, -through
and -to then go to a path search on the graph with case analysis in
force, one path per endpoint, unconstrained paths included. The start
points counted are those in the fan-in of the endpoints found that the
-from list names. A bound and its hold false path count separately, as
sign-off counts them.

For every bound and false path, the start and end registers found are
grouped by the clocks at their clock pins, and a path search between
the two groups of each clock must find nothing. The script exits
non-zero if it finds such a path, if an exception names an object that
matches nothing or carries an option that it cannot count, if an
exception line in the constraint files is read in no mode, or if the
comment above a multicycle path names no assertion that exists in rtl/
or tb/. It was run from the project root, with the variables of the
design and floorplan settings exported, as follows:

.. code-block:: sh

   REPORTS_DIR=$WORK ROUTED_DEF=$WORK/final/chimes_chip.def \
       openroad -no_init -exit scripts/exception_coverage.tcl

Five sessions take about a minute, four at a time.

In the timer, a search from ports to a clock left a later search from a
clock through a pin with no paths, where a fresh session found three.
The script therefore drops all arrivals before every search, which made
the two agree.

2 Coverage by exception
=======================

The table below gives endpoints and start points for each exception
after the changes of section 4, by its line in constraints/chimes.tcl.
The functional, JTAG and BIST modes agree in every row. A dash marks an
exception that the mode does not read.

.. table:: Endpoints / start points of each exception

   ==== ================================================ ================= =========== ==========
   Line Exception                                        func, jtag, bist  shift       capture
   ==== ================================================ ================= =========== ==========
   85   multicycle setup 4, in_port to clk               24 / 16           \-          \-
   86   multicycle hold 3, in_port to clk                24 / 16           \-          \-
   93   multicycle hold 1, output register to out_port   17 / 17           \-          \-
   113  multicycle setup 2, spi_cs_n to MISO flop reset  1 / 1             0 / 0       0 / 0
   114  multicycle hold 1, spi_cs_n to MISO flop reset   1 / 1             0 / 0       0 / 0
   149  bound from rst_n and trst_n                      55 / 2            0 / 0       3,483 / 2
   150  hold false path from rst_n and trst_n            55 / 2            0 / 0       3,483 / 2
   153  bound to fault_n                                 1 / 1             1 / 1       1 / 1
   154  hold false path to fault_n                       1 / 1             1 / 1       1 / 1
   159  bound from the supervisor's por_n                52 / 1            52 / 1      52 / 1
   162  bound to the supervisor's trim                   4 / 4             0 / 0       0 / 0
   172  bound spi_sck to clk                             51 / 51           \-          \-
   173  hold false path spi_sck to clk                   51 / 51           \-          \-
   177  bound clk to spi_sck                             175 / 36          \-          \-
   178  hold false path clk to spi_sck                   175 / 36          \-          \-
   184  bound spi_cs_n to clk                            1 / 1             1 / 1       1 / 1
   185  hold false path spi_cs_n to clk                  1 / 1             1 / 1       1 / 1
   188  bound tck to clk                                 1 / 1             1 / 1       1 / 1
   189  hold false path tck to clk                       1 / 1             1 / 1       1 / 1
   192  bound clk to tck                                 13 / 13           13 / 13     13 / 13
   193  hold false path clk to tck                       13 / 13           13 / 13     13 / 13
   ==== ================================================ ================= =========== ==========

The totals before and after the changes are compared below. The sum
over exceptions before the changes is exactly the 16,251 that R04
recorded, so the script and sign-off count alike.

.. table:: Excepted endpoints, before and after

   ================================== ======= ======= ======= ======= ======= ========
   Figure                             func    jtag    bist    shift   capture all
   ================================== ======= ======= ======= ======= ======= ========
   Exception lines read               21      21      21      14      14
   Sum over exceptions, before        717     717     717     7,050   7,050   16,251
   Sum over exceptions, after         717     717     717     84      7,050   9,285
   Endpoints under any, before        342     342     342     3,500   3,500
   Endpoints under any, after         342     342     342     68      3,500
   ================================== ======= ======= ======= ======= ======= ========

3 Crossings and same-clock paths
================================

No bound or false path covers a path between registers of one clock in
any mode. The script ended with this line on the narrowed constraints:

.. code-block:: text

   PASS  exception coverage: 21 exception lines in 5 modes, no bound or false path between registers of one clock

The four clock-to-clock bounds cover the registers below, which are the
crossings that the sign-off configuration lists, and one scan path. Each
start register has a single clock.

.. table:: Registers under the clock-to-clock bounds

   ============== ===================================================== =====================================================
   Bound          Start registers                                       End registers
   ============== ===================================================== =====================================================
   spi_sck to clk request toggle, write bit, address and data (50)      request synchronizer, command write, address and
                                                                        data (50)
   clk to spi_sck reply toggle and data (33), spi_enable, reset         reply synchronizer, read shift register and MISO
                  synchronizer stage 1, scan lockup latch               data (34), resets of the frame and request
                                                                        registers (139), one read shift scan data input
   tck to clk     BIST start toggle                                     its synchronizer
   clk to tck     BIST done and 12 pass bits                            done synchronizer, 12 TAP shift register bits
   ============== ===================================================== =====================================================

The spi_sck to clk bound also matches spi_cs_n, whose input delay is on
spi_sck, into its own synchronizer. The spi_cs_n bound of line 184
outranks it there.

4 Changes
=========

The exception lines of constraints/chimes.tcl were changed as follows.

- In shift, rst_n and trst_n are held high by case analysis. The chains
  shift only with the chip out of reset (the scan shift testbench raises
  rst_n before scan_en and keeps it), and a TAP reset would clear
  test_mode, which the shift mode holds at 1. The reset bound and its
  hold false path had covered all 3,483 reset pins in shift, under a
  reason (synchronized resets) that holds only in the functional modes.
  They cover none there now, which removes 6,966 of the 16,251.
- The output hold multicycle starts at the 17 flops of the output
  register instead of at every clk register. It covers the same
  endpoints today, and a new clk path to those ports would be timed in
  full.
- The multicycle comments name their assertions
  (sample_load_on_in_clk_rise and sample_stable_between_rises in
  ports.sv, load_on_out_clk_fall and outputs_change_on_out_clk_fall in
  output_register.sv), which the script checks. The spi_cs_n multicycle
  already named first_edge_quiet.
- The reset comments state where each reset goes. trst_n resets the TAP
  directly, por_n also resets the TAP and the BIST start toggle, and in
  capture rst_n reaches every flop's reset. The clk to spi_sck comment
  names the scan path from the lockup latch.

Three exceptions were left as wide as they are, for these reasons.

- The in_port multicycles reach 8 scan data inputs at the chain heads
  besides the 16 sample registers. The cells' setup checks on SCD carry
  no condition, so scan_en's case analysis does not remove them.
  Narrowed to the sample registers, these paths would be timed in one
  core cycle against in_port's 15 ns input delay and fail, and a false
  path would take the hold check off a clocked port. The comment now
  names them.
- The clk to spi_sck bound covers the path from the lockup latch into a
  read shift scan data input. The latch exists only after scan
  stitching, and the stages before it read the same constraints, so it
  cannot be named there. The bound stays clock to clock.
- In capture, the reset bound covers all 3,483 reset pins with a 40 ns
  bound and no removal check. It follows that the test program must
  change rst_n only while clk is stopped.

5 Failing inputs
================

The script was run on two copies of the project's constraints outside
the project, each with one exception spoiled, and failed on both with
exit status 1. In the first, the clk to tck bound was widened to start
at clk and pass through the BIST done flop's output, with no -to. It
then covered three endpoints, the done flop's own input among them:

.. code-block:: text

   FAIL  constraints/chimes.tcl:192 (func): clk register u_core.u_bist.done$_DFFE_PN0P_/Q reaches clk register u_core.u_bist.done$_DFFE_PN0P_/D
   FAIL  exception coverage: 5 problems

In the second, a hold false path to a TAP register that does not exist
was added:

.. code-block:: text

   FAIL  constraints/chimes.tcl:151 set_false_path: -to matches nothing
   FAIL  constraints/chimes.tcl:151: read in no mode, or could not be counted

The constraints as they stood before the changes also fail, because two
multicycle comments named no assertion:

.. code-block:: text

   FAIL  constraints/chimes.tcl:76: no assertion named in its comment
   FAIL  exception coverage: 3 problems

6 Sign-off slack
================

Sign-off's slack check was run once on the narrowed constraints, on the
same layout, with
``signoff run signoff/chimes.toml --only slack --out build/signoff/exceptions -j 4``.
It passed in every mode and at every corner:

.. code-block:: text

   PASS  slack        99 of 99 items passed, 241 s
   figures: period_ns=8.5106 setup_slack_ns=0 hold_slack_ns=0.045189

Sign-off's slack check records no exception figures, so its exceptions
check was run once as well, with ``--only exceptions --out
build/signoff/exceptions_count``. It passed and counted exactly what the
script counts:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 513 s
   figures: exceptions=24 excepted_endpoints=9285 max_delays_ns=133.02 multicycles=10

Its note lists the five multicycle lines (85, 86, 93, 113 and 114) as
in need of the project's proof or assertion. Each names its assertions
in its comment. The figures of R04 and R05 are compared below.

.. table:: Sign-off figures, R04 against R05

   ============================== ================ ================
   Figure                         R04              R05
   ============================== ================ ================
   exceptions                     23               24
   excepted endpoints             16,251           9,285
   timed endpoints                75,978           not recorded
   multicycles                    10               10
   longest bound (ns)             133.02           133.02
   slack, every mode and corner   99 of 99         99 of 99
   setup slack (ns)               0                0
   hold slack (ns)                0.045189         0.045189
   ============================== ================ ================

The exception added is the case analysis on rst_n and trst_n in shift.

The setup slack of 0 ns is at the scan lockup latch, which borrows
time, as in R04. The worst recovery in shift is now from por_n
(38.29 ns at the slow corner), and in capture from rst_n (32.37 ns).

7 Not done
==========

Sign-off's constrained, sdc and crossings checks were not run on the
changed constraints, and neither was the flow's CI check of each mode.
No capture pattern exists yet, so the rule that rst_n changes only while
clk is stopped is unchecked. When the bounds on the supervisor's por_n
and trim pins are applied, the open timer warns that these pins are no
valid start point or endpoint. Sign-off's timer does time the por_n
bound, as the recovery item above shows.
