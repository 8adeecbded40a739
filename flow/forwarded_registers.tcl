# ============================================================================
# forwarded_registers.tcl      Toggle registers beside their clock pads
# ============================================================================

# Global placement leaves a toggle register where its logic pulls it,
# hundreds of microns from its pad, and the slow edge on that wire takes
# more of the forwarded clock's period than it has to spare. Each register
# and the buffer of its other loads move to the core point nearest the
# pad's input, and legalization finds them room there.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set units [$block getDbUnitsPerMicron]

foreach clock {in_clk out_clk} {
    set pad_input [[$block findInst u_pad_$clock] findITerm c2p]
    lassign [$pad_input getAvgXY] found x y
    set register ""
    set buffer   ""
    foreach iterm [[$pad_input getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set register $inst
        } elseif {[string match forwarded_${clock}_loads* [$inst getName]]} {
            set buffer $inst
        }
    }
    if {$register eq "" || $buffer eq ""} {
        error "forwarded_registers: no toggle register or load buffer on the $clock pad"
    }

    set margin [expr {10 * $units}]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    foreach inst [list $register $buffer] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts [format "forwarded_registers: %s and %s near (%.1f, %.1f)" [$register getName] [$buffer getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
