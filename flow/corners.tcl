# ============================================================================
# corners.tcl      Slow and fast timing of cells, pads and macros
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

proc macro_view {folder name} {
    global platform_dir sram_dir
    lindex [glob $platform_dir/$folder/$name $sram_dir/$folder/$name] 0
}

# The kit's SRAM views stop at -55 C, which stands in for -40 C. The
# typical corner serves reports alone.
set conditions {
    slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C}
    fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}
    typ  {1p20V_25C  1p2V_3p3V_25C   1p20V_25C}
}

# Slow and fast, or those that TIMING_CORNERS names
set corners [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : {slow fast}}]
define_corners {*}$corners

foreach corner $corners {
    lassign [dict get $conditions $corner] cell_condition pad_condition sram_condition
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_${corner}_${cell_condition}.lib
    read_liberty -corner $corner $platform_dir/lib/sg13g2_io_${corner}_${pad_condition}.lib
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner [macro_view lib ${macro}_${corner}_${sram_condition}.lib]
    }
    read_liberty -corner $corner views/supply_supervisor_${corner}_${cell_condition}.lib
}

set_dont_use $::env(DONT_USE_CELLS)
