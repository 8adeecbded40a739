# ============================================================================
# global_route.tcl      SRAM pin diodes, global route and antenna repair
# ============================================================================

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/5_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
source flow/flow_timing.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM pin diodes
# ----------------------------------------------------------------------------

# The router's antenna check sees no gate area behind an SRAM input and no
# diffusion behind its outputs, so the kit's deck can find faults that the
# router passes. A diode stands beside each such pin and gate.
set diode_master [$db findMaster $::env(ANTENNA_CELL)]
set diode_count  0

proc add_diode {net x y} {
    global block diode_master diode_count units
    set diode [odb::dbInst_create $block $diode_master "sram_diode_$diode_count"]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {round($x)}] [expr {round($y)}]
    $diode setPlacementStatus PLACED
    incr diode_count
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "supply_supervisor"} {
        continue
    }
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set below [expr {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2 ? [$macro_box yMin] - 4 * $units : [$macro_box yMax] + 4 * $units}]
            add_diode $net $x $below
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    set box [[$load getInst] getBBox]
                    add_diode $net [$box xMax] [$box yMin]
                }
            }
        }
    }
}
puts "SRAM pin diodes: $diode_count"

global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set_global_routing_layer_adjustment Metal2          $::env(GRT_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3          $::env(GRT_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4-TopMetal1 $::env(GRT_ADJUSTMENT_UPPER)

global_route \
    -congestion_report_file $::env(REPORTS_DIR)/5_2_congestion.rpt \
    -allow_congestion \
    -verbose

estimate_parasitics -global_routing
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt

write_db  $::env(RESULTS_DIR)/5_2_global_route.odb
write_def $::env(RESULTS_DIR)/5_2_global_route.def
write_guides $::env(RESULTS_DIR)/5_2_global_route.guide

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_2_global_route.rpt
report_wns                                                                   > $report
report_tns                                                                  >> $report
report_worst_slack -min                                                     >> $report
report_design_area                                                          >> $report
report_checks -path_delay max -group_path_count 3 -format end               >> $report
report_checks -path_delay min -group_path_count 3 -format end               >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} >> $report
