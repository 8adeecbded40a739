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

# Setup is repaired after the tree with a margin, because the read paths
# of cores 1 and 2 cross the memory rows and their routes come out longer
# than the placement estimate (one net at 2.4 times its direct length);
# without it the routed chip missed setup by up to 0.2 ns at the slow corner.
export SETUP_REPAIR_MARGIN   = 0.2

# Clock gates and registers of port registers on short branches, and the
# buffers added below each gate and ahead of each register's clock pin
export PORT_CLOCK_GATES      = u_core.u_ports.u_sample_gate.u_cell u_core.u_ports.g_slot*.u_slot_gate.u_cell
export PORT_CLOCK_STAGES     = 2
export PORT_CLOCK_REGISTERS  = u_core.u_host.u_registers.u_cs_n_sync.meta*
export PORT_CLOCK_REGISTER_STAGES = 1
export PORT_CLOCK_BUFFER     = sg13g2_buf_4
