# ============================================================================
# spare_cells.tcl      Spare cell groups for metal-only changes
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Points on every fourth row, 10 um apart, outside the blockages. Each must
# lie within reach of a group, and each outside the narrow regions is a
# place where a group may stand.
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set open_regions {}
set closed_regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set region_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    set taken 0
    foreach pattern $::env(SPARE_REGIONS) {
        if {[string match $pattern [$region getName]]} {
            set taken 1
        }
    }
    if {$taken} {
        lappend open_regions [list [$region getName] $region_box]
    } else {
        lappend closed_regions $region_box
    }
}

lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set row_height  [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set sample_step 10.0

set points {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y   [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    if {int(round(([um [$box yMin]] - $core_y0) / $row_height)) % 4 != 0} {
        continue
    }
    for {set x [expr {[um [$box xMin]] + $sample_step / 2}]} {$x < [um [$box xMax]]} {set x [expr {$x + $sample_step}]} {
        set blocked 0
        foreach keep_out $blockages {
            if {[inside $x $y $keep_out]} {
                set blocked 1
            }
        }
        if {$blocked} {
            continue
        }
        set usable 1
        foreach keep_out $closed_regions {
            if {[inside $x $y $keep_out]} {
                set usable 0
            }
        }
        lappend points [list $x $y $usable]
    }
}

# ----------------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------------

# One group at each node of a square grid over the core, moved to the
# nearest usable point. A node with none within half a pitch, on a macro,
# is dropped.
set pitch [expr {double($::env(SPARE_PITCH))}]
set reach [expr {double($::env(SPARE_REACH) - $::env(SPARE_MARGIN))}]

proc nearest_usable {x y limit} {
    global points
    set best {}
    set best_distance $limit
    foreach point $points {
        lassign $point px py usable
        if {!$usable} {
            continue
        }
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    return $best
}

proc distance_to_sites {x y} {
    global sites
    set best 1e12
    foreach site $sites {
        set best [expr {min($best, hypot([lindex $site 0] - $x, [lindex $site 1] - $y))}]
    }
    return $best
}

set sites {}
for {set gy [expr {$core_y0 + $pitch / 2}]} {$gy < $core_y1} {set gy [expr {$gy + $pitch}]} {
    for {set gx [expr {$core_x0 + $pitch / 2}]} {$gx < $core_x1} {set gx [expr {$gx + $pitch}]} {
        set site [nearest_usable $gx $gy [expr {$pitch / 2}]]
        if {[llength $site] && [distance_to_sites {*}$site] > $pitch / 2} {
            lappend sites $site
        }
    }
}
set grid_sites [llength $sites]

# Points that the grid leaves out of reach, in channels between macros and
# along their edges, get a group at the nearest usable point
foreach point $points {
    lassign $point x y
    if {[distance_to_sites $x $y] > $reach} {
        set site [nearest_usable $x $y $reach]
        if {![llength $site]} {
            error "no usable place for a spare group within $reach um of ($x, $y)"
        }
        lappend sites $site
    }
}
puts "spare groups: $grid_sites on the grid, [expr {[llength $sites] - $grid_sites}] added for reach"

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The chip clock and scan enable, as the scan flops have them
proc pad_output {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set pad_pin [[$iterm getInst] findITerm p2c]
        if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
            return [$pad_pin getNet]
        }
    }
    error "no pad output for $port"
}
set clock_net       [pad_output $::env(SPARE_CLOCK_PORT)]
set scan_enable_net [pad_output $::env(SCAN_ENABLE_PORT)]

# NAND inputs, mux selects and the flop's reset are tied high, every other
# input low. That keeps each tie net within the fanout limit of 8.
proc tie_level {master pin} {
    if {$pin in {S RESET_B} || [string match sg13g2_nand* $master]} {
        return high
    }
    return low
}

proc function_of {master} {
    regsub {_[0-9]+$} [string range $master 7 end] {} function
    return $function
}

# A tie drives at most 8 inputs, so a group whose inputs at one level
# outnumber that gets a second tie cell of that level
proc new_tie {prefix level index} {
    global block db members tie_net
    set master [$db findMaster [lindex $::env(SPARE_TIE_CELLS) [expr {$level eq "low" ? 0 : 1}]]]
    set tie    [odb::dbInst_create $block $master "${prefix}_tie${level}_$index"]
    set name   [expr {$index ? "${prefix}_${level}_$index" : "${prefix}_$level"}]
    set net    [odb::dbNet_create $block $name]
    [$tie findITerm [expr {$level eq "low" ? "L_LO" : "L_HI"}]] connect $net
    dict set tie_net "$level $index" $net
    lappend members $tie
    return $net
}

proc tie_for {prefix level} {
    global tie_net
    set index 0
    while {[dict exists $tie_net "$level $index"]} {
        set net [dict get $tie_net "$level $index"]
        if {[llength [$net getITerms]] - 1 < 8} {
            return $net
        }
        incr index
    }
    return [new_tie $prefix $level $index]
}

# Groups within half a pitch of the output register's column
set east_column_x 1e12
foreach region [$block getRegions] {
    if {[$region getName] eq "output_register"} {
        set east_column_x [expr {[um [[lindex [$region getBoundaries] 0] xMin]] - $::env(SPARE_PITCH) / 2.0}]
    }
}

set low_master   [$db findMaster [lindex $::env(SPARE_TIE_CELLS) 0]]
set high_master  [$db findMaster [lindex $::env(SPARE_TIE_CELLS) 1]]
set spare_area   0.0
set spare_count  0

set sites [lsort -real -index 0 $sites]
set sites [lsort -real -index 1 $sites]
set group_index 0
foreach site $sites {
    lassign $site x y
    set prefix "$::env(SPARE_PREFIX)${group_index}"

    set region_group NULL
    foreach entry $open_regions {
        if {[inside $x $y [lindex $entry 1]]} {
            set region_group [$block findGroup [lindex $entry 0]]
            set region_box   [lindex $entry 1]
        }
    }

    # The east column's groups take their own mix
    set cells $::env(SPARE_CELLS)
    if {$x >= $east_column_x} {
        set cells $::env(SPARE_EAST_CELLS)
    }

    # Tie cells and their nets
    set tie_net [dict create]
    set members {}
    foreach level {low high} {
        new_tie $prefix $level 0
    }

    # Gates and the scan flop. The flop has no dont-touch, which the clock
    # tree builder refuses on a sink, and the ECO's hold repair may buffer
    # its scan input. It is kept because its output drives the next scan
    # flop once the chains are stitched. Until then its scan input reads
    # its own output, as scan_replace leaves every flop.
    set counts [dict create]
    foreach master_name $cells {
        set function [function_of $master_name]
        dict incr counts $function
        set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_${function}_[expr {[dict get $counts $function] - 1}]"]
        lappend members $inst
        if {[$inst findITerm CLK] ne "NULL"} {
            set q_net [odb::dbNet_create $block "[$inst getName]_q"]
            [$inst findITerm Q]       connect $q_net
            [$inst findITerm SCD]     connect $q_net
            [$inst findITerm CLK]     connect $clock_net
            [$inst findITerm SCE]     connect $scan_enable_net
            [$inst findITerm D]       connect [tie_for $prefix low]
            [$inst findITerm RESET_B] connect [tie_for $prefix high]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [tie_for $prefix [tie_level $master_name [[$iterm getMTerm] getName]]]
            }
        }
    }

    # Gates, ties and tie nets keep through every repair. The dont-touch
    # goes on last, because a dont-touch pin takes no new connection.
    foreach net [dict values $tie_net] {
        if {[llength [$net getITerms]] - 1 > 8} {
            error "$prefix: a tie drives more than 8 inputs"
        }
        $net setDoNotTouch 1
    }
    foreach inst $members {
        if {[$inst findITerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }

    # In one row, west to east from the site, for the detailed placer to
    # legalize. A group inside a core region joins that region.
    set width 0.0
    foreach inst $members {
        set width [expr {$width + [um [[$inst getMaster] getWidth]]}]
    }
    set place_x [expr {$x - $width / 2}]

    # A group that joins a region lies wholly inside it
    if {$region_group ne "NULL"} {
        set place_x [expr {min(max($place_x, [lindex $region_box 0]), [lindex $region_box 2] - $width)}]
    }
    foreach inst $members {
        set master [$inst getMaster]
        $inst setLocation [expr {round($place_x * $units)}] [expr {round(($y - $row_height / 2) * $units)}]
        $inst setPlacementStatus PLACED
        if {$region_group ne "NULL"} {
            $region_group addInst $inst
        }
        set place_x     [expr {$place_x + [um [$master getWidth]]}]
        set spare_area  [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr spare_count
    }
    incr group_index
}

global_connect
puts [format "spare cells: %d groups, %d cells, %.0f um2" $group_index $spare_count $spare_area]
