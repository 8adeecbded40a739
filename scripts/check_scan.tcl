# ============================================================================
# check_scan.tcl      Scan chains, lockup latches and scan wire share
# ============================================================================

source flow/abstracts.tcl
read_def $::env(ROUTED_DEF)

set block   [ord::get_db_block]
set units   [$block getDbUnitsPerMicron]
set chains  $::env(SCAN_CHAINS)
set failed  0

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc result {name pass text} {
    global failed
    puts [format "%s  %-18s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
    if {!$pass} {
        incr failed
    }
}

# Pins that carry scan data alone: scan inputs, lockup data and the scan
# side of the output muxes
proc scan_pin {iterm} {
    set pin  [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set name [plain_name $inst]
    expr {$pin eq "SCD"
          || ($pin eq "D" && [string match scan_lockup_* $name])
          || ($pin eq "A1" && [string match "$::env(SCAN_OUTPUT_MUX).scan_out_mux_*" $name])}
}

proc pad_net {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set pad_pin [[$iterm getInst] findITerm p2c]
        if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
            return [$pad_pin getNet]
        }
    }
    error "no pad net for $port"
}

# The port whose pad drives a clock net, through the tree's buffers and
# inverters and through clock gates
proc clock_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        switch -glob [[$driver getMaster] getName] {
            sg13g2_IOPad* {
                return [[lindex [[[$driver findITerm pad] getNet] getBTerms] 0] getName]
            }
            sg13g2_slgcp_* -
            sg13g2_lgcp_* {
                set net [[$driver findITerm CLK] getNet]
            }
            sg13g2_buf_* -
            sg13g2_inv_* {
                set net [[$driver findITerm A] getNet]
            }
            default {
                return ""
            }
        }
    }
    return ""
}

proc gate_net {inst} {
    foreach pin {GATE GATE_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Chains, traced through the layout
# ----------------------------------------------------------------------------

# Buffers and inverters that repair put into a scan path, hold buffers
# among them. A scan pin must lie behind an even number of inverters.
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
        return 1
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        return 0
    }
    return -1
}

# The scan pins that a net reaches directly or through repeaters, and the
# nets on the way
proc scan_loads {net {inverted 0}} {
    set pins {}
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[scan_pin $iterm]} {
            if {$inverted} {
                error "[plain_name [$iterm getInst]] takes inverted scan data from [$net getName]"
            }
            lappend pins $iterm
        } elseif {[$iterm isInputSignal] && [repeater [$iterm getInst]] >= 0} {
            set parity [expr {$inverted ^ [repeater [$iterm getInst]]}]
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [scan_loads [$output getNet] $parity] more_pins more_nets
                    lappend pins {*}$more_pins
                    lappend nets {*}$more_nets
                }
            }
        }
    }
    list $pins $nets
}

# From each input pad, every net leads to exactly one scan pin, until the
# output mux of the same bit is reached. Wherever the clock changes between
# two flops, a lockup latch on the launching flop's clock must stand between
# them.
set scan_nets {}
set lengths   {}
set crossings {}
set unlocked  {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net   [pad_net "$::env(SCAN_INPUT_PORT)\[$chain\]"]
    set flops 0
    set end   ""
    set launch_clock ""
    set launch_name  ""
    set latch_clock  ""
    for {set step 0} {$step < 100000} {incr step} {
        lassign [scan_loads $net] next nets
        foreach path_net $nets {
            dict set scan_nets [$path_net getName] $path_net
        }
        if {[llength $next] != 1} {
            set end "[llength $next] scan pins behind [$net getName]"
            break
        }
        set inst [[lindex $next 0] getInst]
        if {[string match "$::env(SCAN_OUTPUT_MUX).scan_out_mux_*" [plain_name $inst]]} {
            set end [plain_name $inst]
            break
        }
        if {[string match scan_lockup_* [plain_name $inst]]} {
            set latch_clock [clock_of [gate_net $inst]]
        } else {
            incr flops
            set clock [clock_of [[$inst findITerm CLK] getNet]]
            if {$clock eq ""} {
                set clock "an unknown clock"
            }
            if {$launch_clock ne "" && $clock ne $launch_clock} {
                lappend crossings "$chain:[plain_name $inst]"
                if {$latch_clock ne $launch_clock} {
                    lappend unlocked "chain $chain from $launch_clock at $launch_name to $clock at [plain_name $inst]"
                }
            }
            set launch_clock $clock
            set launch_name  [plain_name $inst]
            set latch_clock  ""
        }
        set net [[$inst findITerm Q] getNet]
    }
    set expected "$::env(SCAN_OUTPUT_MUX).scan_out_mux_$chain"
    result "chain $chain" [expr {$end eq $expected}] "$flops flops, ends at $end"
    lappend lengths $flops
}

set locked [expr {[llength $crossings] - [llength $unlocked]}]
result "lockup latches" [expr {![llength $unlocked]}] \
    "[llength $crossings] clock changes in the chains, $locked behind a lockup latch"
foreach crossing $unlocked {
    puts "      no lockup latch: $crossing"
}

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result "chain lengths" [expr {$spread <= $::env(SCAN_LENGTH_SPREAD)}] \
    "[join $lengths { }]: spread $spread, limit $::env(SCAN_LENGTH_SPREAD)"

# ----------------------------------------------------------------------------
# Scan wire
# ----------------------------------------------------------------------------

proc span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# A net that serves scan alone counts whole. Where a net also carries a
# function, the scan part is what its scan pins add to the net's span,
# scaled to its routed length.
set signal_wire 0.0
set scan_wire   0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
    }
    set length [odb::dbWire_length [$net getWire]]
    set signal_wire [expr {$signal_wire + $length}]
    if {![dict exists $scan_nets [$net getName]]} {
        continue
    }
    set all_pins   {}
    set other_pins {}
    set loads      0
    foreach iterm [$net getITerms] {
        lappend all_pins $iterm
        if {![scan_pin $iterm]} {
            lappend other_pins $iterm
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        set scan_wire [expr {$scan_wire + $length}]
    } else {
        set whole [span $all_pins]
        if {$whole > 0} {
            set added [expr {max(0.0, ($whole - [span $other_pins]) / double($whole))}]
            set scan_wire [expr {$scan_wire + $added * $length}]
        }
    }
}

if {$signal_wire == 0} {
    result "scan wire" 0 "the DEF has no routed signal wire"
    error "$failed scan checks failed"
}
set share [expr {100.0 * $scan_wire / $signal_wire}]
result "scan wire" [expr {$share < $::env(SCAN_WIRE_SHARE)}] \
    [format "%.1f mm of %.1f mm routed signal wire, %.2f%%, limit %s%%" [expr {$scan_wire / 1000}] [expr {$signal_wire / 1000}] $share $::env(SCAN_WIRE_SHARE)]

if {$failed} {
    error "$failed scan checks failed"
}
