# ============================================================================
# eco.tcl      Repair of one mode on extracted wires of the routed chip
# ============================================================================

source flow/corners.tcl
read_db $::env(ECO_SOURCE).odb
set mode $::env(ECO_MODE)
read_sdc constraints/$mode.sdc
source flow/tdo_budget.tcl
set_propagated_clock [all_clocks]
source flow/layer_rc.tcl

# Hold into the SRAMs keeps the wider margin of the earlier stages
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] [get_pins *.u_macro/*CLK]

set_thread_count $::env(ROUTE_THREADS)
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer

# A lockup latch reads zero setup slack while it borrows, so setup is judged
# on the worst end that is no latch
proc setup_slack {corner} {
    foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port] && [string match sg13g2_dl* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        return [get_property $path slack]
    }
    return 1e9
}

proc report_mode {label} {
    global corners mode
    foreach corner $corners {
        set hold [worst_slack -min -corner $corner]
        puts [format "ECO %s %s %s: setup %.3f ns, hold %.3f ns" $label $mode $corner [setup_slack $corner] $hold]
    }
}

# Slew and load violations, less those that no repair can mend: the output
# pads' pins carry the board's load, which sign-off judges against their
# delay tables, and the timer reads the instruction SRAM's output limit as
# zero from its Liberty, which sign-off does not.
proc limit_violations {} {
    set file $::env(REPORTS_DIR)/5_4_eco_limits.rpt
    report_check_types -max_slew -max_capacitance -violators > $file
    set count 0
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] &&
            ![string match *u_pad*/pad $pin] && ![string match *u_macro/A_DOUT* $pin]} {
            incr count
        }
    }
    close $handle
    return $count
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each round extracts, then repairs what misses: slew and load, setup under
# its margin, and hold by a delay cell before every input under the hold
# margin, and routes the changes. Slew and load are repaired with the
# margins kept for sign-off in the first mode's first round, and later only
# where a limit is broken, because each call also buffers nets over the
# SRAMs, the reset tree's among them, and so lengthens their paths.
set first_mode [expr {$mode eq [lindex $::env(ECO_MODES) 0]}]
set count 0
for {set round 1} {$round <= $::env(ECO_ROUNDS) + 1} {incr round} {
    extract_for_timing $::env(RESULTS_DIR)/5_4_eco_$mode.spef
    report_mode "round $round"
    set setup_slack [tcl::mathfunc::min {*}[lmap corner $corners {setup_slack $corner}]]
    set misses [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 100000 -endpoint_path_count 1]
    set limits [limit_violations]
    set repair_limits [expr {$limits > 0 || ($first_mode && $round == 1)}]
    puts "ECO round $round $mode: $limits slew and load violations, [llength $misses] ends under the hold margin"
    if {$round > $::env(ECO_ROUNDS) || (!$repair_limits && $setup_slack >= $::env(ECO_SETUP_MARGIN) && ![llength $misses])} {
        break
    }

    global_route -start_incremental
    if {$repair_limits} {
        repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
    }
    if {$setup_slack < $::env(ECO_SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
    }
    foreach path_end $misses {
        set pin [get_property $path_end endpoint]
        if {[get_property $pin is_port]} {
            continue
        }
        insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins $pin \
            -buffer_name eco_hold_${mode}_$count -net_name eco_hold_net_${mode}_$count
        incr count
    }
    detailed_placement
    check_placement
    global_route -end_incremental

    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -or_seed              $::env(ROUTE_SEED) \
        -output_drc           $::env(REPORTS_DIR)/5_4_eco_${mode}_drc.rpt \
        -verbose 1
}
puts "ECO delay cells in $mode mode: $count"

write_db  $::env(ECO_TARGET).odb
write_def $::env(ECO_TARGET).def
