# ============================================================================
# abstracts.tcl      Technology, cell, pad and macro abstracts
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The platform carries some SRAM views, the kit all of them
proc macro_view {folder name} {
    global platform_dir sram_dir
    lindex [glob $platform_dir/$folder/$name $sram_dir/$folder/$name] 0
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/$::env(IO_BONDPAD_NAME).lef
foreach macro $::env(MACROS) {
    read_lef [macro_view lef $macro.lef]
}
read_lef views/supply_supervisor.lef
