# ============================================================================
# path_checks.tcl      Paths that compare the timing model with the chip
# ============================================================================

proc path_report {args} {
    with_output_to_variable report {report_checks {*}$args -digits 4}
    return $report
}

proc report_number {report pattern} {
    if {![regexp "(\[-0-9.\]+)\\s+$pattern" $report -> value]} {
        error "no '$pattern' in the timing report"
    }
    return $value
}

# Delay from the launching clock edge at its port to the output port
proc clock_to_output {port delay_type} {
    set report [path_report -to [get_ports $port] -path_delay $delay_type]
    expr {[report_number $report "data arrival time"] - [report_number $report {clock \S+ \((rise|fall) edge\)}]}
}

proc setup_slack {port} {
    report_number [path_report -from [get_ports $port] -path_delay max] slack
}

# Name, measure, and the arguments of the measure
set path_checks {
    out_port_max  clock_to_output {out_port[0] max}
    out_port_min  clock_to_output {out_port[0] min}
    spi_miso_max  clock_to_output {spi_miso max}
    spi_mosi      setup_slack     {spi_mosi}
}

proc measure_paths {file_name} {
    global path_checks
    set file [open $file_name w]
    foreach {name measure arguments} $path_checks {
        puts $file [format "%-14s %.4f" $name [$measure {*}$arguments]]
    }
    close $file
}
