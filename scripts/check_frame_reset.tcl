# ============================================================================
# check_frame_reset.tcl      spi_sck paths through the frame reset's clear arcs
# ============================================================================

source flow/abstracts.tcl
read_def $::env(ROUTED_DEF)
source flow/corners.tcl

set mode   $::env(MODE)
set corner $::env(TIMING_CORNERS)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FRAME_SPEF)_$corner.spef

# The timer leaves preset and clear arcs out by default, so a path that
# starts at spi_cs_n, clears the frame registers and reaches the request
# registers on the same spi_sck edge is timed in no other run
sta::set_preset_clr_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} {
    error "check_frame_reset: preset and clear arcs stay disabled"
}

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
# Registers
# ----------------------------------------------------------------------------

# The frame reset clears every register of the unit but the request
# registers and the reply synchronizer, which keep their values across frames
set unit     $::env(FRAME_RESET_UNIT)
set requests [get_cells -quiet $unit.request_*]
set frame    {}
foreach cell [get_cells -quiet $unit.*] {
    set name [get_full_name $cell]
    if {[regexp {^sg13g2_s?df} [get_property $cell ref_name]] && ![string match $unit.request_* $name] && ![string match $unit.u_reply_sync* $name]} {
        lappend frame $cell
    }
}
if {![llength $frame] || ![llength $requests]} {
    error "check_frame_reset: [llength $frame] frame and [llength $requests] request registers in $unit"
}
set frame_outputs [get_pins -of_objects $frame -filter "direction == output"]
note "[llength $frame] frame registers, [llength $requests] request registers"

# ----------------------------------------------------------------------------
# Paths from spi_cs_n through the clear arcs
# ----------------------------------------------------------------------------

# From spi_cs_n a path reaches a frame register's output only through its
# clear arc. Each end is judged, but for three kinds that carry nothing
# once spi_cs_n is high: the frame registers' own inputs, which the same
# reset holds; scan inputs, which scan_en leaves unselected wherever
# spi_cs_n drives the frame reset; and spi_miso, which the master no longer
# samples. The timer frees a search's paths at the next search, so each is
# read at once.
proc end_kind {pin} {
    global unit
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return [expr {$name eq "spi_miso" ? "miso" : "other"}]
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {/(SCD|SCE)$} $name] || [string match scan_lockup_* $cell]} {
        return scan
    }
    if {[string match $unit.request_* $cell]} {
        return request
    }
    if {[string match $unit.* $cell] && ![string match $unit.u_reply_sync* $cell]} {
        return frame
    }
    return other
}

set counts  [dict create]
set judged  0
foreach delay {min max} check {hold setup} {
    set worst_slack 1e9
    set worst_end   ""
    foreach path_end [find_timing_paths -from [get_ports spi_cs_n] -through $frame_outputs \
                          -path_delay $delay -group_path_count 10000 -endpoint_path_count 1] {
        set pin  [get_property $path_end endpoint]
        set kind [end_kind $pin]
        dict incr counts "$check $kind"
        if {$kind in {request other}} {
            incr judged
            if {[get_property $path_end slack] < $worst_slack} {
                set worst_slack [get_property $path_end slack]
                set worst_end   [get_full_name $pin]
            }
        }
    }
    dict set figures $check [list $worst_slack $worst_end]
}

set total [tcl::mathop::+ 0 {*}[dict values $counts]]
foreach key [lsort [dict keys $counts]] {
    note "$key ends: [dict get $counts $key]"
}
if {$mode in {shift capture}} {
    result [expr {$total == 0}] "$total path ends from spi_cs_n through the frame registers (none expected, test_mode selects rst_n)"
} elseif {![dict exists $counts "hold request"] || ![dict exists $counts "setup request"]} {
    result 0 "no path from spi_cs_n through the frame registers' clear arcs to the request registers"
} else {
    foreach check {hold setup} {
        lassign [dict get $figures $check] slack end
        result [expr {$slack >= 0}] [format "spi_cs_n through the clear arcs, worst %s %.3f ns at %s" $check $slack $end]
    }
}

if {$failed} {
    puts "FAIL  $mode $corner: $failed items"
    exit 1
}
