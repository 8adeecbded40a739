# ============================================================================
# version_ties.tcl      IDCODE version tie pairs beside the TAP
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tie pairs and the cells that read them
# ----------------------------------------------------------------------------

set pairs [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_core\.u_tap\.u_version(\d+)_(high|low)$} $name -> bit side]} {
        dict set pairs $bit $side $inst
    }
}
if {[lsort -integer [dict keys $pairs]] ne {28 29 30 31}} {
    error "version ties: bits [lsort [dict keys $pairs]] found, 28 to 31 expected"
}

set x_sum 0.0
set y_sum 0.0
set loads 0
set width 0
dict for {bit sides} $pairs {
    foreach side {high low} {
        if {![dict exists $sides $side]} {
            error "version ties: bit $bit has no tie-$side cell"
        }
        set inst [dict get $sides $side]
        incr width [[$inst getMaster] getWidth]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    set box [[$load getInst] getBBox]
                    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
                    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
                    incr loads
                }
            }
        }
    }
}
if {$loads == 0} {
    error "version ties: no TAP cell reads a version tie"
}
set centre_x [expr {$x_sum / $loads}]
set centre_y [expr {$y_sum / $loads}]

# ----------------------------------------------------------------------------
# A free stretch of row nearest the readers
# ----------------------------------------------------------------------------

# The eight cells go in one row, each tie-high beside its own tie-low, on
# sites that no macro, keep-out or fixed cell covers
proc overlaps_fixed {block x0 y0 x1 y1} {
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
    }
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
    }
    return 0
}

set candidates {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
    lappend candidates [list $distance $row]
}

set chosen_row NULL
foreach candidate [lsort -real -index 0 $candidates] {
    set row  [lindex $candidate 1]
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    set x0   [expr {[$box xMin] + round(($centre_x - $width / 2.0 - [$box xMin]) / $site) * $site}]
    set x0   [expr {max($x0, [$box xMin])}]
    set x0   [expr {min($x0, [$box xMax] - $width)}]
    if {$x0 < [$box xMin] || abs($x0 + $width / 2.0 - $centre_x) > 20 * $units} {
        continue
    }
    if {![overlaps_fixed $block $x0 [$box yMin] [expr {$x0 + $width}] [$box yMax]]} {
        set chosen_row $row
        break
    }
}
if {$chosen_row eq "NULL"} {
    error "version ties: no free row within 20 um of the TAP cells that read them"
}

# ----------------------------------------------------------------------------
# Placement and protection
# ----------------------------------------------------------------------------

# The pairs are fixed before legalization and kept from every later repair,
# since the unused tie of each pair drives nothing and would otherwise go
set x $x0
set y [[$chosen_row getBBox] yMin]
foreach bit {28 29 30 31} {
    foreach side {high low} {
        set inst [dict get $pairs $bit $side]
        $inst setOrient [$chosen_row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
        puts [format "version tie  %-34s  %9.3f %9.3f" [$inst getName] \
            [expr {double($x) / $units}] [expr {double($y) / $units}]]
        incr x [[$inst getMaster] getWidth]
    }
}
