# ============================================================================
# floorplan.mk      Die, L-shaped core, pad ring and macro strips
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is a W x H rectangle less its north-east notch (0.35 W x 0.35 H).
# W = 2,090.40 um (4,355 sites) and H = 2,014.74 um (533 rows) are set by the
# two macro strips in the arms. The core edge lies about 370 um inside the
# die: 70 um seal ring, 70 um bond pad, 180 um pad cell and 50 um for the
# core ring. The die is a whole number of microns, so that the 1 um fillers
# close every pad row.
export PLACE_SITE        = CoreSite
export DIE_AREA          = 0 0 2831 2756
export CORE_AREA         = 370.08 370.44 2460.48 2385.18
export NOTCH_AREA        = 1728.96 1682.10 2460.48 2385.18

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_SIZE    = 70
export IO_BONDPAD_NAME    = bondpad_70x70
export IO_LENGTH          = 180
export IO_FILLER_CELLS    = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
export IO_CORNER_CELL     = sg13g2_Corner

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Memory strip, rows from south to north
export MEMORY_ROWS       = u_cpu0 u_cpu1 u_cpu2
export MEMORY_GAP        = 40
export MEMORY_CHANNEL    = 90

# Skew strip, pairs from south to north
export SKEW_PAIRS        = u_skew0 u_skew1 u_skew2
export SKEW_CHANNEL      = 60

# Least space between two macros, held between memory rows 0 and 1. Their
# NWells of different nets meet the shared edge, so NW.b1 (1.80 um) sets
# it, rounded up to a whole row (3.78 um) so that the halo and the capture
# strip below row 0 keep all their rows. scripts/macro_spacing.py derives
# it from the macros' layouts and the kit's rules.
export MACRO_SPACING     = 3.78

# Rows stop this far from every macro
export MACRO_PLACE_HALO  = 5 5

# Core regions in the elbow leave margins for the other units: west, east,
# south and north
export CORE_REGION_MARGINS = 150 200 120 150

# Registers on the SRAM outputs, kept in a strip of this depth (um) along
# the edge that holds the pins
export CAPTURE_REGISTERS     = read_data* load_data* port_data*
export CAPTURE_REGION_DEPTH  = 16

# Cells kept at the core's east edge, beside the output pads
export OUTPUT_REGISTER_CELLS = u_core.u_ports.u_output_register.*

# Supervisor, from the south-west corner of the notch
export SUPERVISOR_OFFSET = 20 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals use TopMetal1 only between the grid straps, to cross a macro strip
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1

# ----------------------------------------------------------------------------
# Targets held by the floorplan check
# ----------------------------------------------------------------------------

# The L is sized for 53% once the clock tree and repair are in. Placed cells
# come to 15 to 20% less, so a placement must lie within 8 points below.
export CORE_UTILIZATION      = 53
export CORE_UTILIZATION_ROOM = 8

# Nets that cross the lower memory row, as a share of the Metal2 and Metal4
# tracks in the routing openings
export STRIP_CUT_SHARE       = 60
