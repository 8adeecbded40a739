# ============================================================================
# chimes_eco1.limits.toml      Chimes-TMR release 1.2 ECO limits
# ============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 66000                      # ceiling: twice the planned 33,000 instances

[limits]
ir_drop_pct = 1.6                  # 2% per rail at 1.25 x the heavier workload; static drop scales with current

[routing]
top_layer        = "TopMetal2"     # Metal1 to TopMetal2
top_supply_layer = "TopMetal2"

[decks]
density = true                     # the chip is filled

# ----------------------------------------------------------------------------
# Clocks: 117.5 MHz core, 25 MHz scan on the clk pad, 25 MHz SCK, 20 MHz TCK
# Setup uncertainty is 3% of each clock's own period, hold 50 ps.
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "jtag", "bist"]
period_ns      = 8.5106
uncertainty_ns = [0.05, 0.2553]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = ["out_clk"]
modes          = ["func", "jtag", "bist"]
period_ns      = 17.0212
uncertainty_ns = [0.05, 0.5106]

[[timing.clock]]
name           = ["out_clk"]
modes          = ["shift", "capture"]
period_ns      = 80.0
uncertainty_ns = [0.05, 2.4]

[[timing.clock]]
name           = ["in_clk"]
modes          = ["func", "jtag", "bist"]
period_ns      = 34.0425
uncertainty_ns = [0.05, 1.0213]

[[timing.clock]]
name           = ["in_clk"]
modes          = ["shift", "capture"]
period_ns      = 160.0
uncertainty_ns = [0.05, 4.8]

[[timing.clock]]
name           = ["spi_sck"]
modes          = ["func", "jtag", "bist", "shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = ["tck"]
modes          = ["func", "jtag", "bist", "shift", "capture"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# ----------------------------------------------------------------------------
# Board budgets at the pins
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["in_port"]
modes    = ["func", "jtag", "bist"]
input_ns = [0.0, 15.0]

[[timing.port]]
name      = ["out_port", "out_valid"]
modes     = ["func", "jtag", "bist"]
output_ns = [0.0, 7.0]

[[timing.port]]
name     = ["spi_cs_n", "spi_mosi"]
modes    = ["func", "jtag", "bist", "shift", "capture"]
input_ns = [0.0, 18.0]

[[timing.port]]
name      = ["spi_miso"]
modes     = ["func", "jtag", "bist", "shift", "capture"]
output_ns = [0.0, 20.0]

[[timing.port]]
name     = ["tdi", "tms"]
modes    = ["func", "jtag", "bist", "shift", "capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = ["tdo"]
modes     = ["func", "jtag", "bist", "shift", "capture"]
output_ns = [0.0, 20.0]

# Tester budgets at 25 MHz: scan data on the shared port pins, scan_en
[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every output drives the board's 10 pF
[[timing.port]]
name    = ["*"]
load_ff = 10000

# ----------------------------------------------------------------------------
# Figures that the testbench prints
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_release_interval_cycles"    # one release per cycle, sustained
max    = 1.0

[[goal]]
figure = "bench_max_release_latency_cycles" # third entry written to out_port pins
max    = 7

[[goal]]
figure = "bench_max_reintegration_cycles"   # at one store per two cycles
max    = 2000

[[goal]]
figure = "bench_max_bist_cycles"            # under 50,000 cycles
max    = 49999

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# Die 2,831 x 2,756 um around the L-shaped core at 53% utilization
[[goal]]
figure = "die_area_um2"
max    = 7802236
