# ============================================================================
# route.mk      Global and detailed routing, antennas and fill cells
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Capacity kept back per layer. Metal2 carries most pin access, so the
# router finds it crowded sooner.
export GRT_ADJUSTMENT_METAL2    = 0.65
export GRT_ADJUSTMENT_METAL3    = 0.5
export GRT_ADJUSTMENT_UPPER     = 0.15

export SIGNAL_LAYERS            = Metal1-TopMetal1
export CLOCK_LAYERS             = Metal2-Metal5

# Setup repair on the global routes aims this far past zero slack. Of the
# 1,640 worst ends, the routed and extracted design read a median 0.13 ns
# better than the global routes, and 5% of them 0.11 ns or more worse
# (scripts/estimate_correlation.tcl, run R05).
export ROUTE_SETUP_MARGIN       = 0.11

# Slew and load repair on the global routes and in the ECO keeps these
# shares (%) of each limit in hand, for sign-off's extraction
export REPAIR_SLEW_MARGIN       = 15
export REPAIR_CAP_MARGIN        = 10

# Delay cells behind each scan input pad. In test mode the tester's data at
# in_port holds for no time after the clock edge at the clk pad, while the
# chain heads clock about 1.0 ns later on the tree at the fast corner. Five
# cells give 1.18 ns there and leave 0.41 ns of hold slack (run R05).
export SCAN_INPUT_DELAY_CELL    = sg13g2_dlygate4sd3_1
export SCAN_INPUT_DELAY_CELLS   = 5

# Diodes beside every SRAM input, since the SRAM abstracts carry no antenna
# values
export ANTENNA_CELL             = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN     = 30

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

export ROUTE_THREADS            = 8
export ROUTE_SEED               = 0

# Fill cells alone: decap cells break rule M1.b
export FILL_CELLS               = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The routed database that the fill cells go into: 5_3_detail_route, or
# 5_4_eco after the rounds of repair on extracted wires
export FINISH_SOURCE            = 5_4_eco

# Each mode in turn, the functional one last so that its setup repair sees
# every delay cell of the others
export ECO_MODES                = shift capture bist jtag func
export ECO_ROUNDS               = 3
export ECO_SETUP_MARGIN         = 0.05
export ECO_HOLD_MARGIN          = 0.03
export ECO_DELAY_CELL           = sg13g2_dlygate4sd1_1
