# ============================================================================
# scan.mk      Scan flop replacement
# ============================================================================

# The TAP and its registers are the test controller and stay unscanned
export SCAN_EXCLUDE      = u_core.u_tap.*
export SCAN_ENABLE_PORT  = scan_en
