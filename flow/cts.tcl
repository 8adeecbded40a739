# ============================================================================
# cts.tcl      Clock trees, timing repair and hold repair at two corners
# ============================================================================

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/4_3_scan_stitch.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
source flow/flow_timing.tcl

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_TOOL_OPTIONS)

detailed_placement

# ----------------------------------------------------------------------------
# Early SRAM clocks
# ----------------------------------------------------------------------------

# An SRAM read leaves about 1.4 ns of the cycle to its capture register,
# while its inputs keep about a nanosecond to spare. Each SRAM clock pin
# therefore moves up the tree by some levels, where the net still has room
# under the fanout limit, to arrive earlier than its capture registers.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getName] eq "u_supervisor"} {
        continue
    }
    foreach clock_pin [$inst getITerms] {
        if {![string match *CLK [[$clock_pin getMTerm] getName]] || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set net [$clock_pin getNet]
        for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                break
            }
            set upper [[$driver findITerm A] getNet]
            if {[llength [$upper getITerms]] > 8} {
                break
            }
            set net $upper
        }
        $clock_pin disconnect
        $clock_pin connect $net
    }
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which only
# the built tree gives
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/func.sdc
source flow/flow_timing.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement

write_db  $::env(RESULTS_DIR)/5_1_cts.odb
write_def $::env(RESULTS_DIR)/5_1_cts.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/5_cts.rpt
report_wns                                                                 > $report
report_tns                                                                >> $report
report_worst_slack -min                                                   >> $report
report_design_area                                                        >> $report
report_clock_skew                                                         >> $report
report_checks -path_delay max -group_path_count 3 -format end             >> $report
report_checks -path_delay min -group_path_count 3 -format end             >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 1                         >> $report
