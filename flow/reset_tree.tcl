# ============================================================================
# reset_tree.tcl      Balanced buffer tree for the chip reset
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------

# The tree hangs from the reset's test-mode mux, so that capture mode, where
# rst_n passes the mux, uses the same tree as the synchronized reset
set reset_muxes {}
foreach inst [$block getInsts] {
    if {[string match "$::env(RESET_TREE_UNIT).*" [$inst getName]] &&
        [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        lappend reset_muxes $inst
    }
}
if {[llength $reset_muxes] != 1} {
    error "reset_tree: [llength $reset_muxes] muxes in $::env(RESET_TREE_UNIT), one expected"
}
set reset_mux  [lindex $reset_muxes 0]
set reset_root [[$reset_mux findITerm X] getNet]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every pin behind the buffers and inverters that synthesis and placement
# left on the root net is a sink. The tree is built without inverters, so
# a sink behind an odd number of them stops the run.
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set old_repeaters {}
set old_nets      {}
set sinks         {}
set pending       [list [list $reset_root 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {[llength [$net getBTerms]]} {
        error "reset_tree: [$net getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set output [[output_iterm $inst] getNet]
            lappend old_repeaters $inst
            if {$output ne "NULL"} {
                lappend old_nets $output
                lappend pending [list $output [expr {[string match sg13g2_inv* $master] ? !$inverted : $inverted}]]
            }
            continue
        }
        if {$inverted} {
            error "reset_tree: [$inst getName]/[[$iterm getMTerm] getName] takes the inverted reset"
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "reset_tree: [$inst getName] is not placed"
        }
        lappend sinks [list $x $y $iterm]
    }
}
if {![llength $sinks]} {
    error "reset_tree: no sinks on [$reset_root getName]"
}

# ----------------------------------------------------------------------------
# Old repeaters
# ----------------------------------------------------------------------------

foreach sink $sinks {
    [lindex $sink 2] disconnect
}
foreach inst $old_repeaters {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}
puts "Reset tree: [llength $sinks] sinks, [llength $old_repeaters] old repeaters removed"

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
}

# Halves of equal count, cut across the longer side, each split again
# until 2^splits parts remain
proc split_points {points splits} {
    if {$splits == 0} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half   [expr {[llength $sorted] / 2}]
    concat [split_points [lrange $sorted 0 $half-1] [expr {$splits - 1}]] \
           [split_points [lrange $sorted $half end] [expr {$splits - 1}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Leaf groups take at most the fanout limit of sinks
set fanout $::env(RESET_TREE_FANOUT)

# Each level above the leaves splits every group alike, so that every sink
# sits at the same depth. A level takes as many halvings as the fanout
# allows while every net stays within the radius, and at least one.
set max_split [expr {int(floor(log($fanout) / log(2)))}]
set radius    [expr {$::env(RESET_TREE_RADIUS) * $units}]

proc plan_levels {sinks} {
    global fanout max_split radius units
    set leaf_split 0
    while {ceil(double([llength $sinks]) / (1 << $leaf_split)) > $fanout} {
        incr leaf_split
    }
    set schedule  {}
    set reaches   {}
    set groups    [list $sinks]
    set remaining $leaf_split
    while {$remaining > 0} {
        for {set splits [expr {min($max_split, $remaining)}]} {$splits >= 1} {incr splits -1} {
            set next  {}
            set reach 0
            foreach group $groups {
                set center [centroid $group]
                foreach part [split_points $group $splits] {
                    set reach [expr {max($reach, [distance $center [centroid $part]])}]
                    lappend next $part
                }
            }
            if {$reach <= $radius || $splits == 1} {
                break
            }
        }
        lappend schedule $splits
        lappend reaches [expr {$reach / $units}]
        set groups $next
        incr remaining -$splits
    }
    set leaf_reach 0
    foreach group $groups {
        set center [centroid $group]
        foreach point $group {
            set leaf_reach [expr {max($leaf_reach, [distance $center $point])}]
        }
    }
    lappend reaches [expr {$leaf_reach / $units}]
    list $schedule $reaches
}

# The sinks above the lowest memory row get a subtree of their own, so that
# one tree net crosses that row, whose openings the memory strip's nets
# fill. Its top levels take a single child each until both subtrees are
# equally deep.
set strip_row ""
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $::env(RESET_TREE_STRIP_MACRO)} {
        set strip_row [$inst getBBox]
    }
}
if {$strip_row eq ""} {
    error "reset_tree: no macro $::env(RESET_TREE_STRIP_MACRO)"
}
set lower_sinks {}
set upper_sinks {}
foreach sink $sinks {
    if {[lindex $sink 1] > [$strip_row yMax]} {
        lappend upper_sinks $sink
    } else {
        lappend lower_sinks $sink
    }
}
set parts {}
foreach part_sinks [list $lower_sinks $upper_sinks] {
    if {[llength $part_sinks]} {
        lappend parts [list $part_sinks {*}[plan_levels $part_sinks]]
    }
}
set depth [tcl::mathfunc::max {*}[lmap part $parts {llength [lindex $part 1]}]]
set level_reach [lindex $parts 0 2]

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# Macros and pads that a buffer at a centroid may land on
set blockages {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover]} {
        lappend blockages [$inst getBBox]
    }
}
set rows [lmap row [$block getRows] {$row getBBox}]

