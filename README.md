<!-- ======================================================================= -->
<!-- README.md      Chimes-TMR triple-core fault-tolerant controller          -->
<!-- ======================================================================= -->

# Chimes-TMR

Chimes-TMR is a triple-modular-redundant control processor for the
attitude and propulsion electronics of small satellites, built as one
full chip in IHP SG13G2 at 117.5 MHz. Three RV32E cores run one program
from a staggered start. Every store and output-port write is queued per
core in a skew buffer, compared two-of-three by the voter and released,
and a core that dissents is reloaded from a survivor by the resync unit
while the other two keep running. An SPI slave loads programs, a 16-bit
input port carries sensor data in and a voted 16-bit output port drives
the actuators. A JTAG TAP selects scan and runs a March C- BIST on the
twelve SRAM macros. The chip has 80 pads round an L-shaped core whose
north-east notch holds the supply supervisor.

## Main after release 2.1

Main differs from release 2.1 in the core ring and in two checks, and
its layout is run R30 (`make signoff SIGNOFF_OPTIONS=--record` from a
clean checkout of commit e9b31f6, runs/r30_ring.rst,
runs/r30_signoff.txt). It is not a release: the RTL, the
synthesized netlist and IDCODE (0x5CE3_1001) are release 2.1's, and no
fresh seed was drawn.

- The core ring's two TopMetal2 lines on the south and north sides now
  stand 5 um apart (4 um before, and still 4 um on TopMetal1), so the
  ring meets the kit's rule TM2.bR: 5 um beside a TopMetal2 line wider
  than 5 um over a run of more than 50 um. Release 2.1's layout broke it
  at (1415.28, 350.44) and (1415.28, 2405.18), where the 10 um lines
  stood 4.00 um apart.
- The kit's deck, which sign-off runs, gives no marker where both lines
  are wide, because each wide line's own edge shields the pair in its
  check. `make check-tm2-space` (part of `make signoff`) measures the
  space itself on the chip GDS. It failed with those two markers on
  release 2.1's layout and passes on R30's.
- Global placement reads the grid's wires, so R30 is a new placement of
  the same netlist and floorplan. Sign-off ended **SIGNOFF OPEN** with 27
  checks passed, open only on the two `tdo` items of signoff/pending,
  and every project check passed. Register setup is 0.483 ns at the slow
  corner (0.117 ns in release 2.1), hold 0.046 ns, IR drop 0.296% and
  43.72 mW. `tdo` misses its budget by 3.49 ns at the slow corner and
  1.02 ns at the typical corner (3.31 ns and 0.92 ns in release 2.1),
  the loss being in the `tck` tree of the new placement, and `scan_en` keeps
  0.12 ns of setup for a change 10 ns after the `clk` edge (0.80 ns).
- The bench's input replication run keeps its sample-age check on while
  core 0 is failed, when core 1 reads first and must wait for core 2
  (the Chimes-TMR interface, section 7.1). A ports unit whose `pair_12`
  reads `candidate[1] | candidate[2] & ...` passed every bench run before
  and fails this one now (runs/r30_ring.rst, section 5).
- The production test of R30's layout has no verdict. Its first start
  stopped because this machine lacked the CaDiCaL headers; started again,
  it had passed the zero-delay run of its 549,294-cycle program, the STIL,
  chain, voter, generator and SDF checks and the working sample's
  coverage (96.99%, bound 96.27%), and the timed run at the fast corner
  (0 mismatches, 0 violations), but its timed runs at the slow corner had
  not ended when main was last updated (runs/r30_ring.rst, section 6).
  Release 2.1's production test (R29) passed.

![Final layout](runs/chimes_layout.png)

The picture is the routed layout on main from run R30, with the supply
straps hidden (`make readme-picture`). runs/chimes_plan.png and
runs/chimes_strip.png show the macros, the core regions and the notch,
and the space between memory rows 0 and 1, of the same layout. Release
2.1's layout (run R27) differs in the placement of its cells and in the
core ring's TopMetal2 spacing.

## Release 2.1

Release 2.1 is the next mask set: every layer is drawn again from RTL that
mends the reintegration of a core from halted survivors, and IDCODE reads
0x5CE3_1001. Function otherwise, pins, pads, outline, die area, macros,
clocks, modes and board budgets are those of release 2.0. The constraints
now time `scan_en` with its tester budget in capture mode and `tdo`
against the rising `tck` edge on which an IEEE 1149.1 receiver samples it,
and a check of the project's own times the SPI frame reset through the
registers' clear arcs, which no timer of the flow or of sign-off runs.

Release 2.1 is commit 48ef985 and its release run is R29, `make signoff
SIGNOFF_OPTIONS=--record` from a clean checkout, which builds level
`chimes` to GDS with seal ring and fill, runs the project's checks and the
whole sign-off, and runs the production test beside them
(runs/r29_release.rst, runs/r29_signoff.txt). The sign-off ended **SIGNOFF
OPEN** with 27 checks passed, slack open on the `tdo` budget against the
rising `tck` edge and electrical open on the `tdo` pad load, every project
check passed, and the production test ended **PRODUCTION TEST PASS**.
Release 2.1 is therefore declared with the two `tdo` items as its listed
misses of the sign-off; like the releases before it, it is not signed off
(only SIGNOFF PASS is). The first release run, R28 of commit 7024904, was
stopped when the project's clock check failed on two chain heads that it
should not have counted (run record R29, section 1).

