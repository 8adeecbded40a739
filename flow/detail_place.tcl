# ============================================================================
# detail_place.tcl      Repair and legal placement
# ============================================================================

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/4_1_global_place.odb
read_sdc constraints/func.sdc
source flow/tdo_budget.tcl
source flow/layer_rc.tcl
source flow/forwarded_clocks.tcl
source flow/forwarded_registers.tcl
source flow/reset_tree.tcl
source flow/frame_reset.tcl
source flow/sram_drivers.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
release_sram_drivers 1

detailed_placement
improve_placement
check_placement

write_db  $::env(RESULTS_DIR)/4_2_detail_place.odb
write_def $::env(RESULTS_DIR)/4_2_detail_place.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_place.rpt
report_wns                                                     > $report
report_tns                                                    >> $report
report_design_area                                            >> $report
report_checks -path_delay max -group_path_count 3 -format end >> $report
report_checks -path_delay min -group_path_count 3 -format end >> $report
report_checks -path_delay max -group_path_count 1             >> $report
