# ============================================================================
# check_clocks.tcl      Clock insertion delay and skew per clock and mode
# ============================================================================

source flow/abstracts.tcl
read_def $::env(ROUTED_DEF)
source flow/corners.tcl

read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
source flow/layer_rc.tcl

# The extraction reaches the timer only through SPEF
define_process_corner -ext_model_index 0 X
extract_for_timing $::env(REPORTS_DIR)/check_clocks_$::env(MODE)_$::env(TIMING_CORNERS).spef

set failed 0

# Open items of this check stand in signoff/pending as
# clocks.MODE.CORNER.CLOCK. A listed clock that passes must leave the list.
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^clocks\.(\S+)} $line -> item]} {
            lappend pending $item
        }
    }
    close $handle
}

# Registers whose data comes from an input or goes to an output. In capture
# mode rst_n reaches every flop's reset under a bound, and those reset pins
# carry no data. In func, jtag and bist scan_en holds every scan input
# unselected, so the scan inputs of the chain heads, which in_port reaches,
# carry no port data there either.
set scan_inputs_used [expr {$::env(MODE) in {shift capture}}]
set port_registers {}
foreach {side ports property} [list -from [all_inputs] endpoint -to [all_outputs] startpoint] {
    foreach path_end [find_timing_paths $side $ports -group_path_count 10000 -endpoint_path_count 1] {
        set pin [get_property $path_end $property]
        if {[get_property $pin is_port] || [regexp {/(RESET_B|SET_B)$} [get_full_name $pin]] ||
            (!$scan_inputs_used && [regexp {/(SCD|SCE)$} [get_full_name $pin]])} {
            continue
        }
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# Insertion delay at the rising-edge registers, the macros left out: the
# least, the mean and the most, and the spread of the port registers
# against the mean, within the larger of 2% of the period and 0.3 ns
foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set times {}
    set port_times {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [[ord::get_db] findMaster [get_property $cell ref_name]]
        if {$master eq "NULL" || [$master isBlock]} {
            continue
        }
        set time [get_property $pin arrival_max_rise]
        if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
            continue
        }
        lappend times $time
        if {[dict exists $port_registers [get_full_name $cell]]} {
            lappend port_times $time
        }
    }
    if {![llength $times]} {
        puts [format "INFO  %-8s %-8s %-6s no rising-edge registers" $::env(MODE) $::env(TIMING_CORNERS) $name]
        continue
    }
    set least [tcl::mathfunc::min {*}$times]
    set most  [tcl::mathfunc::max {*}$times]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set limit [expr {max(0.02 * [get_property $clock period], 0.3)}]
    set port_gap 0.0
    foreach time $port_times {
        set port_gap [expr {max($port_gap, abs($time - $mean))}]
    }
    set pass   [expr {$least > 0 && $port_gap <= $limit}]
    set listed [expr {"$::env(MODE).$::env(TIMING_CORNERS).$name" in $pending}]
    set status [expr {$pass && !$listed ? "PASS" : (!$pass && $listed ? "OPEN" : "FAIL")}]
    puts [format "%s  %-8s %-6s %-8s %5d registers, insertion %.3f to %.3f ns, mean %.3f, skew %.3f, port registers within %.3f of the mean (limit %.3f)%s" \
        $status $::env(MODE) $::env(TIMING_CORNERS) $name [llength $times] $least $most $mean [expr {$most - $least}] $port_gap $limit \
        [expr {$listed ? ($pass ? ", but still listed in signoff/pending" : " (listed in signoff/pending)") : ""}]]
    if {$status eq "FAIL"} {
        incr failed
    }
}

if {$failed} {
    error "$failed clocks out of bounds"
}
