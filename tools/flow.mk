# ============================================================================
# flow.mk      Tool commands of the flow: gatesyn, laypnr and openroad
# ============================================================================

SYNTH_TOOL  = gatesyn
PNR_TOOL    = laypnr
VIEW_TOOL   = openroad

# Synthesis: the script takes the output folder, then the RTL files
SYNTH_CMD   = $(SYNTH_TOOL) tools/synth.tcl

# Place and route: a stage script in batch
PNR_CMD     = $(PNR_TOOL) -exit

# The CI checks run under --no-guess, which stops at any constraint or
# object that the run has to drop or guess, such as a name in the SDC that
# matches nothing. Two messages pass, both about the supervisor's pins,
# which have no timing arcs by design: STA-9716 on its Liberty, and
# STA-3441 on the bounds that start or end on its pins.
PNR_CI_CMD  = PNR_HOOK=tools/hooks/ci_run.tcl $(PNR_TOOL) --no-guess --allow STA-9716 --allow STA-3441 -exit

# Pictures: the layout tool draws none, so the open viewer reads the DEF
VIEW_CMD    = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -exit

# laypnr's tree builder spends skew on timing unless -max_skew bounds it,
# an option that OpenROAD's builder lacks; flow/cts.tcl appends these words
export CTS_TOOL_OPTIONS = -max_skew $(CTS_MAX_SKEW)
