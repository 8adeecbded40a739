# ============================================================================
# floorplan.tcl      L-shaped core, pad ring, macro strips and supervisor
# ============================================================================

source flow/abstracts.tcl
source flow/libraries.tcl

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design chimes_chip
read_sdc constraints/func.sdc
source flow/layer_rc.tcl

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# The core is given as the L itself, so rows exist only in the two arms and
# the elbow, and the notch is left to the supervisor
lassign $::env(CORE_AREA)  core_x0 core_y0 core_x1 core_y1
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1
lassign $::env(DIE_AREA)   die_x0 die_y0 die_x1 die_y1

set core_outline [list \
    $core_x0  $core_y0 \
    $core_x1  $core_y0 \
    $core_x1  $notch_y0 \
    $notch_x0 $notch_y0 \
    $notch_x0 $core_y1 \
    $core_x0  $core_y1]
set die_outline [list $die_x0 $die_y0 $die_x1 $die_y0 $die_x1 $die_y1 $die_x0 $die_y1]

initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_outline -core_area $core_outline

# Tracks on the cells' grid: 0.48 um across and 0.42 um up to Metal5
make_tracks Metal1    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal2    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal3    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal4    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal5    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -power  -pin_pattern {^VDD$}
add_global_connection -net VSS   -ground -pin_pattern {^VSS$}
add_global_connection -net VDD   -power  -pin_pattern {^vdd$}
add_global_connection -net VSS   -ground -pin_pattern {^vss$}
add_global_connection -net VDD   -power  -pin_pattern {^VDD!$}
add_global_connection -net VDD   -power  -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS   -ground -pin_pattern {^VSS!$}
add_global_connection -net IOVDD -power  -pin_pattern {^iovdd$}
add_global_connection -net IOVSS -ground -pin_pattern {^iovss$}

source flow/pad_ring.tcl
source flow/macros.tcl

global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
