# ============================================================================
# libraries.tcl      Slow-corner timing of cells, pads and macros
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The platform carries some SRAM views, the kit all of them
proc macro_view {folder name} {
    global platform_dir sram_dir
    lindex [glob $platform_dir/$folder/$name $sram_dir/$folder/$name] 0
}

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty [macro_view lib ${macro}_slow_1p08V_125C.lib]
}
read_liberty views/supply_supervisor_slow_1p08V_125C.lib

set_dont_use $::env(DONT_USE_CELLS)
