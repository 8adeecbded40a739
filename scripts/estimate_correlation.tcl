# ============================================================================
# estimate_correlation.tcl      Endpoint slack on estimates or extraction
# ============================================================================

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/$::env(CORRELATION_STAGE).odb
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/layer_rc.tcl
source flow/flow_timing.tcl

if {$::env(CORRELATION_STAGE) eq "5_2_global_route"} {
    estimate_parasitics -global_routing
} else {
    extract_for_timing $::env(REPORTS_DIR)/correlation_$::env(CORRELATION_STAGE).spef
}

# The worst setup ends at the slow corner, one path each
set handle [open $::env(CORRELATION_OUT) w]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    puts $handle [format "%s %.4f" [get_full_name $pin] [get_property $path slack]]
}
close $handle
