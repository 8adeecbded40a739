# ============================================================================
# exception_coverage.tcl      Paths covered by each timing exception, per mode
# ============================================================================

set config             signoff/chimes.toml
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set path_limit         500000

# Location of a line as the report gives it, relative to the project
proc short_name {file} {
    set root [pwd]/
    if {[string first $root $file] == 0} {
        return [string range $file [string length $root] end]
    }
    return $file
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# A configuration and the files that it includes, in order
proc config_files {config} {
    set stream [open $config]
    set text [read $stream]
    close $stream
    set files [list $config]
    if {[regexp -line {^include\s*=\s*(.*)$} $text -> value]} {
        foreach included [regexp -all -inline {[^",\[\]\s]+} $value] {
            lappend files {*}[config_files $included]
        }
    }
    return $files
}

# The [[mode]] tables of the sign-off configuration: name and SDC files
proc read_modes {config} {
    set modes {}
    set in_mode 0
    set text {}
    foreach file [config_files $config] {
        set stream [open $file]
        append text [read $stream] \n
        close $stream
    }
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[string index $line 0] eq "\["} {
            set in_mode [expr {$line eq {[[mode]]}}]
            continue
        }
        if {!$in_mode} {
            continue
        }
        if {[regexp {^name\s*=\s*"([^"]+)"} $line -> name]} {
            dict set modes $name {}
        } elseif {[regexp {^sdc\s*=\s*\[(.*)\]} $line -> files]} {
            dict set modes $name [regexp -all -inline {[^",\s]+} $files]
        }
    }
    if {![dict size $modes]} {
        error "no \[\[mode\]\] in $config"
    }
    dict for {name files} $modes {
        if {![llength $files]} {
            error "mode $name lists no SDC in $config"
        }
    }
    return $modes
}

# ============================================================================
# One mode: run in a session of its own
# ============================================================================

if {[info exists ::env(EXCEPTION_MODE)]} {
    set mode $::env(EXCEPTION_MODE)

    source flow/abstracts.tcl
    read_def $::env(ROUTED_DEF)
    source flow/libraries.tcl

    # ------------------------------------------------------------------------
    # Exceptions are recorded, not applied
    # ------------------------------------------------------------------------

    # Every exception is counted on the timing graph without any of them, so
    # that one exception that outranks another does not hide what the other
    # matches. The timer takes them all at the end.
    set exceptions {}
    set errors     {}

    proc caller_location {} {
        for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
            set frame [info frame $level]
            if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
                return [short_name [dict get $frame file]]:[dict get $frame line]
            }
            if {[dict get $frame type] eq "proc" && [string match "include_file *" [dict get $frame cmd]]} {
                return [short_name [info script]]:$::sta::include_line
            }
        }
        return unknown:0
    }

    proc record_exception {command arguments} {
        global exceptions errors mode
        set location [caller_location]
        set selectors {}
        set flags     {}
        set value     {}
        set words     $arguments
        set problem   {}
        while {[llength $words] && $problem eq ""} {
            set words [lassign $words word]
            switch -- $word {
                -from - -rise_from - -fall_from - -to - -rise_to - -fall_to -
                -through - -rise_through - -fall_through {
                    if {![llength $words]} {
                        set problem "$word has no objects"
                        break
                    }
                    set words [lassign $words objects]
                    if {![llength $objects]} {
                        set problem "$word matches nothing"
                    }
                    lappend selectors $word $objects
                }
                -comment {
                    set words [lrange $words 1 end]
                }
                -setup - -hold - -start - -end - -ignore_clock_latency {
                    lappend flags $word
                }
                default {
                    if {$value eq "" && [string is double -strict $word] && $command ne "set_false_path"} {
                        set value $word
                    } else {
                        set problem "cannot count '$word'"
                    }
                }
            }
        }
        if {$problem eq "" && $value eq "" && $command ne "set_false_path"} {
            set problem "no value"
        }
        if {$problem eq "" && ![llength $selectors]} {
            set problem "no -from, -through or -to"
        }
        if {$problem ne ""} {
            lappend errors "$location $command: $problem"
        }

        # Setup or hold side of the analysis
        set setup [expr {"-setup" in $flags}]
        set hold  [expr {"-hold" in $flags}]
        switch -- $command {
            set_max_delay       { set side max }
            set_min_delay       { set side min }
            set_multicycle_path { set side [expr {$hold ? "min" : "max"}] }
            set_false_path      { set side [expr {$setup == $hold ? "min_max" : ($setup ? "max" : "min")}] }
        }
        lappend exceptions [dict create command $command arguments $arguments location $location \
            selectors $selectors side $side valid [expr {$problem eq ""}]]
    }

    foreach command $exception_commands {
        rename $command sdc_$command
        proc $command {args} [format {record_exception %s $args} $command]
    }

    foreach file $::env(EXCEPTION_SDC) {
        read_sdc $file
    }

    # ------------------------------------------------------------------------
    # Path search
    # ------------------------------------------------------------------------

    # After a search from ports to a clock, a later search from a clock
    # through a pin found no paths where there were some. Arrivals are
    # therefore dropped before every search.
    proc search_paths {args} {
        sta::arrivals_invalid
        find_timing_paths {*}$args
    }

    # ------------------------------------------------------------------------
    # Start points and clocks
    # ------------------------------------------------------------------------

    # The clocks at the clock pin of the register that holds a pin
    proc register_clocks {pin} {
        if {[get_property $pin is_port]} {
            return {}
        }
        set names {}
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $clock_pin is_register_clock]} {
                foreach clock [get_property $clock_pin clocks] {
                    lappend names [get_full_name $clock]
                }
            }
        }
        return [lsort -unique $names]
    }

    # Whether a start point lies in an exception's -from list
    proc in_from_list {start from_names from_clocks to_words side} {
        set name [get_full_name $start]
        if {[dict exists $from_names $name]} {
            return 1
        }
        if {![get_property $start is_port] && [dict exists $from_names [get_full_name [get_cells -of_objects $start]]]} {
            return 1
        }
        if {![llength $from_clocks]} {
            return 0
        }
        if {![get_property $start is_port]} {
            foreach clock [get_property $start clocks] {
                if {[get_full_name $clock] in $from_clocks} {
                    return 1
                }
            }
            return 0
        }
        # An input port belongs to the clock of its input delay
        foreach path_end [search_paths -from $start {*}$to_words -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
            set clock [get_property $path_end startpoint_clock]
            if {$clock ne "" && [get_full_name $clock] in $from_clocks} {
                return 1
            }
        }
        return 0
    }

    # ------------------------------------------------------------------------
    # Coverage of each exception
    # ------------------------------------------------------------------------

    set all_endpoints {}
    foreach exception $exceptions {
        if {![dict get $exception valid]} {
            continue
        }
        set location  [dict get $exception location]
        set command   [dict get $exception command]
        set side      [dict get $exception side]
        set selectors [dict get $exception selectors]

        set from_names  {}
        set from_clocks {}
        set from_given  0
        set through     {}
        set to_words    {}
        set thru_words  {}
        foreach {word objects} $selectors {
            switch -glob -- $word {
                *from {
                    set from_given 1
                    foreach object $objects {
                        if {[sta::is_object $object] && [sta::object_type $object] eq "Clock"} {
                            lappend from_clocks [get_full_name $object]
                        } else {
                            dict set from_names [get_full_name $object] 1
                        }
                    }
                }
                *through {
                    lappend through {*}$objects
                    lappend thru_words $word $objects
                }
                *to {
                    lappend to_words $word $objects
                }
            }
        }

        # Endpoints, each once
        set endpoints {}
        foreach path_end [search_paths {*}$selectors -path_delay $side -unconstrained \
                              -group_path_count $path_limit -endpoint_path_count 1] {
            set pin [get_property $path_end endpoint]
            dict set endpoints [get_full_name $pin] $pin
            dict set all_endpoints [get_full_name $pin] 1
        }
        if {[dict size $endpoints] >= $path_limit} {
            lappend errors "$location $command: over $path_limit endpoints, count incomplete"
        }

        # Start points in the fan-in of those endpoints that the -from list names
        set starts {}
        if {[dict size $endpoints]} {
            set candidates [get_fanin -to [dict values $endpoints] -startpoints_only -flat]
            if {[llength $through]} {
                set through_starts {}
                foreach start [get_fanin -to $through -startpoints_only -flat] {
                    dict set through_starts [get_full_name $start] 1
                }
            }
            foreach start $candidates {
                set name [get_full_name $start]
                if {[llength $through] && ![dict exists $through_starts $name]} {
                    continue
                }
                if {!$from_given || [in_from_list $start $from_names $from_clocks [concat $thru_words $to_words] $side]} {
                    dict set starts $name $start
                }
            }
        }

        puts [format "COVER %s %s %s %s %d %d" $mode $location $command $side [dict size $endpoints] [dict size $starts]]
        foreach name [lsort [dict keys $endpoints]] {
            puts "END $mode $location $name"
        }
        foreach name [lsort [dict keys $starts]] {
            puts "START $mode $location $name"
        }

        # ----------------------------------------------------------------------
        # Paths between registers of one clock under a bound or false path
        # ----------------------------------------------------------------------

        if {$command eq "set_multicycle_path"} {
            continue
        }
        set starts_by_clock {}
        dict for {name start} $starts {
            foreach clock [register_clocks $start] {
                dict lappend starts_by_clock $clock $start
            }
        }
        set ends_by_clock {}
        dict for {name pin} $endpoints {
            foreach clock [register_clocks $pin] {
                dict lappend ends_by_clock $clock $pin
            }
        }
        dict for {clock clock_starts} $starts_by_clock {
            if {![dict exists $ends_by_clock $clock]} {
                continue
            }
            set found [search_paths -from $clock_starts {*}$thru_words -to [dict get $ends_by_clock $clock] \
                           -path_delay $side -unconstrained -group_path_count 1 -endpoint_path_count 1]
            foreach path_end $found {
                puts [format "SAMECLOCK %s %s %s %s %s" $mode $location $clock \
                    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
            }
        }
    }
    puts [format "TOTAL %s %d" $mode [dict size $all_endpoints]]

    # ------------------------------------------------------------------------
    # The timer takes every exception
    # ------------------------------------------------------------------------

    foreach exception $exceptions {
        set command [list sdc_[dict get $exception command] {*}[dict get $exception arguments]]
        if {[catch {uplevel #0 $command} message]} {
            lappend errors "[dict get $exception location] [dict get $exception command]: $message"
        }
    }

    foreach error $errors {
        puts "ERROR $mode $error"
    }
    exit [expr {[llength $errors] ? 1 : 0}]
}

# ============================================================================
# All modes
# ============================================================================

set modes   [read_modes $config]
set jobs    [expr {[info exists ::env(EXCEPTION_JOBS)] ? $::env(EXCEPTION_JOBS) : 4}]
set log_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : [file dirname $::env(ROUTED_DEF)]}]
file mkdir $log_dir

