# ============================================================================
# detail_route.tcl      Detailed route on the global routes
# ============================================================================

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/5_2_global_route.odb
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/layer_rc.tcl
source flow/flow_timing.tcl

set_thread_count $::env(ROUTE_THREADS)

lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -or_seed              $::env(ROUTE_SEED) \
    -output_drc           $::env(REPORTS_DIR)/5_3_route_drc.rpt \
    -verbose 1

write_db  $::env(RESULTS_DIR)/5_3_detail_route.odb
write_def $::env(RESULTS_DIR)/5_3_detail_route.def
