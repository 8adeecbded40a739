# ============================================================================
# gds.mk      GDS merge, seal ring and metal fill
# ============================================================================

# Macros without a layout of their own, drawn as the pins of their abstract
export BLACK_BOX_LEFS    = views/supply_supervisor.lef

# The seal ring takes the whole die, within the 70 um left outside the pads
export SEAL_RING_WIDTH   = 2831
export SEAL_RING_HEIGHT  = 2756

# Metal fill by the kit's script. Its Activ and GatPoly step runs for over
# half an hour on a die of this size, and is left out.
export FILL_OPTIONS      = -rd no_activ
