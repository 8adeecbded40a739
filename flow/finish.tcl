# ============================================================================
# finish.tcl      Fill cells, antenna check and the final DEF
# ============================================================================

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/$::env(FINISH_SOURCE).odb
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/layer_rc.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

check_antennas -report_file $::env(REPORTS_DIR)/6_antennas.rpt

write_db  $::env(RESULTS_DIR)/6_finish.odb
write_def $::env(RESULTS_DIR)/6_finish.def

file mkdir $::env(FINAL_DIR)
write_def     $::env(FINAL_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(FINAL_DIR)/$::env(DESIGN_NAME).v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The extraction reaches the timer only through SPEF, one copy a corner
extract_for_timing $::env(FINAL_DIR)/$::env(DESIGN_NAME).spef
set report $::env(REPORTS_DIR)/6_finish.rpt
report_wns                                                                   > $report
report_tns                                                                  >> $report
report_worst_slack -min                                                     >> $report
report_design_area                                                          >> $report
report_clock_skew                                                           >> $report
report_checks -path_delay max -group_path_count 3 -format end               >> $report
report_checks -path_delay min -group_path_count 3 -format end               >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 1                           >> $report
