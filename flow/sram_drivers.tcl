# ============================================================================
# sram_drivers.tcl      Upper SRAM rows' input drivers out of core regions
# ============================================================================

# An inverter or buffer of core 1 or 2 whose loads are all pins of its own
# SRAMs leaves the core's region. Its input mostly crosses the lowest memory
# row already, since a sibling load stands in the channel, so a driver kept
# in the region sends the signal across the row a second time. Placement
# and repair put their new buffers in the region they stand in, so the step
# runs again after each of them.
proc release_sram_drivers {move} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set upper [lrange $::env(MEMORY_ROWS) 1 end]

    # Free band of the channel, between the capture strips of the upper rows
    set row_1 [find_sram [lindex $upper 0]]
    set row_2 [find_sram [lindex $upper 1]]
    lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
    set edge [expr {round(($halo_y + $::env(CAPTURE_REGION_DEPTH)) * $units)}]
    set band_y0 [expr {[[$row_1 getBBox] yMax] + $edge}]
    set band_y1 [expr {[[$row_2 getBBox] yMin] - $edge}]

    set released 0
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if {$group eq "NULL" || [$group getName] ni $upper} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_inv_* $master] && ![string match sg13g2_buf_* $master]} {
            continue
        }
        set loads  {}
        set memory 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm} {
                    continue
                }
                lappend loads $load
                set other [$load getInst]
                if {![[$other getMaster] isBlock] ||
                    ![string match "u_core.[$group getName].*" [string map {\\ {}} [$other getName]]]} {
                    set memory 0
                }
            }
        }
        if {[llength $loads] == 0 || !$memory} {
            continue
        }
        $group removeInst $inst
        incr released

        # Into the channel, level with the pins it drives
        if {$move} {
            set x 0.0
            foreach load $loads {
                lassign [$load getAvgXY] found pin_x pin_y
                set x [expr {$x + $pin_x}]
            }
            set x [expr {round($x / [llength $loads])}]
            set y [expr {round(($band_y0 + $band_y1) / 2.0)}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
    puts "SRAM input drivers out of the core regions: $released"
}

proc find_sram {unit} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] &&
            [string match "u_core.$unit.u_imem.*u_macro" [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    error "no instruction SRAM for $unit"
}
