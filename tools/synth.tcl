# ============================================================================
# synth.tcl      gatesyn script: chimes_chip at the slow corner
# ============================================================================

# Words: output folder, then the RTL files
set out_dir      [lindex $argv 0]
set rtl_files    [lrange $argv 1 end]
set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first library sets the units; the
# platform carries some SRAM views and the kit all of them
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty views/supply_supervisor_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    set name ${macro}_slow_1p08V_125C.lib
    read_liberty [lindex [glob $platform_dir/lib/$name $sram_dir/lib/$name] 0]
}

read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef       $platform_dir/lef/sg13g2_stdcell.lef

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_thread_count 4
set_dont_use $::env(DONT_USE_CELLS)

# Registers keep their names and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module keeps its borders, so that no cell serves two of the three
# cores, and cell names carry their unit for the count per unit
set_keep_hierarchy -all

read_rtl -top $::env(DESIGN_NAME) {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/func.sdc

# With the modules kept, the TAP register that the SDC names by its flat
# name (u_core.u_tap.test_mode) stands behind slashes here: SDC-002 warns of
# it, and the case analysis is repeated under that name
set_case_analysis 0 [get_pins u_core/u_tap/test_mode*/Q]

# gatesyn does not time a generated clock through its divider, so in_clk and
# out_clk would arrive at their pins with no delay and the port budgets that
# count from them would fail by a flop and an output pad. Their latency is
# estimated here as those two: 0.45 ns and 4.55 ns into the 10 pF load.
set_clock_latency -source 5.0 [get_clocks {in_clk out_clk}]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize

file mkdir $out_dir
set netlist $out_dir/$::env(DESIGN_NAME).v
write_netlist -flat -paths $netlist
report_results               > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_cell_usage            > $out_dir/cells_by_module.rpt

# ----------------------------------------------------------------------------
# Cells per unit
# ----------------------------------------------------------------------------

# Instance names begin with their unit's path, such as u_core.u_cpu0. Pads,
# the supervisor and the glue of the core and of the top count apart.
set counts [dict create]
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+|supply_supervisor)\s+\\?(\S+)} $line -> cell name]} {
        set levels [split $name .]
        if {[lindex $levels 0] eq "u_core" && [string match u_* [lindex $levels 1]]} {
            set unit [join [lrange $levels 0 1] .]
        } elseif {[lindex $levels 0] eq "u_core"} {
            set unit u_core
        } elseif {[string match sg13g2_IOPad* $cell]} {
            set unit pads
        } elseif {[llength $levels] == 1 && [string match sg13g2_* $cell]} {
            set unit top
        } else {
            set unit [lindex $levels 0]
        }
        dict incr counts $unit
    }
}
close $channel

set report [open $out_dir/cells_by_unit.rpt w]
set total 0
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-24s %8d" $unit [dict get $counts $unit]]
    incr total [dict get $counts $unit]
}
puts $report [format "%-24s %8d" total $total]
close $report
