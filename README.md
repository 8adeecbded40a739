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

![Final layout](runs/chimes_layout.png)

The picture is the routed layout of run R04 (see runs/index.rst), with
the supply straps hidden.

## Status

The design is **not signed off**. The last whole sign-off run, R04,
passed every check but electrical and drc, whose misses (the tdo pad's
board load, one flop's load, and fill density) stand in signoff/pending
with their figures, together with the floorplan check's memory-strip
cut. The RTL is frozen. The table gives the targets of the statement of
work against the figures measured on that run's database.

| Target | Limit | Measured, run R04 | Status |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 8.51 ns, setup in func, jtag, bist | met in every mode and corner | closed |
| Hold, every mode, fast corner | 50 ps uncertainty | met in every mode and corner | closed |
| Scan shift and capture on the clk pad | 40 ns | met | closed |
| Port budgets at the pins | the limits' input and output delays | sdc 49 of 49, slack met | closed |
| Release interval (bench) | at most 1 cycle | 1.00 | closed |
| Release latency (bench) | at most 7 cycles | 5 | closed |
| Reintegration (bench) | at most 2,000 cycles | 1,247 (largest) | closed |
| BIST from the TAP, final netlist | under 50,000 cycles, 12 pass bits | 5,152 cycles, 12 of 12 | closed |
| Scan chains | 8, lengths within 4 flops | 621 to 622 flops, 1 lockup latch | closed |
| Scan-only wire | under 7% of signal wire | 2.13% | closed |
| Hold buffers | under 10% of cell area | 1.16% | closed |
| Utilization of the L core | 53% | 50.8% placed, 54% routed | closed |
| Static IR drop | 1.6% at the workload | 0.26% (VDD), 0.21% (VSS) | closed, BIST power not compared |
| Cells at synthesis | at most 66,000 | 32,869 | closed |
| Coverage | 90% of lines and branches | 93.9% and 91.5% | closed |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | closed |
| Crossings, equivalence, LVS, routing, antennas | no fault | pass | closed |
| Electrical: slew, capacitance, fanout | Liberty's limits | tdo pad 10.25 pF against its 10 pF tables; one flop 302 fF against 300 fF | open |
| DRC with seal ring and fill | no marker | 49 density markers: Activ 29.3%, GatPoly 12.3%, 37 metal windows under 25% | open |
| Memory-strip cut (floorplan) | 60% of its tracks | 64% | open |

The figures come from the whole sign-off run R04 (runs/r04_signoff_fixes.rst)
on the layout of commit 50db3cc with the GDS of commit 02c85fb; its
verdict was SIGNOFF FAIL with 27 checks passed and drc and electrical
failed, which now stand in signoff/pending. The RTL is frozen with its outline (the
specification, section 16): die 2,831 x 2,756 um, an L-shaped core in a
2,090 x 2,015 um rectangle with a 732 x 703 um notch at the north-east,
and 3.70 mm2 of core.

## Build and test

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks,
synthesis and layout through global placement with the constraint,
macro and supply checks of every mode, the equivalence proof of that
netlist against the RTL, the sign-off command's early checks on the
placed design, and a four-state reset simulation. `make gds` builds the
filled, sealed GDS, and `make signoff` rebuilds everything and runs the
whole sign-off. `make model` runs the protocol models (outside CI).
Point `build/` at a folder of your own first if it should live elsewhere
(for example `ln -s /var/cache/chimes/build build`).

The project needs the installed sign-off command `signoff`, the team's
synthesis, layout, simulation and equivalence tools, OpenROAD and KLayout
for pictures, the GDS merge and the sign-off decks, Verilator, rumur for
the models, the IHP SG13G2 kit under `$PDK_ROOT` and the ihp-sg13g2
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. tools/README.rst
names the versions and which tool runs each step.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `chimes_chip` |
| tb/ | top-level testbench, reference model and unit benches |
| model/ | Murphi models of the voter and resync protocol |
| constraints/ | one SDC per mode (func, jtag, bist, shift, capture) |
| flow/ | floorplan, pad ring, grid, scan, placement, clock tree, routing, ECO and GDS stages |
| views/ | abstract and timing views of the supply supervisor |
| scripts/ | the project's own layout checks (floorplan, scan, pads, clocks, area) |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, review table, protocol models |
| runs/ | run table, run records and the layout picture |
| tools/ | tool commands, synthesis script, hooks and tool notes |
