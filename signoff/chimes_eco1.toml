# ============================================================================
# chimes_eco1.toml      Sign-off configuration of release 1.2's ECO
# ============================================================================

include  = ["signoff/chimes_eco1.limits.toml", "signoff/chimes_common.toml"]
design   = "eco/design.json"
patience = 4

[vars]
power_run = "test=bist"

# The netlist is the patched RTL's synthesis; the layout is release 1.1's
# routed database with spare cells reconnected
[files]
synth = "build/eco1/synth/chimes_chip.v"
def   = "build/eco1/final/chimes_chip.def"
gds   = "build/eco1/final/chimes_chip.gds"

# ----------------------------------------------------------------------------
# Metal-only change against release 1.1
# ----------------------------------------------------------------------------

# TopMetal1 carries signals across the memory strips in release 1.1. The
# ECO routes below it and holds every net with wires on it, so TopMetal1
# and TopVia1 stay with the grid's top layers
[frozen]
start  = "build/flow/final/chimes_chip.def"
keep   = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
