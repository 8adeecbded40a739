# ============================================================================
# check_area.tcl      Hold-buffer share of the cell area
# ============================================================================

source flow/abstracts.tcl
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Hold repair names its buffers hold*, and only it uses delay cells.
# Fill and decap cells are no part of the cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![$master isCore] || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($units) / $units}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* $name]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}

set share [expr {100.0 * $hold_area / $cell_area}]
set pass  [expr {$share < $::env(HOLD_BUFFER_SHARE)}]
puts [format "%s  hold buffers       %d cells, %.0f of %.0f um2 cell area, %.2f%%, limit %s%%" \
    [expr {$pass ? "PASS" : "FAIL"}] $hold_count $hold_area $cell_area $share $::env(HOLD_BUFFER_SHARE)]
if {!$pass} {
    error "hold buffers take too much of the cell area"
}
