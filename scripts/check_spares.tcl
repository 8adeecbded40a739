# ============================================================================
# check_spares.tcl      Spare groups: contents, ties, scan and reach
# ============================================================================

source flow/abstracts.tcl
read_def $::env(ROUTED_DEF)

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set failed 0

proc result {name pass text} {
    global failed
    puts [format "%s  %-14s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
    if {!$pass} {
        incr failed
    }
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc center {inst} {
    set box   [$inst getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The port whose pad drives a net, through buffers, inverters and clock
# gates
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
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
            sg13g2_dlygate* -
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

# Whether a net reaches a scan input, a lockup latch or a scan output mux,
# directly or through buffers and delay cells
proc reaches_scan_pin {net {depth 0}} {
    if {$net eq "NULL" || $depth > 32} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set name [plain_name $inst]
        if {$pin eq "SCD"
            || ($pin eq "D" && [string match scan_lockup_* $name])
            || ($pin eq "A1" && [string match "$::env(SCAN_OUTPUT_MUX).scan_out_mux_*" $name])} {
            return 1
        }
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            if {[reaches_scan_pin [[$inst findITerm X] getNet] [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set groups {}
foreach inst [$block getInsts] {
    if {[regexp "^${prefix}(\[0-9\]+)_" [plain_name $inst] -> index]} {
        dict lappend groups $index $inst
    }
}

# A group holds one of the two mixes, with at least one tie cell of each
# level and no other cell
set mixes      [list [lsort $::env(SPARE_CELLS)] [lsort $::env(SPARE_EAST_CELLS)]]
set incomplete {}
set area       0.0
set east       0
dict for {index members} $groups {
    set masters [lsort [lmap inst $members {[$inst getMaster] getName}]]
    set gates   {}
    set ties    {}
    foreach master $masters {
        if {$master in $::env(SPARE_TIE_CELLS)} {
            lappend ties $master
        } else {
            lappend gates $master
        }
    }
    set ties [lsort -unique $ties]
    if {$gates ni $mixes || $ties ne [lsort $::env(SPARE_TIE_CELLS)]} {
        lappend incomplete "group $index holds $masters"
    }
    if {$gates eq [lindex $mixes 1]} {
        incr east
    }
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units) / $units}]
    }
}
set group_count [dict size $groups]
result groups [expr {$group_count > 0 && $east > 0 && ![llength $incomplete]}] \
    [format "%d groups, %d of them of the east column's mix, %.0f um2, %d incomplete" $group_count $east $area [llength $incomplete]]
foreach line [lrange $incomplete 0 9] {
    puts "      $line"
}

# ----------------------------------------------------------------------------
# Spares used by an ECO
# ----------------------------------------------------------------------------

# The cells that ECO_SPARES lists leave the tie checks below and are checked
# for real connections instead. Every other spare keeps all of its checks.
set used {}
if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""} {
    source scripts/eco_spare_list.tcl
    set used [read_eco_spares $::env(ECO_SPARES)]
}

# A used spare stays where it was placed. At least one input other than the
# flop's clock and scan pins comes from a cell that is no tie, and a gate's
# output drives a pin or a port. A floating input is a fault.
proc used_spare_faults {inst index sequential entry} {
    global units
    lassign $entry group x y function
    set name   [plain_name $inst]
    set faults {}
    if {$group != $index} {
        lappend faults "$name is listed in group $group, not $index"
    }
    lassign [$inst getLocation] origin_x origin_y
    set origin_x [expr {$origin_x / double($units)}]
    set origin_y [expr {$origin_y / double($units)}]
    if {abs($origin_x - $x) > 0.005 || abs($origin_y - $y) > 0.005} {
        lappend faults [format "%s is listed at (%.3f, %.3f) but placed at (%.3f, %.3f)" $name $x $y $origin_x $origin_y]
    }
    set driven 0
    set loaded 0
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ($sequential && $pin in {CLK SCE SCD Q})} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
            if {$driver eq "NULL" && ($net eq "NULL" || [llength [$net getBTerms]] == 0)} {
                lappend faults "$name/$pin is open"
            } elseif {$driver eq "NULL" || [[$driver getMaster] getName] ni $::env(SPARE_TIE_CELLS)} {
                incr driven
            }
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            incr loaded
        }
    }
    if {!$driven} {
        lappend faults "$name is listed as used, but every input comes from a tie"
    }
    if {!$sequential && !$loaded} {
        lappend faults "$name is listed as used, but its output drives nothing"
    }
    return $faults
}

# ----------------------------------------------------------------------------
# Ties and outputs
# ----------------------------------------------------------------------------

