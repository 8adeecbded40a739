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

## Release 1.1

Release 1.1 is **not signed off**. Its whole sign-off run, R12, ended
**SIGNOFF OPEN**: 28 checks passed, and electrical failed on the one item
that stands in signoff/pending, as in release 1.0. The `tdo` pad sees the
board's 10 pF plus its own pin, whose rise capacitance the timer adds as a
pin of the net (0.2505, 0.2430 and 0.2369 pF at the slow, typical and fast
corners), against the 10 pF top of its delay tables. TDO stays three-state
for IEEE 1149.1, and every three-state and bidirectional pad of the kit
ends its tables at 10 pF (doc/integration.rst, section 11).

Release 1.1 is the commit that carries this README. Its figures come from
run R12, `make signoff SIGNOFF_OPTIONS=--record` from a clean checkout of
commit c60d0b4, restarted at the project's own checks from commit e26fd59
with every stage reused by its content key (runs/r12_release.rst). Commit
0390ed1 then made the bound of the in_port path into the spi_sck segment
wait for the stitched chains, for CI's early run. Its rebuild differs from
R12's database from the scan stitch on, and only sign-off's timing and
electrical checks were run on it (run R13: setup 0.111 ns, hold 0.031 ns,
tdo open as above). The later commits change documents and run records. Release 1.0 remains at
commit 44b3d13 (figures of run R06 on commit 30944d3), and a checkout of
that commit builds it.

![Final layout](runs/chimes_layout.png)

The picture is the routed layout of run R12, with the supply straps
hidden. runs/chimes_plan.png shows the macros, the core regions and the
notch at 2,000 pixels, and runs/chimes_strip.png the space between memory
rows 0 and 1 next to the gap between the instruction and data SRAMs.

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
of release 1.0 and release 1.1, each with the run that made it.

| Target | Limit | Release 1.0 | Release 1.1 | Status |
|---|---|---|---|---|
| Core clock, slow corner with 5% OCV | 8.51 ns, setup in func, jtag, bist | met, worst end that is no latch 0.083 ns (R06) | met, 0.135 ns (R12) | closed |
| Hold, every mode and corner | 50 ps uncertainty | met, 0.026 ns (R06) | met, 0.046 ns (R12) | closed |
| Scan shift and capture on the clk pad | 40 ns | met (R06) | met (R12) | closed |
| Port budgets at the pins | the limits' input and output delays | sdc 49 of 49, slack 99 of 99 (R06) | sdc 49 of 49, slack 99 of 99 (R12) | closed |
| Release interval (bench) | at most 1 cycle | 1 (R06) | 1 (R12) | closed |
| Release latency (bench) | at most 7 cycles | 5 (R06) | 5 (R12) | closed |
| Reintegration (bench) | at most 2,000 cycles | 1,050 (R06) | 1,050 (R12) | closed |
| BIST from the TAP, final netlist | under 50,000 cycles, 12 pass bits | 5,152 cycles, 12 of 12 (R06) | pass, 12 of 12 (R12) | closed |
| Scan chains | 8, lengths within 4 flops, one cycle a flop | 621 to 622 flops, chain 6 shifts 620 for 621 (R06) | 634 to 635 flops, each shifts once a flop (R12) | closed |
| Scan-only wire | under 7% of signal wire | 1.96% (R06) | 2.06% (R12) | closed |
| Hold cells | under 10% of cell area | 1.19% (R06) | 0.99% (R12) | closed |
| Utilization of the L core | 53% | 51.5% placed (R06) | 52.5% placed (R12) | closed |
| Memory-strip cut, detailed placement | 60% of its tracks | 59.6%, 391 of 656 (R06) | 59.6%, 391 of 656 (R12); 62% at global placement | closed, global open |
| Space between macros | the largest space rule at their edges | rows 0 and 1 abut (R06) | at least 3.78 um, no raw DRC marker in a gap (R12) | closed |
| Static IR drop | 1.6% at the heavier of BIST and workload | 0.268%, 44.05 mW (R06) | 0.306%, 45.08 mW (R12) | closed |
| Die area (outline goal) | at most 7,802,236 um2 | 7,802,236 um2 (R06) | 7,802,236 um2 (R12) | closed |
| Cells at synthesis | at most 66,000 | 32,869 (R06) | 32,950 (R12) | closed |
| Coverage | 90% of lines and branches | 96.4% and 94.1% (R06) | 96.4% and 94.1% (R12) | closed |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 (R06) | 29 of 30, 19 of 20 (R12) | closed |
| Crossings, equivalence, RTL, LVS, routing, antennas, gate simulation | no fault | pass (R06) | pass (R12) | closed |
| DRC with seal ring and fill | no marker | 0 counted (R06) | 0 counted, Activ 36.92% (R12) | closed |
| Electrical: slew, capacitance, fanout | Liberty's limits | tdo pad 10.25 pF (R06) | tdo pad 10.25 pF (R12) | open |

