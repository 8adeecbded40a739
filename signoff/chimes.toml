# ============================================================================
# chimes.toml      Sign-off configuration of the Chimes-TMR chip
# ============================================================================

include  = ["signoff/chimes.limits.toml", "signoff/chimes_common.toml"]
design   = "design.json"
patience = 4

# The bench run whose activity gives power and the IR drop: the heavier of
# the three-core workload (40.4 mW) and the all-macro BIST run (44.1 mW),
# each measured with -D power_run=test=NAME (run R05)
[vars]
power_run = "test=bist"

[files]
synth = "build/flow/synth/chimes_chip.v"
def   = "build/flow/final/chimes_chip.def"
gds   = "build/flow/final/chimes_chip.gds"
