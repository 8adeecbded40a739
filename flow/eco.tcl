# ============================================================================
# eco.tcl      Setup and hold repair on extracted wires of the routed chip
# ============================================================================

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/5_3_detail_route.odb
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source flow/flow_timing.tcl

set_thread_count $::env(ROUTE_THREADS)
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer

# Each round repairs setup where it misses the margin, then slew and load,
# puts a delay cell before every input that misses hold on extracted wires,
# and routes the changes. The extraction reaches the timer only through SPEF.
set count 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(RESULTS_DIR)/5_4_eco.spef
    read_spef  $::env(RESULTS_DIR)/5_4_eco.spef
    set setup_slack [sta::worst_slack -max]
    set misses [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 100000 -endpoint_path_count 1]
    puts [format "ECO round %d: setup slack %.3f ns, %d ends under the hold margin" $round $setup_slack [llength $misses]]
    if {$setup_slack >= $::env(ROUTE_SETUP_MARGIN) && ![llength $misses]} {
        break
    }

    global_route -start_incremental
    if {$setup_slack < $::env(ROUTE_SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_cell_moves
    }
    repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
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
