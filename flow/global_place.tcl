# ============================================================================
# global_place.tcl      Timing- and routability-driven global placement
# ============================================================================

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/3_pdn.odb
read_sdc constraints/func.sdc
source flow/layer_rc.tcl
source flow/forwarded_clocks.tcl
source flow/forwarded_pads.tcl
source flow/sram_drivers.tcl

release_sram_drivers 0

set options [list -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend options -routability_driven
}
global_placement {*}$options
release_sram_drivers 1

source flow/version_ties.tcl
source flow/spare_cells.tcl

write_db  $::env(RESULTS_DIR)/4_1_global_place.odb
write_def $::env(RESULTS_DIR)/4_1_global_place.def

# The netlist that CI proves equal to the RTL
write_verilog $::env(RESULTS_DIR)/4_1_global_place.v
