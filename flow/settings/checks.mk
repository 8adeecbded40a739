# ============================================================================
# checks.mk      Limits of the project's own layout checks
# ============================================================================

export SCAN_LENGTH_SPREAD   = 4
export SCAN_WIRE_SHARE      = 7
export HOLD_BUFFER_SHARE    = 10

# Pads per side: signals, core supplies and I/O supplies
export PADS_TOTAL           = 80
export PADS_WEST            = 25
export PADS_EAST            = 24
export PADS_SOUTH           = 19
export PADS_NORTH           = 12

# IDCODE version field of this release, and the most that a version tie may
# stand from its pair and from the nearest TAP cell, in um
export IDCODE_VERSION       = 0x5
export VERSION_TIE_REACH    = 20
