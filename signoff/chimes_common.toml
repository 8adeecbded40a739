# ============================================================================
# chimes_common.toml      Corners, macros, modes and crossings of both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Corners: the kit's, with the I/O cells' views at the same conditions
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
rc        = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
rc        = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
rc        = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Platform: the kit's cells with its I/O cells and bond pad added
# ----------------------------------------------------------------------------

[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Analog black box in the notch: abstract, timing views and model are the team's
[[macro]]
name  = "supply_supervisor"
lef   = "views/supply_supervisor.lef"
lib   = { slow = "views/supply_supervisor_slow_1p08V_125C.lib", typical = "views/supply_supervisor_typ_1p20V_25C.lib", fast = "views/supply_supervisor_fast_1p32V_m40C.lib" }
model = ["tb/models/supply_supervisor_model.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "jtag"
sdc  = ["constraints/jtag.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The flops are swapped for scan flops after the floorplan and stitched
# after placement, and the chain ends replace the RTL's tied-low scan
# outputs on out_port[7:0]. The netlists therefore differ from the RTL in
# test mode only, which the TAP's test_mode register selects. A hold can
# name only input pins, so the TAP is held in reset, which keeps test_mode
# low; the project's own equivalence run compares the TAP itself.
[[inserted]]
hold   = { scan_en = 0, trst_n = 0 }
stage  = "layout"
reason = "scan flops and chains are added in layout; with scan_en low and the TAP in reset, test_mode is low and the chip is in functional operation"

# ----------------------------------------------------------------------------
# Clock-domain crossings and asynchronous inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
to     = ["u_core.u_host.u_registers.u_cs_n_sync.meta"]
reason = "the clk domain holds the SPI slave in reset after a chip reset until it has seen spi_cs_n high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_host.u_spi_slave.request_toggle", "u_core.u_host.u_registers.reply_toggle", "u_core.u_tap.bist_start_toggle", "u_core.u_bist.done"]
reason = "request and reply toggles between spi_sck and clk, the BIST start toggle from tck and the BIST done level to tck"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_host.u_spi_slave.request_write", "u_core.u_host.u_spi_slave.request_address", "u_core.u_host.u_spi_slave.request_data"]
reason = "the SPI request word is held until the clk domain has taken it on its synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_host.u_registers.reply_data"]
reason = "the read reply is held until the SPI slave has taken it on its synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_bist.pass"]
reason = "the pass bits are static while the synchronized done level is high"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_reset_sync.stages"]
modes  = ["func", "jtag", "bist"]
reason = "the chip reset pin enters the reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_supervisor.por_n", "trst_n"]
modes  = ["func", "jtag", "bist"]
reason = "por_n joins rst_n ahead of the reset synchronizer; trst_n and por_n reset the TAP asynchronously as IEEE 1149.1 allows, released with TMS high so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "other"
from   = ["u_core.u_host.u_registers.spi_enable", "u_core.u_reset_sync.stages[1]"]
modes  = ["func", "jtag", "bist"]
reason = "the spi_sck domain's resets: spi_enable rises only while spi_cs_n is high, so the frame logic leaves reset when spi_cs_n falls with spi_sck idle; the chip reset clears the held request, which no spi_sck edge loads while the frame logic is in reset"

[[crossing]]
scheme = "other"
from   = ["rst_n", "trst_n", "u_supervisor.por_n"]
modes  = ["capture"]
reason = "in test mode the flops' asynchronous resets come straight from rst_n for the tester"

# Every scan chain ends on a clk flop, and the spi_sck segment's lockup
# latches feed scan inputs alone, so the chains add no crossing in capture
# mode

# ----------------------------------------------------------------------------
# Board loads on the output pads
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["g_out_port*/pad", "u_pad_out_valid/pad", "u_pad_out_clk/pad", "u_pad_in_clk/pad", "u_pad_spi_miso/pad", "u_pad_fault_n/pad", "u_pad_tdo/pad"]
reason = "the board's 10 pF lies above the output pads' Liberty limit of 2.1 to 6.5 pF and 1.2 ns, and inside their delay tables, which reach 15 pF"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Two latches stand in the chain that starts with the spi_sck segment: one
# between its falling-edge and rising-edge flops, one where it passes from
# spi_sck into the clk flops
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches on the launching flop's clock: one holds the last falling-edge spi_sck bit until the rising edge, one holds the spi_sck bit across the clk edge where the chain passes into the clk flops"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "$power_run"
