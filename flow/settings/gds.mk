# ============================================================================
# gds.mk      GDS merge, seal ring and fill
# ============================================================================

# Macros without a layout of their own, drawn as the pins of their abstract
export BLACK_BOX_LEFS     = views/supply_supervisor.lef

# The seal ring takes the whole die (2831 x 2756 um), within the 70 um left
# outside the pads. The kit's script draws its width along y and its height
# along x, so the two are given swapped. In the die's own order the ring's
# east side lands on the east bond pads and shorts them all.
export SEAL_RING_WIDTH    = 2756
export SEAL_RING_HEIGHT   = 2831

# The kit's filler runs twice. Its Activ and GatPoly step reads every cell
# flat and passed 22 GB on this die, so it fills a copy that holds only the
# seal ring and the cells' extents (flow/fill.py). Its metal and TopMetal
# steps fill the merged GDS itself.
export ACTIV_FILL_OPTIONS = -rd no_metal -rd no_topmetal
export FILL_OPTIONS       = -rd no_activ

# Workers of the project's gap fill
export FILL_THREADS       = 4
