# ============================================================================
# eco_safe_report.tcl      Slack of one mode before or after the ECO
# ============================================================================

source flow/corners.tcl
read_db $::env(ECO_REPORT_DB)
set mode $::env(ECO_MODE)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source flow/layer_rc.tcl
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] [get_pins *.u_macro/*CLK]
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_REPORT_SPEF)_$corner.spef
}

# Worst ends, with lockup latches left out as in the flow's own reports
proc worst_setup {corner pins} {
    set paths [find_timing_paths -path_delay max -corner $corner -to $pins -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port] || ![string match sg13g2_dl* [get_property [get_cells -of_objects $pin] ref_name]]} {
            return [get_property $path slack]
        }
    }
    return 1e9
}

proc worst_hold {corner pins} {
    set paths [find_timing_paths -path_delay min -corner $corner -to $pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return 1e9
    }
    get_property [lindex $paths 0] slack
}

# The output register's flops, and the spare flop that the ECO takes
set port_pins [get_pins -quiet {u_core.u_ports.u_output_register.out_*/D spare_*_sdfrbp_0/D}]
set all_pins  [all_registers -data_pins]
foreach corner $corners {
    puts [format "%-8s %-5s all   setup %7.3f ns  hold %7.3f ns" $mode $corner \
        [worst_setup $corner $all_pins] [worst_hold $corner $all_pins]]
    puts [format "%-8s %-5s port  setup %7.3f ns  hold %7.3f ns" $mode $corner \
        [worst_setup $corner $port_pins] [worst_hold $corner $port_pins]]
}
if {$mode eq "func"} {
    foreach corner $corners {
        report_checks -path_delay max -corner $corner -to $port_pins -format full_clock_expanded -fields {slew cap fanout}
        report_checks -path_delay min -corner $corner -to $port_pins
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