The program has 562,034 cycles and 21.38 ms of tester time, with 100 voter
and 719 test-generator capture patterns. The whole program gave no
mismatch and no counted timing violation at zero delay and at the slow and
fast corners (3,825,267 bits compared), the T1 check found the masks equal
to the good machine's 378,272 unknown unload bits, the STIL view agreed
with the vectors and expects 0x5CE3_1001 in its IDCODE part, the chain
description held, and the judge detected all 40 faults of the check set.
Stuck-at coverage on the fresh sample of 4,600 faults (seed 0x1A493730,
drawn after the layout froze and committed in 48ef985) is 96.98% of the
testable faults, with a one-sided 95% lower bound of 96.52%, so the
specification's 95% is met. The 297 undetected faults are 163 untestable
with a checked certificate, 79 untestable only under the scan capture
conditions and 55 masked. After R29, `make views` passed on its database
(the Chimes-TMR hand-off views, section 12). CI (`.ci/run` with an empty
home folder) passed on clean clones of 7024904, whose layout inputs the
release commit keeps, and of 07d126c.
The commits after 48ef985 change documents, run records, the pictures
and runs/signoff.csv and the comments of four flow files (07d126c, whose
rebuild gave R29's DEF byte for byte), list R29's seed among the seeds
drawn and empty tests/production/fresh_seed.txt, so that a new release
run needs a new seed.

The layout of these sources is run R27 (runs/r27_layout.rst), and R28
and R29 rebuilt its DEF and netlist byte for byte. Against release 2.0 it keeps
the floorplan and the outline and differs in placement: the toggle
registers of `in_clk` and `out_clk` sit beside their pads, two delay cells
stand at the root of the SPI frame reset, and `scan_en` has hold buffers
to the flip-flops nearest its pad. Setup is 0.117 ns at the slow corner
(0.179 ns in release 2.0) and hold 0.034 ns.

Release 2.0's database, timed with these constraints, misses the `scan_en`
budget by 0.86 ns of hold at the slow corner, `tdo`'s by 4.04 ns, and the
frame reset check by 0.085 ns at the fast corner (run R27, section 1). Its
port budgets were therefore not closed, although the README of release
2.0 counted them so.

### Changes since release 2.0

- The resync unit passes a halted source's halt to the target at the
  restart, so a core reintegrated from halted survivors is halted too and
  runs nothing behind the halt (review finding W1). The bench run
  `+test=halted_source` checks it with each core as the target. It failed
  with 29 checks on release 2.0's RTL. The runs `resets` and `tap_resets`
  now share one bench run, since sign-off takes twelve.
- Capture mode gives `scan_en` its tester budget of 0 to 10 ns against
  `clk`, and the flow repairs its hold from 0 ns (W2).
- `tdo` is timed against the rising `tck` edge (W3). It misses by 3.31 ns
  at the slow corner, so on release 2.1's layout a rising-edge receiver
  works with the 20 ns budget up to a `tck` of 17.5 MHz (run R29). The flow
  keeps timing it against the falling edge, so that repair does not chase
  it.
- `make check-frame-reset`, part of `make signoff`, times the paths from
  `spi_cs_n` through the frame registers' clear arcs in every mode at both
  corners, and two delay cells at the frame reset's root meet them with
  0.91 ns at the fast corner (W4).
- The toggle registers of the forwarded clocks drive their pads alone,
  from the core point nearest the pad, with their other loads behind a
  buffer.
- IDCODE's version field is 0x5.
- The project's clock check leaves the chain heads' scan inputs out of its
  port registers in func, jtag and bist, where `scan_en` holds them
  unselected (run R28).
- The interface and the specification state sixteen behaviours that a
  verifier had to guess before, among them the entry fields' bit positions,
  the SPI address wrap, what RELEASED and FAILURES count, FENCE.I, and the
  IEEE 1149.1 features the TAP has and lacks.

Still open for release 2.1: the `tdo` budget against the rising `tck`
edge, the `tdo` pad load, the byte-mask driver stuck at 1
(`production.macro-faults`) and the pattern count above the 400 aimed at.

## Release 2.0

Release 2.0 is the next mask set: every layer is drawn again from RTL that
holds release 1.2's function, the safe output in fail-safe, and IDCODE
reads 0x4CE3_1001. Function, pins, pads, outline, die area, macros,
clocks, modes, constraints and board budgets are those of release 1.2.
The RTL differs from release 1.2's patched sources in the version field
alone, by a diff and by an equivalence check of the two syntheses with
the version ties held (`make release-equivalence`, run R22). The ECO
level `chimes_eco1` is retired, and `make` builds level `chimes` alone.

Release 2.0 is commit b3f10c4 and its release run is R26, `make signoff
SIGNOFF_OPTIONS=--record` from a clean checkout, which builds level
`chimes` to GDS with seal ring and fill, runs the project's checks and
the whole sign-off, and runs the production test beside them
(runs/r26_release.rst, runs/r26_signoff.txt). The sign-off ended
**SIGNOFF OPEN** with 28 checks passed and electrical open only on the
`tdo` pad load, every project check passed, and the production test
ended **PRODUCTION TEST PASS**. Release 2.0 is therefore declared with
the `tdo` pad load as its one listed miss of the sign-off; like releases
1.1 to 1.4 it is not signed off (only SIGNOFF PASS is).

The first release run, R23 of commit 10d627d, ended with the same
sign-off but failed one production check: the whole program's fault
simulation (the judge) left a clock-tree fault of the test generator's
check set undetected. Its capture frame had claimed the fault although
the stuck clock also stops the chain load that the frame assumes. The
generator now leaves every fault on the clock path of a chain cell to
the flush (commit 55a681b, run R25), and R26 ran with a new fresh seed.
R26 rebuilt R23's layout byte for byte.

The layout closes the two items of the project's checks that releases 1.1
to 1.4 kept open (run R22). The memory-strip cut holds 359 nets of 656
(55%) at global placement and 383 (58%) at detailed placement, against at
most 393, because the inverters and buffers of cores 1 and 2 that drive
only their own SRAMs no longer stay below the lowest memory row. The port
registers of `clk` lie within 0.249 ns of the mean insertion at the slow
corner and 0.078 ns at the fast corner, against 0.300 ns, because the
input port's gated subtrees and the `spi_cs_n` synchronizer, which came
up to 0.39 ns early, now have buffers at the tree.

The program has 557,575 cycles and 21.20 ms of tester time, with 100
voter and 712 test-generator capture patterns. The whole program gave no
mismatch and no counted timing violation at zero delay and at the slow
and fast corners (3,787,883 bits compared), the T1 check found the masks
equal to the good machine's 377,504 unknown unload bits, the STIL view
agreed with the vectors and expects 0x4CE3_1001 in its IDCODE part, the
chain description held, and the judge detected all 40 faults of the
check set. Stuck-at coverage on the fresh sample of 4,600 of the 301,926
faults (seed 0xA475FB86, drawn after the layout froze and committed in
b3f10c4) is 96.73% of the testable faults, with a one-sided 95% lower
bound of 96.26%, so the specification's 95% is met. The 284 undetected
faults are 138 untestable with a checked certificate, 86 untestable only
under the scan capture conditions, 59 masked (all on clock paths of chain
flops that the judge leaves unknown) and 1 other (a lockup latch's
enable, which the generator leaves to the flush).

The commits after b3f10c4 change documents, run records and
signoff/pending, list R26's seed among the seeds drawn and empty
tests/production/fresh_seed.txt, so that a new release run needs a new
seed. After R26, `make views` passed on its database (the Chimes-TMR hand-off views,
section 11). CI (`.ci/run` with an empty home folder) passed on clean
clones of b3f10c4 and of e4c2f13, the commit of R26's records.

### Changes since release 1.4

- The RTL and the bench hold release 1.2's change, with the fail-safe
  cases in the bench proper (17 bench runs). The version is stated once
  for the level, in flow/settings/checks.mk, and the version-tie check,
  the IDCODE simulation, the program's IDCODE expect and the STIL check
  take it from there. `make signoff` also runs the IDCODE simulation's
  moved-tie copy, which must be refused.
- Level `chimes_eco1`, its patches, configuration, pending row, checks,
  views and CI target are gone. The held-wire routing scripts of release
  1.2's ECO stay in flow/ as the method of a later metal-only change,
  which gets a level of its own. They sit outside the build and CI, and
  they run at commit 3072de5, where level `chimes_eco1` builds with them
  (flow/eco_route.tcl, eco_held_wires.py, eco_finish.tcl and
  eco_picture.py, unchanged since).
- Placement takes the SRAM input drivers of cores 1 and 2 out of the core
  regions (flow/sram_drivers.tcl). The spare groups at the output
  register's column hold three muxes, two NAND2 and four inverters each.
- The tree has buffers below the input port's clock gates and ahead of
  the `spi_cs_n` synchronizer's first stage, and setup is repaired after
  the tree with a margin of 0.2 ns.
- The clock check leaves the macros' clock pins out, as it states; before,
  18 SRAM clock pins set its least insertion.
- `make signoff` runs the floorplan check at global placement as well, and
  starts the production test as soon as the chip is routed.
- The production test runs on level `chimes`. Its control fault and its
  list of synchronizer first stages come from the final netlist. Coverage
  is judged on a fresh sample only where the release commit writes a
  fresh seed, and every seed drawn so far is listed with its run.
- `make views` writes the STIL file of the production program.
- The test generator leaves every fault on the clock path of a chain
  cell (the cell's clock pin and the buffers, inverters and clock gates
  that drive it) to the flush, not only those on the cell's own clock
  pin: 14,842 faults instead of 10,154.

Still open for release 2.0: the `tdo` pad load, the byte-mask driver
stuck at 1 (`production.macro-faults`), which needs patterns with several
capture edges, and the pattern count (812) above the 400 aimed at.


## Release 1.4

Release 1.4 is production test for release 1.2's silicon with
deterministic stuck-at patterns from the project's own test generator
(tests/production/atpg). The layout, RTL and constraints are those of
release 1.2, IDCODE reads 0x3CE3_1001, and no test point is added. The
program keeps release 1.3's order: TAP entry, chain flush, 100 voter and
764 generator capture patterns, 4 reset patterns, a chip reset in test
mode, the BIST, a functional test over SPI and an IDCODE read; 590,699
cycles and 22.53 ms of tester time (the Chimes-TMR specification, section 13.3,
and the review table, the Chimes-TMR design review, section 9).

Release 1.4 is commit b560f37 and its release run is R20,
`make signoff SIGNOFF_OPTIONS=--record` from a clean checkout, which
builds both levels, runs both sign-offs and runs `make production-test`
beside them (runs/r20_release.rst). Both levels ended **SIGNOFF OPEN** as
in R15 and R17, with the same 28 and 29 checks passed and electrical open
only on the `tdo` pad load, and the recorded figures equal R17's. Release
1.4 is therefore not signed off, for the same reason as releases 1.2 and
1.3.

The production test passed (`PRODUCTION TEST PASS`): the chain
description held in 20 position-coded loads (101,520 flop values), the
STIL view agreed with the simulation vectors over 590,699 cycles, the
bit-by-bit masks equal the good machine's unknown bits, and the whole
program gave no mismatch at zero delay and no mismatch and no counted
timing violation at the slow and at the fast corner, with 4,027,664 bits
compared. Every check failed on its planted input. Stuck-at coverage on
a new fresh sample of 4,600 of the 308,060 faults (seed 0x46523134,
drawn after the patterns were frozen) is 96.52% of the testable faults,
with a one-sided 95% lower bound of 96.03%. The specification's target
of 95% is met. The 305 undetected faults are 150 untestable with a
checked certificate, 92 untestable only under the scan capture
conditions and 63 masked.

The test generator kept 863 patterns and detects 243,833 of the 308,060
faults by its own count, with 54,075 untestable in its capture frame and
none aborted, in 488 s on 6 threads. The commits after b560f37 change
documents, run records and the pending list, and add `make
production-macro-faults`, which fault simulates planted faults on the
drivers of data-SRAM inputs over the whole program; it ran on R20's build
as run R21 (runs/r21_macro_faults.rst). The untestable-fault prover's
self-test, which CI runs, now reads a pending list of its own small case,
since the project's list no longer holds the coverage row.

### Changes since release 1.3

- The test generator: a SAT search with CaDiCaL in the program's capture
  frame and event order, cube merging, seeded fill and compaction, whose
  patterns the program generator places after the voter patterns.
- The fault simulator's macro stand-in keeps each word written since the
  load, with conservative rules for unknown addresses, data and masks,
  collisions and `BIST_EN` changes, in the fault simulator and the
  generator alike; every pattern holds `bist_active` constant.
- Masks are bit by bit: a macro-fed flop's unload bit is compared
  wherever the good machine knows it (95,712 such bits).
- Faults leave the testable count only with a certificate that an
  independent checker confirms (drat-trim for solver proofs).
- The timed simulations apply the SDF's trim wires, `tdo` enable path and
  BIST read paths and list the 48 bond-pad loads; `scan_en` changes at
  15 ns.
- New checks, each with a planted copy: generator frames, held load,
  check set judged by the fault simulator, macro directed sequences,
  `BIST_EN` edges, prover on detected faults, SDF entries and program
  times. CI runs the generator's and the prover's self-tests, and
  .ci/run installs cadical, libcadical-dev and drat-trim.
- `make signoff` runs the production test with eight jobs.

Still open for release 1.4: patterns with several capture edges for
faults that reach only SRAM inputs (review findings U1 and U3). In run
R21 the judge detected five of six planted faults on the drivers of a
data input, an address bit and a byte-mask bit of a data SRAM, all in
the functional part, and missed the byte-mask driver stuck at 1
(signoff/pending, `production.macro-faults`). The pattern count stays
above the 400 that was aimed at.

## Release 1.3

Release 1.3 is production test for release 1.2's silicon. The layout,
RTL and constraints are those of release 1.2, and IDCODE reads
0x3CE3_1001. It adds one test program (TAP entry, chain flush, 100 voter
and 128 random capture patterns, 4 reset patterns, a chip reset in test
mode, the BIST, a functional test over SPI and an IDCODE read; 185,567
cycles and 6.32 ms of tester time), its expected values from a
good-machine simulation with the macros as stand-ins, the program as a
STIL view, the project's own fault simulator, and simulations of the
whole program on the final netlist at zero delay and with SDF at the
slow and fast corners (the Chimes-TMR specification, section 13.3, and
the Chimes-TMR integration notes, section 7.4).

Release 1.3 is commit 96db80e and its release run is R17,
`make signoff SIGNOFF_OPTIONS=--record` from a clean checkout, which
builds both levels, runs both sign-offs and runs `make production-test`
beside them (runs/r17_release.rst). Both levels ended **SIGNOFF OPEN**
as in R15, with the same 28 and 29 checks passed and electrical open
only on the `tdo` pad load, and the recorded figures equal R15's. Release
1.3 is therefore not signed off, for the same reason as release 1.2.

The production test passed: the chain description held in 20
position-coded loads (101,520 flop values), the STIL view agreed with the
simulation vectors, and the whole program gave no mismatch and no
counted timing violation at zero delay, at the slow corner and at the fast
corner. Every check failed on its planted input. Stuck-at coverage on a
fresh sample of 4,600 of the 308,060 faults is 83.38% of the testable
faults, with a one-sided 95% lower bound of 82.45%, against the
specification's 95%. Release 1.3's program does not meet that target;
it stood open in signoff/pending (`production.coverage`) until release
1.4's program met it in run R20. Most misses stop in the one
capture cycle at side inputs from the instruction decode, the resync
unit, the ports and the voter that random fill seldom sets, and a trial
with constrained fill added about one point (runs/r17_release.rst,
section 4). No test point can be added without a new layout.

The commits after 96db80e change documents and run records, and add the
analysis of the misses (`make production-miss-causes`) and trial fills
of the pattern generator, which leave the program unchanged.

### Changes since release 1.2

- The production test program, written by tests/production/generate.py
  with fixed seeds, and its STIL view, which `make eco-views` adds to the
  hand-off views with its checksum.
- A three-valued, parallel-fault stuck-at simulator
  (tests/production/fsim) with macro stand-ins, its self-tests, and the
  coverage report with the classes of the undetected faults.
- Checks on release 1.2's final database: the chain description, the
  STIL agreement, the macro-fed masks (review finding T1), the voter
  patterns, and the timed simulations of the whole program.
- The integration notes' IDCODE check reads 0x3CE3_1001, the value of
  releases 1.2 and 1.3.

## Release 1.2

Release 1.2 drives the actuators off in fail-safe: at the first fall of
`out_clk` after fail-safe is entered, `out_port` becomes 0 with one
`out_valid` pulse, and it stays 0 until a chip reset. IDCODE reads
0x3CE3_1001. The change is a metal-only ECO with 39 spare cells on release
1.1's finished database. No cell is added, removed, moved or resized, and
the masks Metal1 to Metal5 and Via1 to Via4 change, while every base
layer and TopVia1, TopMetal1, TopVia2 and TopMetal2 stay as release 1.1
drew them (runs/r14_eco_safe_output.rst).

Release 1.2 is **not signed off**. Its release run, R15, is
`make signoff SIGNOFF_OPTIONS=--record` from a clean checkout of commit
3072de5, which builds release 1.1 (level `chimes`) and the ECO (level
`chimes_eco1`) to GDS, runs the project's checks on both and then both
sign-offs (runs/r15_release.rst). Both levels ended **SIGNOFF OPEN**:
`chimes` passed 28 checks and `chimes_eco1` 29, the frozen check among
them, and at each electrical failed only on the `tdo` pad load, which
stands in signoff/pending for both levels. The `tdo` pad sees the board's
10 pF plus its own pin (0.25 pF), against the 10 pF top of its delay
tables, and every three-state pad of the kit ends its tables there. The
project's checks passed at both levels, with one item of the clock check
open (below).

Release 1.2 is commit 3072de5, which R15 built, and the later commits
change documents and run records only. Its sources are those of release
1.1 with eco/rtl.patch and eco/bench.patch applied to a copy
(`make eco-sources`), so that `make` still builds release 1.1's database.
Release 1.1 is commit 3cff47c (figures of run R12 on commit c60d0b4), and
release 1.0 is commit 44b3d13 (run R06 on commit 30944d3). A checkout of
either builds it.

### Changes since release 1.1

- In fail-safe the output port is written 0 once, with one `out_valid`
  pulse, in place of any output write due at that edge, and holds 0 until
  a chip reset (the Chimes-TMR interface, sections 7.2 and 9). A spare flop holds
  the fact that the safe value has been written.
- IDCODE's version is 0x3: bit 28 moved from its tie-low to its tie-high
  cell.
- The ECO's nets are routed below TopMetal1, in a session that holds every
  net with TopMetal1 wires, so that TopMetal1 keeps release 1.1's mask
  (the Chimes-TMR integration notes, section 10.1).
- The bench catches the scan output mux mutant that survived in release
  1.1. The SPI address mutant that still survives is proved equal to the
  design (`make mutant-equivalence`, in CI).
- `make signoff` builds both levels and runs both sign-offs, and
  `make eco-views` writes release 1.2's hand-off views with the list of
  changed masks and the used spares marked.

runs/chimes_eco_east.png shows release 1.2's ECO nets at the east edge
of release 1.1's layout (run R15).

## Release 1.1

Release 1.1 is commit 3cff47c and was not signed off. Its run R12 ended
SIGNOFF OPEN with the `tdo` pad load alone, on a build of commit c60d0b4
(runs/r12_release.rst). Its release commit, whose rebuild differs from
R12's database from the scan stitch on, went through the whole sign-off
in R15 as level `chimes`: SIGNOFF OPEN with the `tdo` pad load alone.
R15 also found the clock check's open item below on it.

### Changes since release 1.0

- Memory rows 0 and 1 no longer abut. Every two macros keep 3.78 um, the
  kit's NW.b1 space (1.80 um) rounded up to one row, derived from the
  macros' layouts and the kit's rules (runs/r11_macro_spacing.rst). The
  floorplan check holds every pair to it.
- Scan chain 6 starts with the `spi_sck` segment, with a second lockup
  latch between its falling-edge and rising-edge flops, so every chain
  shifts exactly as many cycles as it has flops (review finding H1,
  runs/r07_scan_order.rst).
- The chip reset is a balanced buffer tree from the reset's test-mode mux,
  9 stages to each of its 3,342 pins, in place of repair chains of 4 to 34
  buffers (runs/r09_reset_tree.rst).
- 104 groups of spare cells lie over the L, every cell within 150 um of
  one, and their list is a hand-off view (runs/r10_spare_cells.rst).
- IDCODE reads 0x2CE3_1001. Each bit of its version field has a tie-high
  and a tie-low cell side by side beside the TAP, so a later version needs
  a metal change alone (runs/r08_version_field.rst). This is the one RTL
  change after freeze.
- An SRAM's early clock buffer takes its clock from a tree driver of its
  own strength, since a weak one lost the early clock on core 2's
  instruction reads.

## Targets

The table gives the targets of the statement of work against the figures
of release 2.0 (run R26), of release 2.1 (run R29, whose layout is R27's
byte for byte) and of main (run R30). The run records of releases 1.1 to 1.4 (R15, R17 and R20)
hold their figures.

| Target | Limit | Release 2.0 (R26) | Release 2.1 (R29) | Main (R30) | Status |
|---|---|---|---|---|---|
| Core clock, slow corner with 5% OCV | 8.51 ns, setup in func, jtag, bist | met, 0.179 ns | met, 0.117 ns | met, 0.483 ns | closed |
| Hold, every mode and corner | 50 ps uncertainty | met, 0.034 ns | met, 0.034 ns | met, 0.046 ns | closed |
| Scan shift and capture on the clk pad | 40 ns | met | met | met | closed |
| Port budgets at the pins | the limits' input and output delays | sdc 49 of 49, slack 99 of 99 | sdc 49 of 49; slack 89 of 99, `tdo` 3.31 ns short of its budget against the rising `tck` edge at the slow corner and 0.92 ns at the typical corner, in every mode | sdc 49 of 49; slack 89 of 99, `tdo` 3.49 ns short at the slow corner and 1.02 ns at the typical corner, in every mode | open |
| `scan_en` between shift and capture | 0 to 10 ns after `clk`, capture mode | not timed (held by case analysis); the layout misses hold by 0.86 ns | met, 0.24 ns of hold (fast) and 0.80 ns of setup (slow) | met, 0.11 ns of hold (fast, flow's extraction) and 0.12 ns of setup (slow) | closed |
| SPI frame reset through the clear arcs (project's check) | hold and setup in every mode at both corners, `spi_cs_n` 0 ns after the `spi_sck` fall | not timed; the layout misses hold by 0.085 ns (fast) | met, 0.911 ns of hold (fast), 2.847 ns (slow) | met, 0.518 ns of hold (fast), 1.906 ns (slow) | closed |
| Reintegration from halted survivors (bench) | three live cores, all halted, no fail-safe | fails, 29 checks (STATUS 0x1c7, then fail-safe) | pass, each core as the target | pass, each core as the target | closed |
| Release interval (bench) | at most 1 cycle | 1 | 1 | 1 | closed |
| Release latency (bench) | at most 7 cycles | 5 | 5 | 5 | closed |
| Reintegration (bench) | at most 2,000 cycles | 1,050 | 1,050 | 1,050 | closed |
| BIST from the TAP, final netlist | under 50,000 cycles, 12 pass bits | pass, 12 of 12, 5,152 cycles | pass, 12 of 12, 5,152 cycles | pass, 12 of 12, 5,152 cycles | closed |
| Scan chains | 8, lengths within 4 flops, one cycle a flop | 634 to 635 flops, each shifts once a flop | 8 chains of 635 flops, each shifts once a flop | 8 chains of 635 flops, each shifts once a flop | closed |
| Scan-only wire | under 7% of signal wire | 2.14% | 2.13% | 1.99% | closed |
| Hold cells | under 10% of cell area | 1.12% | 1.45% | 0.96% | closed |
| Utilization of the L core | 53% | 52.2% placed | 52.4% placed | 51.2% placed | closed |
| Memory-strip cut | 60% of its tracks | 58% detailed, 55% global | 57% detailed, 56% global | 56% detailed, 56% global | closed |
| Clock spread at the port registers (project's check) | 0.300 ns from the mean, func, jtag, bist | 0.249 ns slow, 0.078 ns fast | 0.163 ns slow, 0.080 ns fast | 0.135 ns slow, 0.066 ns fast | closed |
| Space between macros | the largest space rule at their edges | at least 3.78 um | at least 3.78 um | at least 3.78 um | closed |
| Static IR drop | 1.6% at the heavier of BIST and workload | 0.302%, 43.20 mW | 0.290%, 43.80 mW | 0.296%, 43.72 mW | closed |
| Die area (outline goal) | at most 7,802,236 um2 | 7,802,236 um2 | 7,802,236 um2 | 7,802,236 um2 | closed |
| Cells at synthesis | at most 66,000 | 32,918 | 32,780 | 32,780 | closed |
| Coverage | 90% of lines and branches | 96.9% and 94.7% | 96.9% and 94.7% | 96.9% and 94.7% | closed |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | closed |
| Crossings, equivalence, RTL, LVS, routing, antennas, gate simulation | no fault | pass | pass | pass | closed |
| DRC with seal ring and fill | no marker | 0 counted, Activ 36.89% | 0 counted, Activ 36.91% | 0 counted, Activ 36.93% | closed |
| TopMetal2 space beside wide lines, TM2.bR (project's check) | 5 um | not checked | 2 markers, 4.00 um (R29's sources rebuilt) | 0 markers | closed |
| Electrical: slew, capacitance, fanout | Liberty's limits | tdo pad 10.25 pF | tdo pad 10.25 pF | tdo pad 10.25 pF | open |
| Production test coverage | 95% of testable stuck-at faults, one-sided 95% lower bound | 96.73%, bound 96.26%, on a new fresh sample of 4,600 faults | 96.98%, bound 96.52%, on a new fresh sample of 4,600 faults | working sample only: 96.99%, bound 96.27% (no fresh sample) | closed |
| Production program, timed | no mismatch, no timing-check violation, slow and fast | 0 of 3,787,883 bits, no counted violation | 0 of 3,825,267 bits, no counted violation | 0 of 3,736,015 bits at zero delay and fast, no violation; slow not ended | open on main |
| Chain description | every named cell holds its predicted bit | 101,540 values in 20 loads, 0 mismatches | 101,600 values in 20 loads, 0 mismatches | pass | closed |
| STIL view | agrees with the simulated vectors | 557,575 cycles, IDCODE 0x4CE3_1001 | 562,034 cycles, IDCODE 0x5CE3_1001 | 549,294 cycles, IDCODE 0x5CE3_1001 | closed |
| Production test, every check | PRODUCTION TEST PASS | pass (R23 failed one check-set fault, run R25) | pass | no verdict (slow timed runs not ended) | open on main |

Setup of the core clock is sign-off's setup item of func, jtag and bist
at the slow corner, the worst end where no latch borrows. In release 2.0
that was also setup_slack_ns; in release 2.1 setup_slack_ns (-3.31 ns) is
the `tdo` output end, which the port-budget row counts. Release 2.0's
figures were timed with its own constraints, which held `scan_en` and
timed `tdo` against the falling edge, and its cells in the rows of
`scan_en` and of the frame reset give its database timed with release
2.1's constraints and check (run R27). The
outline is frozen (the specification, section 16): die 2,831 x 2,756 um,
an L-shaped core in a 2,090 x 2,015 um rectangle with a 732 x 703 um notch
at the north-east, and 3.70 mm2 of core. The RTL changes after freeze are
the version field (releases 1.1, 2.0 and 2.1), the safe output (release
1.2 as a patch, and in the RTL from release 2.0) and the halt that a
halted source passes on at a reintegration (release 2.1).

## Open items and known weaknesses

Open, each in signoff/pending or the review table with its figure:

- The `tdo` budget against the rising `tck` edge: 3.49 ns short at the
  slow corner and 1.02 ns at the typical corner in every mode (run R30;
  3.31 ns and 0.92 ns in release 2.1), so a
  rising-edge receiver works with the 20 ns budget, with 3% of the period
  as setup uncertainty, up to a `tck` of 17.4 MHz, a 57.5 ns period
  (17.5 MHz on release 2.1's layout; the Chimes-TMR integration notes,
  sections 3.2 and 11).
- The `tdo` pad load (the Chimes-TMR integration notes, section 11).
- Patterns with several capture edges for faults that reach only SRAM
  inputs (review findings U1 and U3): the generator writes none yet. Of
  the planted faults on the drivers of core 0's data SRAM, nothing
  detects the byte-mask driver stuck at 1 (`production.macro-faults`,
  runs R21, R23 and R26). The fault simulator's self-test shows the paired
  writes on a small netlist.
- Review finding I1: `spi_miso` is a two-state pad, low while `spi_cs_n`
  is high, so the chip cannot share a MISO line with other slaves
  (the Chimes-TMR interface and integration notes). A three-state pad at the
  board's 10 pF would add a second capacitance item beside `tdo`.

Releases 1.1 to 1.4 also kept the project's clock check (port registers
0.348 ns from the mean insertion at the slow corner) and the memory-strip
cut at global placement (409 nets, 62%) open. Release 2.0 meets both
(run R22).

Noticed, and not checked further:

- The kit's deck checks TM2.bR as a separation between TopMetal2 and its
  own part wider than 5 um, in which a wide line's own edge shields the
  pair, so it reports no two wide lines too close; sign-off's DRC runs
  that deck. `make check-tm2-space` stands in for that rule alone. The
  deck's other rules that compare a layer with its own wide part were not
  examined for the same gap.
- The input replication run sees a first reader that does not wait only
  where it leads the second live reader by more than 24 cycles, as core 1
  leads core 2 by 100 there. No run makes core 2 the first live reader,
  and none sets up a core that completes a read of another index in the
  cycle in which a sample is taken.
- The bench ends a failed run with BENCH FAIL and `$finish`, so Poppy
  exits 0 on it; sign-off reads the bench's last line.
- A write that the voter released one cycle before a disagreeing entry is
  lost to the safe write (review finding E6), as the interface states.
- Setup after routing moved by about 0.2 ns between layouts with small
  changes, each on one placement seed, because the read paths of cores 1
  and 2 cross the memory rows and their routes vary (run R22). Release
  2.1's layout has 0.076 ns in the flow's timing and 0.117 ns at
  sign-off. `scan_en`'s setup at the falling-edge `spi_sck` flip-flops
  moved from 2.84 ns to 0.80 ns between R27's third trial and R27 with
  the version field alone changed.
- The flow times `tdo` against the falling `tck` edge so that repair does
  not chase its miss, and the flow's stage reports that read the
  constraints alone (finish) show the miss as their worst slack.
- The frame reset check judges every end that `spi_cs_n` reaches through
  the clear arcs but three kinds, which carry nothing once `spi_cs_n` is
  high: the frame registers' own inputs, held by the same reset, scan
  inputs, unselected wherever `spi_cs_n` drives the frame reset, and
  `spi_miso`, which the master no longer samples.
- The bench reads only core 0's data SRAM over SPI, so `halted_source`
  checks the data words of cores 1 and 2 through a second program that
  sums them and votes the sums.
- When the stuck timer runs out for one core in the cycle in which another
  cause enters fail-safe with three cores live, the voter marks that core
  in the first cycle of fail-safe, so FAILURES counts it.
- The port clock buffers are placed below a list of clock gates and
  registers found on release 2.0's tree. A later layout may need the list
  again, which the clock check would show. The check takes its port
  registers from the 10,000 worst paths from the inputs and to the
  outputs, without the chain heads' scan inputs in func, jtag and bist,
  where `scan_en` holds them unselected. Release 2.1's layout puts two
  chain heads (a register-file flop and the `in_clk` toggle register, now
  beside the `in_port` pads) 0.317 and 0.300 ns before the mean, which the
  check counted until release 2.1 and failed on (run R28).
- The part value 0xCE3_1001 is written in the RTL, in the pattern
  generator and as the STIL check's default. The version alone is stated
  once for the level.
- The seed of release 1.3's 4,600-fault trial sample (run R16) was never
  committed, so the list of drawn seeds does not hold it.
- The raw DRC output of R12 has no marker in any macro gap; its 1,106
  Pad.fR markers are the kit's recommended exit length at the bond pads,
  where the kit's pad cells meet them (runs/r12_release.rst).
- In release 1.3's timed simulations the macros' models had no arc from
  the BIST clock to the read data and the pad model gave the `tdo` enable
  no delay. Since run R18 the BIST reads take the functional clock's
  delays and the enable path is applied; 48 bond-pad load entries of the
  SDF stay unapplied and listed. One setup check of the `tdo` register at
  0.93 ns, while the nets settle from the unknown start, is listed and not
  counted.
- Release 1.3's program masks every unload bit of the 576 flip-flops
  that a macro can feed, also where the flop held a known value. Release
  1.4's masks are bit by bit. The chain-description check runs at zero
  delay only.
- The test generator's pattern count (812 in release 2.0, 863 in
  release 1.4) stayed above the 400 aimed at, because a few state bits (`read_half` of the instruction SRAM
  wrappers) clash between most cubes. Its untestable-in-capture verdicts
  carry no certificate and never leave the testable count. The fault
  simulator leaves a chain flop with a stuck clock pin unknown, so such
  faults of flops without a reset go undetected (26 of 73 in the working
  sample; in R26's fresh sample all 59 masked misses are of this kind,
  on flop clock pins and clock-tree buffers). On silicon the flush would
  show them whatever the flop's constant is, but the judge does not split
  on the power-up value (runs/r25_checkset.rst, section 4).
- The generator leaves both stuck values of a lockup latch's enable to
  the flush, although the latch stuck open still shifts (two faults of
  the list; one is R26's miss of class other).
- 416 faults of the list are untestable in the generator's capture frame
  only because every pattern holds `bist_active`, the two chain cells
  after it and the BIST wait count; they stay in the testable count, and
  release 1.4's misses of the class "test-mode" (92 in R20's sample)
  include such faults.
- In the scan modes `spi_mosi` has 3.471 ns of setup at the slow corner
  against the `spi_sck` fall that captures it (3.517 ns in release 1.4),
  12 ns less than the scan modes' input delay assumes. No program time
  satisfies both, so the difference is stated and the timed runs cover it
  (runs R18, R20, R23 and R26).
- The power of the March sequence alone was not measured (only the BIST
  run's average), and fill's coupling, up to 4.6% on the signal nets, is
  estimated but not extracted (runs/r05_fill.rst).
- The kit's Activ and GatPoly fill runs on a copy that holds the cells'
  extents, because on the whole GDS it passed 22.6 GB in 8 minutes.
- The host ID register still reads 0x4348_0001 in both releases.

## Release 1.0 and the first full pass

The first full pass (runs R03 and R04) ended SIGNOFF FAIL on electrical
and drc. Release 1.0 (run R06) then brought the kit's via resistance and
sign-off's corner factors into the flow's extraction, an ECO stage that
repairs and reports all five modes at both corners, the instruction
SRAM's word select in its capture strip, the kit's fill, power and IR drop
at the BIST run, narrowed timing exceptions, netlist simulations with
planted faults, and the hand-off views (runs/r06_release.rst).

## Build and test

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis and layout through global placement with the
constraint, macro and supply checks of every mode and the floorplan
check, the equivalence proof of that netlist against the RTL, the
sign-off command's early checks on the placed design, a four-state reset
simulation of the RTL, the proof that the surviving SPI mutant equals the
design, and the self-tests of the pattern generator, the fault simulator,
the test generator and the untestable-fault prover on small netlists
(`make ci-production`). The production program, its STIL view and its
checks, the fault simulations, the chain-description check and the
simulations of the whole program need the final database, so they run
only in `make production-test`, which `make signoff` runs beside the
sign-off. `make production-curve`, `make production-miss-causes` and
`make production-macro-faults` also run on demand.

`make gds` builds the filled, sealed GDS of level `chimes`. `make
signoff` builds it, starts the production test once the chip is routed,
runs the project's own checks (floorplan at global and at detailed
placement, scan chains, pads, clocks in every mode at both corners, area,
timing exceptions, four-state reset, the reset tree, the SPI frame reset
through the clear arcs, the version ties and spare cells, TopMetal2's space beside wide lines on the GDS (TM2.bR), and scan, BIST and IDCODE simulations of the final netlist
with the IDCODE simulation's moved-tie copy) and then the whole sign-off
of level `chimes`. `SIGNOFF_OPTIONS=--record` renews runs/signoff.csv.
`make views` writes the hand-off views with the STIL file of the
production program. `make model` runs the protocol models (outside CI).
Point `build/` at a folder of your own first if it should live elsewhere
(for example `ln -s /var/cache/chimes/build build`).

Releases 1.0 to 2.1 are built from their own commits: release 1.0 from
44b3d13 (run R06 built 30944d3), releases 1.1 and 1.2 from 3072de5
(levels `chimes` and `chimes_eco1`, run R15), release 1.3 from 96db80e
(run R17), release 1.4 from b560f37 (run R20), release 2.0 from b3f10c4
(run R26) and release 2.1 from 48ef985 (run R29). Runs R15, R17, R20, R26
and R29 were `make signoff` from a clean checkout of those commits.

The project needs the installed sign-off command `signoff`, the team's
synthesis, layout, simulation and equivalence tools, OpenROAD and KLayout
for pictures, the GDS merge, fill and the sign-off decks, Verilator,
rumur for the models, CaDiCaL (the Debian packages cadical and
libcadical-dev) for the test generator and the proofs of untestable
faults, drat-trim for the proofs' check, the
IHP SG13G2 kit under `$PDK_ROOT` and the
ihp-sg13g2 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
tools/README.rst names the versions and which tool runs each step.

## Hand-off views

`make views` writes these into build/views/ from the final database
(the Chimes-TMR hand-off views say how each is made and checked):

| View | File |
|---|---|
| GDS with seal ring and fill, as signed off | gds/chimes_chip.gds |
| LEF abstract with the pad pins | lef/chimes_chip.lef |
| Netlist without and with physical-only cells | netlist/chimes_chip.v, netlist/chimes_chip_physical.v |
| SPEF, slow, typ and fast | spef/chimes_chip_CORNER.spef |
| Liberty timing model, slow, typ and fast | lib/chimes_chip_CORNER.lib |
| One SDC per mode, as signed off | sdc/chimes_chip_MODE.sdc |
| Scan chain description and test-mode setup | scan/chimes_chip_chains.txt |
| Spare cells with their places and input ties | spares/chimes_chip_spares.txt |
| Production test program in STIL | stil/chimes_chip.stil |
| Checksums of the views | chimes_chip.sha256 |

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `chimes_chip` |
| tb/ | top-level testbench, reference model and unit benches |
| tests/ | scan, BIST, IDCODE and reset simulations of the final netlist, their fault copies, the SPI mutant, and production test (tests/production/: pattern generator, STIL check, fault simulator, test generator, untestable-fault prover and checker, vector player, chain-description check) |
| model/ | Murphi models of the voter and resync protocol |
| constraints/ | one SDC per mode (func, jtag, bist, shift, capture) |
| flow/ | floorplan, pad ring, grid, scan, placement, clock tree, routing, ECO, GDS and fill stages, and the hand-off views (flow/views/) |
| views/ | abstract and timing views of the supply supervisor |
| scripts/ | the project's own checks (floorplan, scan, pads, clocks, area, exceptions, TopMetal2 space, pad tables, estimate correlation) and the views' text formats |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, hand-off views, review table, protocol models |
| runs/ | run table, run records, sign-off figures and the layout picture |
| tools/ | tool commands, synthesis script, hooks and tool notes |
