# ============================================================================
# spares.tcl      Spare cell list of the routed chip
# ============================================================================

read_db $::env(VIEWS_DB)

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# Spares that an ECO has used, when ECO_SPARES names its list
set used {}
set eco  [expr {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""}]
if {$eco} {
    source scripts/eco_spare_list.tcl
    set used [read_eco_spares $::env(ECO_SPARES)]
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# The tie level or the use of each input, as an ECO finds it
proc input_use {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return open
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            switch -glob [[[$driver getInst] getMaster] getName] {
                sg13g2_tielo { return low }
                sg13g2_tiehi { return high }
            }
        }
    }
    switch [[$iterm getMTerm] getName] {
        CLK     { return clock }
        SCE     { return scan_enable }
        SCD     { return chain }
    }
    return [string map {\\ {}} [$net getName]]
}

set rows {}
set area 0.0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![regexp "^${prefix}(\[0-9\]+)_" $name -> group]} {
        continue
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs "[[$iterm getMTerm] getName]=[input_use $iterm]"
        }
    }
    set row [list $group $name [$master getName] [expr {$x / double($units)}] [expr {$y / double($units)}] \
        [$inst getOrient] [expr {[llength $inputs] ? [join [lsort $inputs] ,] : "-"}]]
    if {$eco} {
        lappend row [expr {[dict exists $used $name] ? "used: [lindex [dict get $used $name] 3]" : "spare"}]
    }
    lappend rows $row
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units) / $units}]
}
if {![llength $rows]} {
    error "no cell named ${prefix}* in $::env(VIEWS_DB)"
}

set names [lmap row $rows {lindex $row 1}]
dict for {name entry} $used {
    if {$name ni $names} {
        error "$::env(ECO_SPARES) lists $name, which is no spare cell of $::env(VIEWS_DB)"
    }
}

set groups [llength [lsort -unique [lmap row $rows {lindex $row 0}]]]
set file [open $::env(VIEWS_SPARES) w]
puts $file "# chimes_chip spare cells, written by flow/views/spares.tcl from the final database."
puts $file "#"
puts $file "# One cell a line: group, instance, cell, x and y of the placement origin"
puts $file "# (um, as in the DEF), orientation, and the inputs with what drives them"
puts $file "# (low or high for a tie cell of the group, clock, scan_enable or chain)."
if {$eco} {
    puts $file "# An input of a used cell names its net. The last column marks each cell"
    puts $file "# spare, or used with the function that the ECO gave it. The outputs of"
    puts $file "# spare cells are open except the flop's Q, which drives the next scan"
    puts $file "# input of its chain."
} else {
    puts $file "# Every output is open except the flop's Q, which drives the next scan"
    puts $file "# input of its chain."
}
puts $file "#"
if {$eco} {
    puts $file [format "# %d groups, %d cells, %.1f um2, %d used" $groups [llength $rows] $area [dict size $used]]
    puts $file [format "%-7s %-24s %-18s %10s %10s %-6s %s %s" "# group" instance cell x y orient inputs use]
    set line_format "%-7s %-24s %-18s %10.2f %10.2f %-6s %s %s"
} else {
    puts $file [format "# %d groups, %d cells, %.1f um2" $groups [llength $rows] $area]
    puts $file [format "%-7s %-24s %-18s %10s %10s %-6s %s" "# group" instance cell x y orient inputs]
    set line_format "%-7s %-24s %-18s %10.2f %10.2f %-6s %s"
}
foreach row [lsort -integer -index 0 [lsort -index 1 $rows]] {
    puts $file [format $line_format {*}$row]
}
close $file
if {$eco} {
    puts [format "spares: %d groups, %d cells, %.1f um2, %d used" $groups [llength $rows] $area [dict size $used]]
} else {
    puts [format "spares: %d groups, %d cells, %.1f um2" $groups [llength $rows] $area]
}
