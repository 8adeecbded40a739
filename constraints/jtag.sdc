# ============================================================================
# jtag.sdc       JTAG access beside functional operation
# ============================================================================

set chimes_mode jtag
source constraints/chimes.tcl
