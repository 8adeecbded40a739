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

## Release 1.0

Release 1.0 is **not signed off**. Its whole sign-off run, R06, ended
**SIGNOFF OPEN**: 28 checks passed and one, electrical, failed on a single
item that stands in signoff/pending. The `tdo` pad sees the board's 10 pF
plus its own 0.25 pF, 10.25 pF at the slow corner and 10.24 pF at the
others, against the 10 pF top of its delay tables, in every mode. TDO
stays three-state for IEEE 1149.1, and every three-state and
bidirectional pad of the kit ends its tables at 10 pF, so no pad choice
removes the item. The timer extends the tables' last segment, which adds
0.042 ns of delay at the slow corner (doc/integration.rst, section 10).

Release 1.0 is the commit that carries this README. Its figures come from
the whole sign-off run R06, `make signoff` from a clean checkout of
commit 30944d3 (runs/r06_release.rst); the commits after it change
documents and run records only.

![Final layout](runs/chimes_layout.png)

The picture is the routed layout of run R06, with the supply straps
hidden.

## Targets

The table gives the targets of the statement of work against the figures
of run R06.

| Target | Limit | Measured, run R06 | Status |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 8.51 ns, setup in func, jtag, bist | met in every mode and corner, worst end 0.083 ns | closed |
| Hold, every mode and corner | 50 ps uncertainty | met, worst 0.026 ns (fast) | closed |
| Scan shift and capture on the clk pad | 40 ns | met | closed |
| Port budgets at the pins | the limits' input and output delays | sdc 49 of 49, slack 99 of 99 | closed |
| Release interval (bench) | at most 1 cycle | 1 | closed |
| Release latency (bench) | at most 7 cycles | 5 | closed |
| Reintegration (bench) | at most 2,000 cycles | 1,247 (largest) | closed |
| BIST from the TAP, final netlist | under 50,000 cycles, 12 pass bits | 5,152 cycles, 12 of 12 | closed |
| Scan chains | 8, lengths within 4 flops | 621 to 622 flops, 1 lockup latch | closed |
| Scan-only wire | under 7% of signal wire | 1.96% | closed |
| Hold cells | under 10% of cell area | 1.19% | closed |
| Utilization of the L core | 53% | 51.5% placed | closed |
| Memory-strip cut (floorplan) | 60% of its tracks | 59.6% (391 of 656) | closed |
| Static IR drop | 1.6% at the heavier of BIST and workload | 0.268% at the BIST run (44.05 mW) | closed |
| Die area (outline goal) | at most 7,802,236 um2 | 7,802,236 um2 | closed |
| Cells at synthesis | at most 66,000 | 32,869 | closed |
| Coverage | 90% of lines and branches | 96.4% and 94.1% | closed |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | closed |
| Crossings, equivalence, RTL, LVS, routing, antennas, gate simulation | no fault | pass | closed |
| DRC with seal ring and fill | no marker | 0 counted; Activ 36.84%, GatPoly 16.82%, no metal window under 25% | closed |
| Electrical: slew, capacitance, fanout | Liberty's limits | tdo pad 10.25 pF against its 10 pF tables | open |

The RTL is frozen with its outline (the specification, section 16): die
2,831 x 2,756 um, an L-shaped core in a 2,090 x 2,015 um rectangle with a
732 x 703 um notch at the north-east, and 3.70 mm2 of core.

## Open items and known weaknesses

Open, each in signoff/pending or the review table with its figure:

- The `tdo` pad load, above.
- Review finding H1: the scan chain that passes into the falling-edge
  `spi_sck` segment shifts 620 cycles for 621 flops, so one scan cell
  cannot be set or observed on its own.
- Review finding I1: `spi_miso` is a two-state pad, low while `spi_cs_n`
  is high, so the chip cannot share a MISO line with other slaves
  (doc/interface.rst, doc/integration.rst).

Noticed, and not checked further:

- The raw DRC output holds 1,942 M2.b and 388 NW.b1 markers where the
  SRAM rows of cores 0 and 1 abut, and 1,106 Pad.fR markers at the bond
  pads; sign-off counts none, since they lie in the kit's black boxes.
- The reset tree is a chain of up to 80 buffers built by slew repair, not
  a planned tree; recovery is met in every mode.
- The power of the March sequence alone was not measured (only the BIST
  run's average), and fill's coupling, up to 4.6% on the signal nets, is
  estimated but not extracted (runs/r05_fill.rst).
- The kit's Activ and GatPoly fill runs on a copy that holds the cells'
  extents, because on the whole GDS it passed 22.6 GB in 8 minutes.
- One mutant of 30 and one of 20 survive; both bars pass.

## Changes since the first full pass

The first full pass (runs R03 and R04) ended SIGNOFF FAIL on electrical
and drc. Since then:

- The flow's extraction takes the kit's via resistance (it had a tenth)
  and sign-off's corner factors on capacitance; its slack now reads within
  30 ps of sign-off's (runs/r05_flow_correlation.rst).
- The ECO stage repairs and reports all five modes at both corners, and
  repairs slew and load once with margin; the 302 fF pin of R04 is gone.
- The instruction SRAM's word select stands in its capture strip, so the
  memory-strip cut is 59.6% of its tracks, within the floorplan's 60%.
- The kit's filler makes the Activ, GatPoly and metal fill, and the
  project's fill closes the metal gaps it leaves (runs/r05_fill.rst).
- Power and IR drop take the BIST run's activity, the heavier of the two
  (runs/r05_power.rst).
- Timing exceptions are counted per mode and narrowed from 16,251 to 9,285
  excepted endpoints (runs/r05_exceptions.rst).
- Scan, BIST and reset simulations run on the final netlist and each is
  shown to fail on a planted fault (runs/r05_netlist_tests.rst).
- `make views` builds the hand-off views (doc/views.rst).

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
simulations of the final netlist) and then the whole sign-off;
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
