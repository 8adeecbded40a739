# ============================================================================
# cts.tcl      Clock trees, timing repair and hold repair at two corners
# ============================================================================

source flow/corners.tcl
read_db $::env(RESULTS_DIR)/4_3_scan_stitch.odb
read_sdc constraints/func.sdc
source flow/layer_rc.tcl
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

# An SRAM read leaves about 1.4 ns of the cycle to its capture register.
# Each SRAM's clock pins therefore move up the tree by some levels, where
# the net still has room under the fanout limit, to arrive earlier than
# their capture registers. The upper nets span a wide area, so the pins of
# each SRAM get a buffer of their own beside them, to keep their slew under
# the macro's limit.
set block         [ord::get_db_block]
set units         [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set buffer_count  0
set moved_count   0

proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getName] eq "u_supervisor"} {
        continue
    }
    set clock_pins {}
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend clock_pins $iterm
        }
    }
    if {![llength $clock_pins]} {
        continue
    }

    set net [[lindex $clock_pins 0] getNet]
    for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
        set driver [tree_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set upper [[$driver findITerm A] getNet]
        if {[llength [$upper getITerms]] > 8} {
            break
        }
        set net $upper
    }

    # The tree builder sizes each driver for the pins below it, and the
    # SRAM's buffer adds a wire across the strip. Behind a weak driver (a
    # buf_1 gave 0.75 ns and 0.86 ns of slew) the early clock is lost, so
    # the buffer moves further up to a driver of its own strength. Resizing
    # that driver instead would move the clock of its other branches too.
    set wanted [regexp -inline {\d+$} $::env(SRAM_CLOCK_BUFFER)]
    for {set extra 0} {$extra < $::env(SRAM_CLOCK_LEVELS)} {incr extra} {
        set driver [tree_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_buf_(\d+)$} [[$driver getMaster] getName] -> strength] ||
            $strength >= $wanted} {
            break
        }
        set upper [[$driver findITerm A] getNet]
        set upper_driver [tree_driver $upper]
        if {[llength [$upper getITerms]] > 8 || $upper_driver eq "" ||
            ![string match sg13g2_buf_* [[$upper_driver getMaster] getName]]} {
            break
        }
        set net $upper
        incr moved_count
    }

    set local_net [odb::dbNet_create $block "sram_clock_net_$buffer_count"]
    $local_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$buffer_count"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $local_net
    set xs {}
    set ys {}
    foreach clock_pin $clock_pins {
        lassign [$clock_pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        $clock_pin disconnect
        $clock_pin connect $local_net
    }

    # Beside the pins, outside the macro on the edge that they face
    set box [$inst getBBox]
    set x   [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y   [expr {[tcl::mathfunc::min {*}$ys]}]
    if {$y < ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMin] - 8 * $units}]
    } else {
        set y [expr {[$box yMax] + 8 * $units}]
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    incr buffer_count
}
puts "SRAM clock buffers: $buffer_count, moved past weak drivers: $moved_count levels"
detailed_placement

# ----------------------------------------------------------------------------
# Late port clocks
# ----------------------------------------------------------------------------

# The input port's sample and slot registers hang on clock gates whose
# subtrees are two to four levels deep, against five or six for the
# register files, whose 1,440 flops hold the mean insertion late. At the
# slow corner they came 0.3 to 0.39 ns before the mean, and the spi_cs_n
# synchronizer's first stage, on a short branch of its own, 0.29 ns.
# Buffers between each listed gate and its subtree, and ahead of each
# listed register's clock pin, bring those port registers towards it.
proc matching_instances {patterns} {
    set found {}
    foreach pattern $patterns {
        set count 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                lappend found $inst
                incr count
            }
        }
        if {!$count} {
            error "no instance matches $pattern"
        }
    }
    return $found
}

set port_buffer_count 0
proc delay_clock {load_iterms stages} {
    global port_buffer_count
    for {set stage 0} {$stage < $stages} {incr stage} {
        set loads {}
        foreach iterm $load_iterms {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        insert_buffer -buffer_cell $::env(PORT_CLOCK_BUFFER) -load_pins [get_pins $loads] \
            -buffer_name port_clock_buffer_$port_buffer_count -net_name port_clock_net_$port_buffer_count
        [[lindex $load_iterms 0] getNet] setSigType CLOCK
        incr port_buffer_count
    }
}

foreach gate [matching_instances $::env(PORT_CLOCK_GATES)] {
    set load_iterms {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $gate} {
            lappend load_iterms $iterm
        }
    }
    delay_clock $load_iterms $::env(PORT_CLOCK_STAGES)
}
foreach register [matching_instances $::env(PORT_CLOCK_REGISTERS)] {
    delay_clock [list [$register findITerm CLK]] $::env(PORT_CLOCK_REGISTER_STAGES)
}
puts "Port clock buffers: $port_buffer_count"
detailed_placement

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]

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
