# ============================================================================
# place.mk      Global and detailed placement
# ============================================================================

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_SEED             = 1

# Setup repair before the clock tree aims this far past zero slack
export SETUP_SLACK_MARGIN     = 0.0

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------

# The tree is built from the output of the reset's test-mode mux in this
# unit. A leaf buffer takes at most 8 RESET_B pins (Liberty's fanout limit
# on IHP) and every level above it splits its sinks alike, so that every
# sink sits the same number of stages down. An upper net reaches at most
# the radius (um) from its buffer to a load, about 2 mm of wire and 0.4 pF
# at the slow corner, a tenth of the buf_16 limit of 4.8 pF. A leaf carries
# up to 8 pins of 4.8 fF and its own wire, under a fifth of the buf_8
# limit. Weaker drivers pass these limits too, but repair's noise check
# then finds the longest nets open to a flip by switching neighbours
# (buf_8 at a radius of 1000 um, buf_4 on leaves reaching 630 um), and
# those nets are not repaired once the tree is built.
export RESET_TREE_UNIT        = u_core.u_reset_sync
export RESET_TREE_FANOUT      = 8
export RESET_TREE_BUFFER      = sg13g2_buf_16
export RESET_TREE_LEAF_BUFFER = sg13g2_buf_8
export RESET_TREE_RADIUS      = 600
