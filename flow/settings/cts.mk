# ============================================================================
# cts.mk      Clock tree, timing and hold repair
# ============================================================================

# The Liberty fanout limit of 8 holds in the tree as well. The tree builder
# spaces its own buffers: a distance of 160 um strung repeaters on every
# trunk and gave 18 levels and 1.7 ns of skew.
export CTS_CLUSTER_SIZE      = 8
export CTS_MAX_SKEW          = 0.15

# Tree levels by which the SRAM clock pins stand above their own leaf, and
# the buffer that drives each SRAM's clock pins from there
export SRAM_CLOCK_LEVELS     = 2
export SRAM_CLOCK_BUFFER     = sg13g2_buf_8

# Hold repair at both corners. The SRAM inputs take an extra hold
# uncertainty in the flow alone, in place of a wider margin everywhere.
export HOLD_SLACK_MARGIN     = 0.03
export SRAM_HOLD_MARGIN      = 0.1
export SETUP_REPAIR_MARGIN   = 0.0