Setup is given as the worst end that is no latch. Sign-off's own figure,
setup_slack_ns, was 0 in release 1.0 at the scan lockup latch, which borrowed time, and is the worst end, 0.135 ns, in release 1.1, where no latch borrows. Reintegration is the bench's figure of the
sign-off run. The unit testbench of the voter group gave 1,247 cycles as
its largest in run R03, at staggers of 0 and 200, and that figure was the
one in the release 1.0 table.

The RTL is frozen with its outline (the specification, section 16): die
2,831 x 2,756 um, an L-shaped core in a 2,090 x 2,015 um rectangle with a
732 x 703 um notch at the north-east, and 3.70 mm2 of core. The version
field of IDCODE is the one change after freeze, with its reason.

## Open items and known weaknesses

Open, each in signoff/pending or the review table with its figure:

- The `tdo` pad load, above.
- The memory-strip cut at global placement, the stage that CI checks: 409
  nets on 656 tracks (62%). Detailed placement, where the floorplan
  target is held, meets it in run R12 with 391 nets (59.6%). The synthesis
  after the version-field change places differently, and two attempts to
  cut the count at global placement did not help (signoff/pending).
- Review finding I1: `spi_miso` is a two-state pad, low while `spi_cs_n`
  is high, so the chip cannot share a MISO line with other slaves
  (doc/interface.rst, doc/integration.rst).

Noticed, and not checked further:

- The raw DRC output of R12 has no marker in any macro gap; its 1,106
  Pad.fR markers are the kit's recommended exit length at the bond pads,
  where the kit's pad cells meet them (runs/r12_release.rst).
- No metal-only change was made with a spare cell. The version field's
  procedure was tried once, on a trial database (run R08).
- The scan simulations have no delays, and no capture cycle is simulated.
- The power of the March sequence alone was not measured (only the BIST
  run's average), and fill's coupling, up to 4.6% on the signal nets, is
  estimated but not extracted (runs/r05_fill.rst).
- The kit's Activ and GatPoly fill runs on a copy that holds the cells'
  extents, because on the whole GDS it passed 22.6 GB in 8 minutes.
- One mutant of 30 and one of 20 survive; both bars pass.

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

It runs the sign-off command's lock, design, bench and mutant checks,
synthesis and layout through global placement with the constraint,
macro and supply checks of every mode, the equivalence proof of that
netlist against the RTL, the sign-off command's early checks on the
placed design, and a four-state reset simulation of the RTL.

`make gds` builds the filled, sealed GDS. `make signoff` rebuilds
everything, runs the project's own checks (floorplan, scan chains, pads,
clocks, area, timing exceptions, four-state reset, scan and BIST
simulations of the final netlist, the reset tree, the version ties, the
spare cells and the IDCODE read of the final netlist) and then the whole
sign-off;
`SIGNOFF_OPTIONS=--record` renews runs/signoff.csv. `make views` writes
the hand-off views from the final database. `make model` runs the
protocol models (outside CI). Point `build/` at a folder of your own first
if it should live elsewhere (for example `ln -s /var/cache/chimes/build
build`).

The project needs the installed sign-off command `signoff`, the team's
synthesis, layout, simulation and equivalence tools, OpenROAD and KLayout
for pictures, the GDS merge, fill and the sign-off decks, Verilator,
rumur for the models, the IHP SG13G2 kit under `$PDK_ROOT` and the
ihp-sg13g2 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
tools/README.rst names the versions and which tool runs each step.

## Hand-off views

`make views` writes these into build/views/ from the final database
(doc/views.rst says how each is made and checked):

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
| Checksums of the views | chimes_chip.sha256 |

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `chimes_chip` |
| tb/ | top-level testbench, reference model and unit benches |
| tests/ | scan, BIST and reset simulations of the final netlist, and their fault copies |
| model/ | Murphi models of the voter and resync protocol |
| constraints/ | one SDC per mode (func, jtag, bist, shift, capture) |
| flow/ | floorplan, pad ring, grid, scan, placement, clock tree, routing, ECO, GDS and fill stages, and the hand-off views (flow/views/) |
| views/ | abstract and timing views of the supply supervisor |
| scripts/ | the project's own checks (floorplan, scan, pads, clocks, area, exceptions, pad tables, estimate correlation) and the views' text formats |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, hand-off views, review table, protocol models |
| runs/ | run table, run records, sign-off figures and the layout picture |
| tools/ | tool commands, synthesis script, hooks and tool notes |
