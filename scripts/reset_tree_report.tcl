# ============================================================================
# reset_tree_report.tcl      Chip reset depth, insertion, recovery and removal
# ============================================================================

source flow/abstracts.tcl
read_def $::env(ROUTED_DEF)
source flow/corners.tcl

set mode   $::env(MODE)
set corner $::env(TIMING_CORNERS)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

# Slow and fast read their own copy of the extraction, typical the nominal one
set spef [expr {$corner eq "typ" ? "$::env(RESET_SPEF).spef" : "$::env(RESET_SPEF)_$corner.spef"}]
read_spef $spef

set failed 0

proc result {pass text} {
    global failed mode corner
    puts [format "%s  %-8s %-5s %s" [expr {$pass ? "PASS" : "FAIL"}] $mode $corner $text]
    if {!$pass} {
        incr failed
    }
}

proc note {text} {
    global mode corner
    puts [format "INFO  %-8s %-5s %s" $mode $corner $text]
}

# ----------------------------------------------------------------------------
# Distribution
# ----------------------------------------------------------------------------

set muxes [get_cells -quiet $::env(RESET_TREE_UNIT).* -filter "ref_name =~ sg13g2_mux2_*"]
if {[llength $muxes] != 1} {
    error "reset_tree_report: [llength $muxes] muxes in $::env(RESET_TREE_UNIT), one expected"
}
set root_pin [get_pins -of_objects $muxes -filter "direction == output"]

# Stages from the mux output to each pin behind buffers, inverters and
# delay cells
set sinks     {}
set depths    {}
set repeaters {}
set drivers   {}
set fanouts   {}
set pending   [list [list $root_pin 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item driver depth
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    lappend drivers $driver
    lappend fanouts [llength $loads]
    foreach load $loads {
        set cell [get_cells -of_objects $load]
        set ref  [get_property $cell ref_name]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $ref]} {
            dict incr repeaters $ref
            lappend pending [list [get_pins -of_objects $cell -filter "direction == output"] [expr {$depth + 1}]]
        } else {
            lappend sinks  $load
            lappend depths $depth
        }
    }
}
if {![llength $sinks]} {
    error "reset_tree_report: no sinks behind [get_full_name $root_pin]"
}

set least [tcl::mathfunc::min {*}$depths]
set most  [tcl::mathfunc::max {*}$depths]
set counts {}
foreach depth $depths {
    dict incr counts $depth
}
set buffers [tcl::mathop::+ 0 {*}[dict values $repeaters]]
note "depth: [llength $sinks] sinks, $buffers repeaters ([lsort -stride 2 $repeaters])"
note "depth: sinks by stages [lsort -integer -stride 2 $counts]"
result [expr {$least == $most}] "depth: $least to $most stages from [get_full_name $root_pin]"

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Late rising arrivals under the SDC's derates, each less the arrival at the
# mux output: the release of the reset is the edge that recovery times
proc late_rise {pin} {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF" || $time eq "-INF" || abs($time) > 1e6} {
        return ""
    }
    return $time
}

# The timer builds its graph at the first timing query
worst_slack -max
set root_time [late_rise $root_pin]
if {$root_time eq ""} {
    note "insertion: no arrival at the mux output in this mode"
} else {
    set delays {}
    foreach sink $sinks {
        set time [late_rise $sink]
        if {$time eq ""} {
            result 0 "insertion: no arrival at [get_full_name $sink]"
            continue
        }
        lappend delays [expr {$time - $root_time}]
    }
    set low  [tcl::mathfunc::min {*}$delays]
    set high [tcl::mathfunc::max {*}$delays]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    note [format "insertion: %.3f to %.3f ns, mean %.3f, spread %.3f ns over %d sinks" $low $high $mean [expr {$high - $low}] [llength $delays]]
}

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------

# Every driver and sink of the distribution against Liberty's slew,
# capacitance and fanout limits
set limits_report $::env(REPORTS_DIR)/check_reset_limits_${mode}_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits_report
set distribution {}
foreach pin [concat $drivers $sinks] {
    dict set distribution [get_full_name $pin] 1
}
set violations 0
set handle [open $limits_report]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && [dict exists $distribution $pin]} {
        incr violations
    }
}
close $handle
set slews [lmap pin [concat $drivers $sinks] {get_property $pin slew_max}]
result [expr {!$violations}] [format "limits: %d pins over a limit, slew at most %.3f ns, fanout at most %d" \
    $violations [tcl::mathfunc::max {*}$slews] [tcl::mathfunc::max {*}$fanouts]]

# ----------------------------------------------------------------------------
# Recovery and removal
# ----------------------------------------------------------------------------

# The worst check at the tree's sinks, and at every asynchronous pin of the
# chip, which takes in the TAP and the SPI frame resets
set async_pins [get_pins -quiet {*/RESET_B */SET_B}]
foreach {check delay} {recovery max removal min} {
    foreach {label pins} [list "tree" $sinks "chip" $async_pins] {
        set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            note "$check: no checked path to the $label's pins"
            continue
        }
        set path [lindex $paths 0]
        foreach candidate $paths {
            if {[get_property $candidate slack] < [get_property $path slack]} {
                set path $candidate
            }
        }
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        result [expr {$slack >= 0}] [format "%s: %s worst slack %.3f ns, %s to %s" $check $label $slack $start $end]
    }
}

if {$failed} {
    error "$failed reset tree checks failed"
}
