# ============================================================================
# ci_checks.tcl      Constraints, macros and supplies after global placement
# ============================================================================

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/4_1_global_place.odb
read_sdc constraints/$::env(MODE).sdc
source flow/layer_rc.tcl

set block  [ord::get_db_block]
set faults 0

proc fault {text} {
    global faults
    puts "FAIL $text"
    incr faults
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A name that matches nothing has already stopped the run at read_sdc
estimate_parasitics -placement
set setup_report $::env(REPORTS_DIR)/check_setup_$::env(MODE).rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $setup_report
set channel [open $setup_report]
set setup_text [string trim [read $channel]]
close $channel
if {$setup_text ne ""} {
    fault "$::env(MODE) constraints leave gaps, see $setup_report"
    puts $setup_text
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every macro is fixed inside the core's bounding box (the supervisor in the
# notch) and on the manufacturing grid, and no two overlap
set grid  [expr {round([[$block getTech] getManufacturingGrid])}]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fault "$name is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            fault "$name overlaps $other"
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "macros checked: [expr {[llength $boxes] / 5}]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin is on a supply net, and each grid is joined to its pads.
# Cells are not on their rows yet, so the grid is checked as at floorplan.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fault "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fault "$net grid: $message"
    }
}

if {$faults} {
    error "$faults faults after global placement"
}
puts "ci checks passed in $::env(MODE) mode"

# The checks above judge the run, not the tool's own
if {[info exists ::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}
