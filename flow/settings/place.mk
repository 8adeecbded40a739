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

# The lowest memory row, above which the sinks form a subtree of their own
export RESET_TREE_STRIP_MACRO = u_core.u_cpu0.u_imem.u_macro

# Buffer that takes the toggle registers' loads other than their clock pads
export FORWARDED_LOAD_BUFFER   = sg13g2_buf_2

# ----------------------------------------------------------------------------
# SPI frame reset
# ----------------------------------------------------------------------------

# Delay cells at the root of the frame reset in this unit. Without them
# the clear that spi_cs_n starts at the spi_sck fall which loads the request
# registers can reach them inside their hold window at the fast corner. Two
# cells leave 0.91 ns there and 2.8 ns at the slow corner, and take little
# of the 22 ns recovery budget that the 18 ns input delay leaves.
export FRAME_RESET_UNIT        = u_core.u_host.u_spi_slave
export FRAME_RESET_DELAY_CELL  = sg13g2_dlygate4sd3_1
export FRAME_RESET_DELAY_CELLS = 2

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each group holds these cells, with one low and one high tie cell. The
# flop is clocked from the chip clock and joins a scan chain.
export SPARE_CELLS            = sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_sdfrbp_1
export SPARE_TIE_CELLS        = sg13g2_tielo sg13g2_tiehi

# Groups within half a pitch of the output register's column hold more
# muxes, NAND2 and inverters. Release 1.2's ECO used all of these there and
# built port gates from NOR2 and inverter pairs for want of muxes. Three
# groups of this mix give one mux for each port bit in reach of its
# register. A second low tie keeps each tie within 8 inputs.
export SPARE_EAST_CELLS       = sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nand2_1 \
                                sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_sdfrbp_1
export SPARE_PREFIX           = spare_
export SPARE_CLOCK_PORT       = clk

# Every cell must lie within the reach (um, straight line between centres)
# of a group's centre. Placement aims at the reach less the margin, which
# is kept for legalization. A square grid of 180 um leaves no point more
# than 127 um (180 / sqrt 2) from a node, inside the 130 um aimed at. On
# this floorplan that gives 103 groups on the grid and one more where the
# grid leaves a gap, 104 in all.
export SPARE_REACH            = 150
export SPARE_MARGIN           = 20
export SPARE_PITCH            = 180

# Largest distance (um) between a member's centre and its group's centre.
# Each legalization after the tree moves members again, the flop most,
# since it carries no dont-touch (43 um at most in run R10).
export SPARE_SPREAD           = 50

# Core regions that take the groups standing in them. The capture strips
# and the output column take none, so no group is placed there.
export SPARE_REGIONS          = u_cpu0 u_cpu1 u_cpu2
