# ============================================================================
# shift.sdc      Scan shift at 25 MHz on the clk pad
# ============================================================================

set chimes_mode shift
source constraints/chimes.tcl