proc free_site {x y} {
    global blockages rows
    foreach box $blockages {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 0
        }
    }
    foreach box $rows {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# A buffer stands at the centroid of its loads, or on the nearest load
# where that point is covered
proc place_buffer {buffer loads} {
    set center [centroid $loads]
    if {![free_site {*}$center]} {
        set nearest [lindex $loads 0]
        foreach load $loads {
            if {[distance $center $load] < [distance $center $nearest]} {
                set nearest $load
            }
        }
        set center [lrange $nearest 0 1]
    }
    $buffer setLocation {*}$center
    $buffer setPlacementStatus PLACED
    return $center
}

set buffer_count 0
set tree_insts   {}
set tree_nets    [list $reset_root]

proc new_buffer {master_name level} {
    global block db buffer_count tree_insts tree_nets
    set buffer [odb::dbInst_create $block [$db findMaster $master_name] "reset_tree_buffer_${level}_$buffer_count"]
    set net    [odb::dbNet_create $block "reset_tree_net_${level}_$buffer_count"]
    [$buffer findITerm X] connect $net
    lappend tree_insts $buffer
    lappend tree_nets  $net
    incr buffer_count
    list $buffer $net
}

# Returns the buffer's input pin with its location
proc build_level {points schedule level} {
    if {![llength $schedule]} {
        lassign [new_buffer $::env(RESET_TREE_LEAF_BUFFER) $level] buffer net
        foreach point $points {
            [lindex $point 2] connect $net
        }
    } else {
        set children {}
        foreach part [split_points $points [lindex $schedule 0]] {
            lappend children [build_level $part [lrange $schedule 1 end] [expr {$level + 1}]]
        }
        lassign [new_buffer $::env(RESET_TREE_BUFFER) $level] buffer net
        foreach child $children {
            [lindex $child 2] connect $net
        }
        set points $children
    }
    set location [place_buffer $buffer $points]
    list {*}$location [$buffer findITerm A]
}

set tops {}
foreach part $parts {
    lassign $part part_sinks schedule
    set schedule [concat [lrepeat [expr {$depth - [llength $schedule]}] 0] $schedule]
    lappend tops [build_level $part_sinks $schedule 1]
}

# The mux, a small cell, stands far from the middle of the sinks. A buffer
# beside it drives the long wire to the top of the tree, which the mux
# alone drove with 0.5 ns of slew and left open to crosstalk.
lassign [new_buffer $::env(RESET_TREE_BUFFER) 0] root_buffer root_net
[$root_buffer findITerm A] connect $reset_root
foreach top $tops {
    [lindex $top 2] connect $root_net
}
set mux_box [$reset_mux getBBox]
$root_buffer setLocation [$mux_box xMin] [$mux_box yMin]
$root_buffer setPlacementStatus PLACED

# Repair after this point leaves the tree as built
foreach inst $tree_insts {
    $inst setDoNotTouch 1
}
foreach net $tree_nets {
    $net setDoNotTouch 1
}

puts "Reset tree: [llength $lower_sinks] sinks below and [llength $upper_sinks] above the lowest memory row, $depth levels above the leaves (lower halvings [lindex $parts 0 1], reach by level [lmap reach $level_reach {format %.0f $reach}] um), $buffer_count buffers, [expr {$depth + 2}] stages to every sink"
