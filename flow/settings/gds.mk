# ============================================================================
# gds.mk      GDS merge, seal ring and metal fill
# ============================================================================

# Macros without a layout of their own, drawn as the pins of their abstract
export BLACK_BOX_LEFS    = views/supply_supervisor.lef

# The seal ring takes the whole die (2831 x 2756 um), within the 70 um left
# outside the pads. The kit's script draws its width along y and its height
# along x, so the two are given swapped. In the die's own order the ring's
# east side lands on the east bond pads and shorts them all.
export SEAL_RING_WIDTH   = 2756
export SEAL_RING_HEIGHT  = 2831

# Metal fill by the kit's script. Its Activ and GatPoly step runs for over
# half an hour on a die of this size, and is left out. flow/fill.py then
# draws that fill outside the cells, and metal fill where the kit's leaves
# the core's windows too sparse.
export FILL_OPTIONS      = -rd no_activ
