# ============================================================================
# eco.tcl      Hold repair on extracted wires of the routed chip
# ============================================================================

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/5_3_detail_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
source flow/flow_timing.tcl

set_thread_count $::env(ROUTE_THREADS)
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer

# Each round puts a delay cell before every input that misses hold on
# extracted wires, and routes the changes. The extraction reaches the timer
# only through SPEF.
set count 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(RESULTS_DIR)/5_4_eco.spef
    read_spef  $::env(RESULTS_DIR)/5_4_eco.spef
    set misses [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 100000 -endpoint_path_count 1]
    puts "ECO round $round: [llength $misses] ends under the hold margin"
    if {![llength $misses]} {
        break
    }

    global_route -start_incremental
    foreach path_end $misses {
        set pin [get_property $path_end endpoint]
        if {[get_property $pin is_port]} {
            continue
        }
        insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins $pin \
            -buffer_name eco_hold_$count -net_name eco_hold_net_$count
        incr count
    }
    detailed_placement
    check_placement
    global_route -end_incremental

    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -or_seed              $::env(ROUTE_SEED) \
        -output_drc           $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
        -verbose 1
}
puts "ECO delay cells: $count"

write_db  $::env(RESULTS_DIR)/5_4_eco.odb
write_def $::env(RESULTS_DIR)/5_4_eco.def
