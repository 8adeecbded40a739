# ============================================================================
# capture.sdc    Scan capture at 25 MHz on the clk pad
# ============================================================================

set chimes_mode capture
source constraints/chimes.tcl
