# ============================================================================
# eco_finish.tcl      Release 1.2 database from the spliced DEF
# ============================================================================

source flow/corners.tcl
source flow/abstracts.tcl
read_def $::env(ECO_FINAL)/$::env(DESIGN_NAME).def
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/layer_rc.tcl

check_placement
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.rpt
write_db $::env(ECO_RESULTS)/6_eco.odb

extract_for_timing $::env(ECO_FINAL)/$::env(DESIGN_NAME).spef
