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

# Setup repair on the global routes and in the ECO aims this far past zero
# slack, which covers sign-off's extraction at the slow corner
export ROUTE_SETUP_MARGIN       = 0.45

# Slew and load repair on the global routes and in the ECO keeps these
# shares (%) of each limit in hand, for sign-off's extraction
export REPAIR_SLEW_MARGIN       = 15
export REPAIR_CAP_MARGIN        = 10

# Delay cells behind each scan input pad, for hold in test mode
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
# 5_4_eco after rounds of hold repair on extracted wires
export FINISH_SOURCE            = 5_4_eco
export ECO_HOLD_MARGIN          = 0.03
export ECO_ROUNDS               = 3
export ECO_DELAY_CELL           = sg13g2_dlygate4sd1_1
