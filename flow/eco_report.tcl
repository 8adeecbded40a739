# ============================================================================
# eco_report.tcl      Slack of one mode on the repaired chip
# ============================================================================

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
set mode $::env(ECO_MODE)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source flow/layer_rc.tcl
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] [get_pins *.u_macro/*CLK]

# The last mode's extraction holds the final wires
foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$::env(ECO_LAST_MODE)_$corner.spef
}

foreach corner $corners {
    set setup [find_timing_paths -path_delay max -corner $corner -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
    set worst 1e9
    foreach path $setup {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port] || ![string match sg13g2_dl* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set worst [get_property $path slack]
            break
        }
    }
    puts [format "%-8s %-5s setup %7.3f ns  hold %7.3f ns" $mode $corner $worst [worst_slack -min -corner $corner]]
}
