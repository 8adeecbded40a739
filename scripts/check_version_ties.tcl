# ============================================================================
# check_version_ties.tcl      IDCODE version tie pairs and their value
# ============================================================================

source flow/abstracts.tcl
read_def $::env(ROUTED_DEF)

set block    [ord::get_db_block]
set units    [$block getDbUnitsPerMicron]
set reach    $::env(VERSION_TIE_REACH)
set expected [expr {$::env(IDCODE_VERSION)}]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {first second} {
    global units
    lassign [centre $first] x0 y0
    lassign [centre $second] x1 y1
    expr {hypot($x1 - $x0, $y1 - $y0) / $units}
}

# Cells that read a tie's output, other than the tie itself
proc readers {inst} {
    set cells {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend cells [$load getInst]
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend cells port
        }
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Tie pairs and TAP cells
# ----------------------------------------------------------------------------

set ties [dict create]
set tap_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_core\.u_tap\.u_version(\d+)_(high|low)$} $name -> bit side]} {
        dict set ties $bit $side $inst
    } elseif {[string match u_core.u_tap.* $name]} {
        lappend tap_cells $inst
    }
}
if {[llength $tap_cells] == 0} {
    error "no TAP cell (u_core.u_tap.*) in $::env(ROUTED_DEF)"
}

# ----------------------------------------------------------------------------
# Each bit
# ----------------------------------------------------------------------------

set masters  {high sg13g2_tiehi low sg13g2_tielo}
set failures 0
set version  0
foreach bit {28 29 30 31} {
    set problems {}
    set connected {}
    set places {}
    foreach side {high low} {
        if {![dict exists $ties $bit $side]} {
            lappend problems "no tie-$side cell"
            continue
        }
        set inst [dict get $ties $bit $side]
        if {[[$inst getMaster] getName] ne [dict get $masters $side]} {
            lappend problems "[$inst getName] is [[$inst getMaster] getName]"
        }
        if {![$inst isPlaced]} {
            lappend problems "[$inst getName] is not placed"
        }

        set nearest ""
        foreach cell $tap_cells {
            set gap [distance $inst $cell]
            if {$nearest eq "" || $gap < $nearest} {
                set nearest $gap
            }
        }
        if {$nearest > $reach} {
            lappend problems [format "tie-%s %.1f um from the nearest TAP cell" $side $nearest]
        }
        lassign [centre $inst] x y
        lappend places [format "%s (%.2f, %.2f)" $side [expr {$x / $units}] [expr {$y / $units}]]

        set cells [readers $inst]
        if {[llength $cells] > 0} {
            lappend connected $side
            foreach cell $cells {
                if {$cell eq "port" || ![string match u_core.u_tap.* [$cell getName]]} {
                    lappend problems "tie-$side drives [expr {$cell eq {port} ? {a port} : [$cell getName]}] outside the TAP"
                }
            }
        }
    }

    if {[dict exists $ties $bit high] && [dict exists $ties $bit low]} {
        set gap [distance [dict get $ties $bit high] [dict get $ties $bit low]]
        if {$gap > $reach} {
            lappend problems [format "pair %.1f um apart" $gap]
        }
    } else {
        set gap -1
    }
    if {[llength $connected] != 1} {
        lappend problems "[llength $connected] ties connected"
        set value x
    } else {
        set value [expr {$connected eq "high" ? 1 : 0}]
        set version [expr {$version | ($value << ($bit - 28))}]
    }

    if {[llength $problems] == 0} {
        puts [format "PASS  version bit %d     %s, pair %.2f um apart, %s" $bit $value $gap [join $places ", "]]
    } else {
        puts [format "FAIL  version bit %d     %s" $bit [join $problems "; "]]
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Version field
# ----------------------------------------------------------------------------

if {$failures == 0 && $version == $expected} {
    puts [format "PASS  version field     0x%X, stated 0x%X, every tie within %s um of its pair and the TAP" \
        $version $expected $reach]
} else {
    if {$failures} {
        set found "$failures bits wrong"
    } else {
        set found [format 0x%X $version]
    }
    puts [format "FAIL  version field     %s, stated 0x%X" $found $expected]
    error "the version tie pairs do not give the stated version"
}
