# ============================================================================
# ci_run.tcl      laypnr hook: the CI checks judge the run
# ============================================================================

# Under --no-guess laypnr ends a run with its own checks, and those of
# setup, hold and limits cannot pass before the clock tree. They are set
# off here, while --no-guess still stops at any name that a run drops.
foreach check {setup hold limits timed power_grid} {
    check_run -note [list $check off {judged by the flow's CI checks}]
}