# ----------------------------------------------------------------------------
# Sessions, a few at a time
# ----------------------------------------------------------------------------

set failed 0
set names  [dict keys $modes]
for {set first 0} {$first < [llength $names]} {incr first $jobs} {
    set running {}
    foreach name [lrange $names $first [expr {$first + $jobs - 1}]] {
        set ::env(EXCEPTION_MODE) $name
        set ::env(EXCEPTION_SDC)  [dict get $modes $name]
        set log $log_dir/exception_coverage_$name.log
        dict set running $name [open |[list [info nameofexecutable] -no_init -exit [info script] >& $log] w]
    }
    dict for {name channel} $running {
        if {[catch {close $channel} message]} {
            puts "FAIL  $name: the session ended with an error, see $log_dir/exception_coverage_$name.log"
            set failed 1
        }
    }
}
unset ::env(EXCEPTION_MODE) ::env(EXCEPTION_SDC)

# ----------------------------------------------------------------------------
# Results of the sessions
# ----------------------------------------------------------------------------

set cover    {}
set totals   {}
set problems {}
foreach name $names {
    set stream [open $log_dir/exception_coverage_$name.log]
    foreach line [split [read $stream] \n] {
        switch -- [lindex $line 0] {
            COVER {
                lassign $line - mode location command side endpoints starts
                dict set cover $location $mode [list $endpoints $starts]
                dict set cover $location command $command
            }
            SAMECLOCK {
                lassign $line - mode location clock start end
                lappend problems "$location ($mode): $clock register $start reaches $clock register $end"
            }
            TOTAL {
                dict set totals [lindex $line 1] [lindex $line 2]
            }
            ERROR {
                lappend problems [lrange $line 2 end]
            }
        }
    }
    close $stream
}

