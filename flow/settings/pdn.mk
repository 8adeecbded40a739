# ============================================================================
# pdn.mk      Core ring, straps and macro stripes
# ============================================================================

# Ring on TopMetal1 and TopMetal2 round the core, fed by the core supply pads.
# Spacing by layer: TopMetal2 keeps 5 um beside lines wider than 5 um over a
# run of more than 50 um (the kit's rule TM2.bR).
export PDN_RING_WIDTH     = 10.0
export PDN_RING_SPACING   = 4.0 5.0
export PDN_RING_OFFSET    = 8.0

# Straps: TopMetal1 vertical, TopMetal2 horizontal. Signals cross the macro
# strips on TopMetal1 between them.
export PDN_STRAP_WIDTH    = 4.0
export PDN_STRAP_PITCH    = 75.6
export PDN_STRAP_OFFSET   = 13.6

# Metal1 followpins on the rows
export PDN_FOLLOWPIN_WIDTH = 0.44

# Metal5 stripes over every SRAM and the supervisor cross their Metal4 pins
export PDN_MACRO_WIDTH    = 2.0
export PDN_MACRO_PITCH    = 20.0
export PDN_MACRO_OFFSET   = 5.0
