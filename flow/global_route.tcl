# ============================================================================
# global_route.tcl      SRAM pin diodes, global route, repair and antennas
# ============================================================================

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/5_1_cts.odb
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/layer_rc.tcl
source flow/flow_timing.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM pin diodes
# ----------------------------------------------------------------------------

# The router's antenna check sees no gate area behind an SRAM input, so the
# kit's deck can find faults that the router passes. A diode stands beside
# each such pin. The nets that an SRAM drives need none here: the router
# finds no diffusion behind an SRAM output and so checks them strictly,
# and antenna repair places what they need. The diode's capacitance would
# otherwise add to the SRAM output's load, which its limit does not allow.
set diode_master [$db findMaster $::env(ANTENNA_CELL)]
set diode_count  0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "supply_supervisor"} {
        continue
    }
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set below [expr {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2 ? [$macro_box yMin] - 4 * $units : [$macro_box yMax] + 4 * $units}]
        set diode [odb::dbInst_create $block $diode_master "sram_diode_$diode_count"]
        [$diode findITerm A] connect $net
        $diode setLocation [expr {round($x)}] [expr {round($below)}]
        $diode setPlacementStatus PLACED
        incr diode_count
    }
}
puts "SRAM pin diodes: $diode_count"

# ----------------------------------------------------------------------------
# Scan input delay
# ----------------------------------------------------------------------------

# In test mode the tester's data at in_port holds for no time after the clock
# edge at its pin, while the chain heads and the sample registers clock later
# on the tree. Each in_port input gets a fixed string of delay cells behind
# its pad, so that this interface does not follow the tree; the ECO repairs
# what test-mode hold still misses.
foreach port [get_ports $::env(SCAN_INPUT_PORT)*] {
    set pad     [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port]] -filter "ref_name =~ sg13g2_IOPad*"]
    set pad_net [get_nets -of_objects [get_pins -of_objects $pad -filter "direction == output"]]
    set loads   [get_pins -of_objects $pad_net -filter "direction == input"]
    for {set stage 0} {$stage < $::env(SCAN_INPUT_DELAY_CELLS)} {incr stage} {
        set delay [insert_buffer -buffer_cell $::env(SCAN_INPUT_DELAY_CELL) -load_pins $loads \
            -buffer_name scan_input_delay -net_name scan_input_delay_net]
        set_dont_touch $delay
    }
}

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

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

# Wires that cross a macro strip come out longer on the global routes than
# in the placement estimate, so slew, load and setup are repaired again.
# The margin covers the difference between the router's extraction and
# sign-off's.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
detailed_placement
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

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