# ----------------------------------------------------------------------------
# Exception lines in the constraint files
# ----------------------------------------------------------------------------

# Every exception line must have been read in some mode. A multicycle path
# holds only by the design's behaviour, so the comment above it must name
# an assertion that exists in rtl/ or tb/.
set files {}
dict for {name sdc_files} $modes {
    foreach file $sdc_files {
        dict set files $file 1
        set stream [open $file]
        foreach line [split [read $stream] \n] {
            if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
                dict set files $sourced 1
            }
        }
        close $stream
    }
}

proc assertion_problem {comment} {
    if {![regexp {assertions?\s+(.*)\s+in\s+(\w+\.sv)} $comment -> labels file]} {
        return "no assertion named in its comment"
    }
    set labels [lsearch -all -inline -not [regexp -all -inline {\w+} $labels] and]
    if {![llength $labels]} {
        return "the comment names no assertion in $file"
    }
    set found [glob -nocomplain rtl/$file rtl/*/$file tb/$file tb/*/$file]
    if {![llength $found]} {
        return "$file is in neither rtl/ nor tb/"
    }
    set stream [open [lindex $found 0]]
    set text [read $stream]
    close $stream
    foreach label $labels {
        if {![regexp "\\m$label\\s*:\\s*assert" $text]} {
            return "no assertion $label in $file"
        }
    }
    return ""
}

