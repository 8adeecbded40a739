# ============================================================================
# eco.mk      Release 1.2 ECO: the spare groups it takes
# ============================================================================

# Groups are numbered as flow/spare_cells.tcl placed them. The output
# register's column at the east edge holds groups 15, 35, 47, 59, 71 and 83
# (group 3 lies south of port bit 0); 82 stands 170 um west of 83, and
# 75, 77, 79 and 69 lie on the way from the voter's fail_safe register.
export ECO_FAIL_SAFE_GROUPS = 75 77 79 69
export ECO_ROOT_GROUP       = 71
export ECO_FLOP_GROUP       = 83

# Buffer tree of safe_load_n: each group with the group that feeds it
export ECO_LOAD_TREE        = 71 root 59 71 47 59 35 47 15 35

# The buffer whose copy each group takes, and the groups that invert it
export ECO_NEAREST_BUFFER   = 15 15 35 35 47 47 59 59 71 71 82 71 83 71
export ECO_INVERTED_GROUPS  = 15 35 47 59 71 82 83

# Port bit, gate and group
export ECO_PORT_GATES       = 0 mux 15   1 nor 15   2 nand 35   3 nor 35 \
                              4 mux 35   5 nor 47   6 mux 47    7 nand 47 \
                              8 mux 59   9 nor 59   10 nor 71   11 mux 71 \
                              12 nor 83  13 nor 82  14 nand 82  15 mux 82

# Layers whose wires stay as release 1.1 drew them: the new nets keep off
# them and the nets with wires on them are held
export ECO_HELD_LAYERS      = TopMetal1
export ECO_SIGNAL_LAYERS    = Metal1-Metal5
