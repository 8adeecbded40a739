# ============================================================================
# program_times.tcl      Scan capture ports at the program's tester times
# ============================================================================

source flow/corners.tcl
read_db $::env(TIMES_DATABASE)
read_sdc constraints/capture.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(TIMES_SPEF_[string toupper $corner])
}

# ----------------------------------------------------------------------------
# Program's scan timing set
# ----------------------------------------------------------------------------

set timing [dict create]
set handle [open $::env(TIMES_PROGRAM)]
set name ""
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    switch -- [lindex $words 0] {
        timing  { set name [lindex $words 1]; dict set timing $name period [lindex $words 2] }
        pulse   { foreach signal [lrange $words 1 end-2] { dict set timing $name pulse $signal [lrange $words end-1 end] } }
        nrz     { foreach signal [lrange $words 1 end-1] { dict set timing $name nrz $signal [lindex $words end] } }
        strobe  { dict set timing $name strobe [lindex $words 1] }
        V - R - segment { break }
    }
}
close $handle

set scan   [dict get $timing scan]
set period [dict get $scan period]
lassign [dict get $scan pulse clk] rise fall
if {[dict get $scan pulse spi_sck] ne [list $rise $fall]} {
    error "the program does not pulse clk and spi_sck together"
}
foreach clock {clk spi_sck} {
    if {[get_property [get_clocks $clock] period] != $period} {
        error "$clock has a period of [get_property [get_clocks $clock] period] ns in capture, the program $period ns"
    }
}

# Tester times counted from the clocks' rise, which the timer puts at 0.
# A strobe at s after the rise reads the value launched one rise earlier,
# so both output delays are the period less s.
proc after_rise {moment} {
    global rise period
    expr {fmod($moment - $rise + $period, $period)}
}
set output_delay [expr {$period - [after_rise [dict get $scan strobe]]}]
puts [format "program: period %s ns, clocks rise %s ns and fall %s ns, strobe %s ns" $period $rise $fall [dict get $scan strobe]]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

proc worst_path {corner delay ports direction} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -$direction $ports \
                   -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return {none -}
    }
    set path [lindex $paths 0]
    set pin [get_property $path [expr {$direction eq "from" ? "endpoint" : "startpoint"}]]
    list [format %.3f [get_property $path slack]] [get_full_name $pin]
}

set rows {}
proc add_rows {stage label ports direction} {
    global corners rows
    foreach corner $corners {
        foreach delay {max min} {
            lassign [worst_path $corner $delay $ports $direction] slack pin
            lappend rows [list $stage $label $corner [dict get {max setup min hold} $delay] $slack $pin]
        }
    }
}

set scan_ins [get_ports in_port*]
set strobed  [get_ports {out_port* out_valid in_clk out_clk spi_miso}]

# ----------------------------------------------------------------------------
# Capture as constrained
# ----------------------------------------------------------------------------

add_rows constraints spi_mosi [get_ports spi_mosi] from
add_rows constraints spi_cs_n [get_ports spi_cs_n] from
add_rows constraints in_port  $scan_ins from
add_rows constraints outputs  $strobed to

# ----------------------------------------------------------------------------
# Capture at the program's times
# ----------------------------------------------------------------------------

# Each input takes its own change time. A new input delay replaces the
# constraints' delays on the port, spi_sck's falling edge among them.
foreach port {spi_mosi spi_cs_n} {
    set delay [after_rise [dict get $scan nrz $port]]
    set_input_delay -clock spi_sck -max $delay [get_ports $port]
    set_input_delay -clock spi_sck -min $delay [get_ports $port]
    puts [format "program: %-8s changes %.3f ns after spi_sck rises" $port $delay]
}
foreach port [get_ports in_port*] {
    set delay [after_rise [dict get $scan nrz [get_full_name $port]]]
    set_input_delay -clock clk -max $delay $port
    set_input_delay -clock clk -min $delay $port
}
foreach clock {clk spi_sck} ports {{out_port* out_valid in_clk out_clk} spi_miso} {
    set_output_delay -clock $clock -max $output_delay [get_ports $ports]
    set_output_delay -clock $clock -min $output_delay [get_ports $ports]
}

# Capture mode gives scan_en the tester budget of 0 to 10 ns. Here it
# changes at the program's time and is timed to every flop and gate it
# reaches.
unset_case_analysis [get_ports scan_en]
set delay [after_rise [dict get $scan nrz scan_en]]
set_input_delay -clock clk -max $delay [get_ports scan_en]
set_input_delay -clock clk -min $delay [get_ports scan_en]
puts [format "program: scan_en  changes %.3f ns after clk rises" $delay]

add_rows program spi_mosi [get_ports spi_mosi] from
add_rows program spi_cs_n [get_ports spi_cs_n] from
add_rows program in_port  $scan_ins from
add_rows program scan_en  [get_ports scan_en] from
add_rows program outputs  $strobed to

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Every program row must meet its check. A hold row without a path is
# untimed by the constraints' own exceptions, a setup row without one fails.
set failures 0
set handle [open $::env(TIMES_REPORT) w]
puts $handle [format "%-12s %-9s %-5s %-6s %9s  %s" stage ports corner check slack "worst end"]
foreach row $rows {
    lassign $row stage label corner check slack pin
    if {$slack eq "none"} {
        set slack [expr {$check eq "hold" ? "untimed" : "none"}]
    }
    puts $handle [format "%-12s %-9s %-5s %-6s %9s  %s" $stage $label $corner $check $slack $pin]
    if {$stage eq "program" && ($slack eq "none" || ([string is double $slack] && $slack < 0))} {
        puts "PROGRAM TIMES FAIL: $label $corner $check slack $slack"
        incr failures
    }
}
close $handle

foreach corner $corners {
    foreach delay {max min} {
        report_checks -path_delay $delay -corner $corner -from [get_ports {spi_mosi spi_cs_n scan_en}] -format full_clock_expanded
    }
}

if {$failures} {
    exit 1
}
puts "PROGRAM TIMES PASS"
