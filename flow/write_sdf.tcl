# ============================================================================
# write_sdf.tcl      SDF of the routed database at one corner
# ============================================================================

source flow/corners.tcl
read_db $::env(SDF_DATABASE)

# Board loads and input slews come with the functional constraints. Their
# case analysis is taken back, because a pin held constant leaves the scan
# multiplexers' arcs and checks out of the file.
read_sdc constraints/func.sdc
unset_case_analysis [get_pins u_core.u_tap.test_mode*/Q]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# One corner per session
set corner [lindex $corners 0]
read_spef -corner $corner $::env(SDF_SPEF)
report_parasitic_annotation

write_sdf -corner $corner -divider / -digits 4 -compute_unused_arcs $::env(SDF_FILE)
puts "SDF $corner [file size $::env(SDF_FILE)] bytes"
