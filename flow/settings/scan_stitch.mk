# ============================================================================
# scan_stitch.mk      Scan chains, lockup latches and scan outputs
# ============================================================================

export SCAN_CHAINS           = 8
export SCAN_INPUT_PORT       = in_port
export SCAN_OUTPUT_PORT      = out_port
export SCAN_OUTPUT_MUX       = u_core.u_scan_port_mux

# Clocks that the chains run on; the first carries most flops
export SCAN_CLOCKS           = clk spi_sck

# Lockup latch, open while its gate is low, with its reset tied off
export SCAN_LOCKUP_CELL      = sg13g2_dllrq_1
export SCAN_TIE_HIGH_CELL    = sg13g2_tiehi
export SCAN_MUX_CELL         = sg13g2_mux2_1

# First stages of the synchronizers, which may neither end a chain nor
# feed a lockup latch
export SCAN_SYNC_FIRST       = *.meta$$* *u_reset_sync.stages\[0\]*

# Improvement of each chain's order by reversing runs of up to this many
# flops, in as many passes
export SCAN_ORDER_WINDOW     = 40
export SCAN_ORDER_PASSES     = 6
