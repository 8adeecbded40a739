# ============================================================================
# place.mk      Global and detailed placement
# ============================================================================

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_SEED             = 1

# Setup repair before the clock tree aims this far past zero slack
export SETUP_SLACK_MARGIN     = 0.0