set lines {}
foreach file [dict keys $files] {
    set stream [open $file]
    set text [split [read $stream] \n]
    close $stream
    set comment {}
    for {set index 0} {$index < [llength $text]} {incr index} {
        set line [string trim [lindex $text $index]]
        if {[string index $line 0] eq "#"} {
            append comment " " [string trim [string range $line 1 end]]
            continue
        }
        if {$line eq ""} {
            set comment {}
            continue
        }
        set word [lindex [split $line] 0]
        if {$word ni $exception_commands} {
            continue
        }
        set location $file:[expr {$index + 1}]
        set text_line $line
        while {[string index $text_line end] eq "\\"} {
            incr index
            set text_line "[string range $text_line 0 end-1] [string trim [lindex $text $index]]"
        }
        dict set lines $location $text_line
        if {![dict exists $cover $location]} {
            lappend problems "$location: read in no mode, or could not be counted"
        }
        if {$word eq "set_multicycle_path"} {
            set problem [assertion_problem $comment]
            if {$problem ne ""} {
                lappend problems "$location: $problem"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Endpoints and start points that each exception covers, by mode"
puts ""
set header [format "%-26s %-20s" "line" "command"]
foreach name $names {
    append header [format " %15s" $name]
}
puts $header
foreach location [lsort -dictionary [dict keys $lines]] {
    set row [format "%-26s %-20s" $location [lindex [split [dict get $lines $location]] 0]]
    foreach name $names {
        if {[dict exists $cover $location $name]} {
            lassign [dict get $cover $location $name] endpoints starts
            append row [format " %15s" "$endpoints / $starts"]
        } else {
            append row [format " %15s" "-"]
        }
    }
    puts $row
}
set row [format "%-47s" "endpoints under any exception"]
foreach name $names {
    append row [format " %15s" [expr {[dict exists $totals $name] ? [dict get $totals $name] : "-"}]]
}
puts $row
puts ""

foreach problem $problems {
    puts "FAIL  $problem"
}
if {$failed || [llength $problems]} {
    puts "FAIL  exception coverage: [llength $problems] problems"
    exit 1
}
puts "PASS  exception coverage: [dict size $lines] exception lines in [llength $names] modes, no bound or false path between registers of one clock"