# Every input of a gate, and the flop's data and reset, come from a tie cell
# of the same group. Every output is open except the flop's Q, which must
# lead into a scan chain. The flop's clock comes from the clock port and
# its scan enable from the scan enable port.
set tied    0
set open    0
set faults  {}
set flops   {}
set members_used {}
set used_faults  {}
dict for {index members} $groups {
    foreach inst $members {
        set name   [plain_name $inst]
        set master [[$inst getMaster] getName]
        if {$master in $::env(SPARE_TIE_CELLS)} {
            continue
        }
        set sequential [expr {[$inst findITerm CLK] ne "NULL"}]
        if {$sequential} {
            lappend flops $name
        }
        if {[dict exists $used $name]} {
            lappend members_used $name
            lappend used_faults {*}[used_spare_faults $inst $index $sequential [dict get $used $name]]
        }
        set tie_pins [expr {[dict exists $used $name] ? {} : [$inst getITerms]}]
        foreach iterm $tie_pins {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {$sequential && $pin in {CLK SCE SCD Q}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
                if {$driver ne "NULL" && [[$driver getMaster] getName] in $::env(SPARE_TIE_CELLS)
                    && [string match "${prefix}${index}_*" [plain_name $driver]]} {
                    incr tied
                } else {
                    lappend faults "$name/$pin is not tied within its group"
                }
            } elseif {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
                incr open
            } else {
                lappend faults "$name/$pin is joined to [expr {[llength [$net getITerms]] - 1}] other pins"
            }
        }
        if {$sequential} {
            set clock [source_port [[$inst findITerm CLK] getNet]]
            if {$clock ne $::env(SPARE_CLOCK_PORT)} {
                lappend faults "$name is clocked from '$clock'"
            }
            set enable [source_port [[$inst findITerm SCE] getNet]]
            if {$enable ne $::env(SCAN_ENABLE_PORT)} {
                lappend faults "$name takes its scan enable from '$enable'"
            }
            if {![reaches_scan_pin [[$inst findITerm Q] getNet]]} {
                lappend faults "$name/Q reaches no scan input"
            }
        }
    }
}
result connections [expr {$group_count > 0 && ![llength $faults]}] \
    "$tied inputs tied, $open outputs open, [llength $faults] faults"
foreach line [lrange $faults 0 9] {
    puts "      $line"
}

if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""} {
    dict for {name entry} $used {
        if {$name ni $members_used} {
            lappend used_faults "$name is listed as used, but is no gate or flop of a spare group"
        }
    }
    result used [expr {![llength $used_faults]}] \
        "[dict size $used] spares listed in $::env(ECO_SPARES), [llength $members_used] found, [llength $used_faults] faults"
    foreach name $members_used {
        lassign [dict get $used $name] group x y function
        puts [format "      %-20s group %-4s %s" $name $group $function]
    }
    foreach line [lrange $used_faults 0 9] {
        puts "      $line"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chain_list $::env(RESULTS_DIR)/chains.txt
set listed {}
if {[file exists $chain_list]} {
    set handle [open $chain_list]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\d+ \d+ flop (\S+)} $line -> name] && [string match "${prefix}*" $name]} {
            lappend listed $name
        }
    }
    close $handle
    set missing {}
    foreach name $flops {
        if {$name ni $listed} {
            lappend missing $name
        }
    }
    set extra {}
    foreach name $listed {
        if {$name ni $flops} {
            lappend extra $name
        }
    }
    result chains [expr {[llength $flops] > 0 && ![llength $missing] && ![llength $extra]}] \
        "[llength $flops] spare flops, [llength $listed] in $chain_list, [llength $missing] missing, [llength $extra] not in the layout"
} else {
    result chains 0 "no chain list at $chain_list"
}

# ----------------------------------------------------------------------------
# Spread and reach
# ----------------------------------------------------------------------------

# A group's centre is the mean of its members' centres
set centers {}
set widest  0.0
dict for {index members} $groups {
    set xs [lmap inst $members {lindex [center $inst] 0}]
    set ys [lmap inst $members {lindex [center $inst] 1}]
    set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    dict set centers $index [list $x $y]
    foreach inst $members {
        lassign [center $inst] member_x member_y
        set widest [expr {max($widest, hypot($member_x - $x, $member_y - $y))}]
    }
}
result spread [expr {$group_count > 0 && $widest <= $::env(SPARE_SPREAD)}] \
    [format "members lie up to %.1f um from their group's centre, limit %s um" $widest $::env(SPARE_SPREAD)]

# Group centres in bins one reach wide, so that each cell looks at the bins
# around its own
set reach $::env(SPARE_REACH)
set bins  {}
dict for {index point} $centers {
    dict lappend bins "[expr {int([lindex $point 0] / $reach)}] [expr {int([lindex $point 1] / $reach)}]" $point
}

set checked 0
set worst   0.0
set worst_cell ""
set beyond  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
        continue
    }
    lassign [center $inst] x y
    set bin_x   [expr {int($x / $reach)}]
    set bin_y   [expr {int($y / $reach)}]
    set nearest 1e12
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]"
            if {[dict exists $bins $key]} {
                foreach point [dict get $bins $key] {
                    set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
                }
            }
        }
    }
    incr checked
    if {$nearest > $reach} {
        lappend beyond [plain_name $inst]
    } elseif {$nearest > $worst} {
        set worst      $nearest
        set worst_cell [plain_name $inst]
    }
}
result reach [expr {$group_count > 0 && $checked > 0 && ![llength $beyond]}] \
    [format "%d cells, %d beyond %s um of a group, farthest within it %.1f um (%s)" \
        $checked [llength $beyond] $reach $worst $worst_cell]
foreach name [lrange $beyond 0 9] {
    puts "      out of reach: $name"
}

if {$failed} {
    error "$failed spare checks failed"
}
