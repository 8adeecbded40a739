# ============================================================================
# scan_replace.tcl      Scan flops in place of the plain flops
# ============================================================================

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# Each flop and its scan twin have the same clock, reset, data and outputs
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# The enable comes from the scan_en pad, beside which the port's net also
# reaches a bond pad
foreach iterm [[[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
        set scan_enable [[$pad findITerm p2c] getNet]
    }
}

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# The twin has two more pins, so the flop is built anew under its own name
# and takes over the nets and the placement region. Scan data is tied to the flop's own output until
# the chains are stitched, so that a flop in shift holds its value.
proc replace_flop {inst master scan_enable} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set group [$inst getGroup]
    set nets  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $master $name]
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    if {[dict exists $nets Q]} {
        [$flop findITerm SCD] connect [dict get $nets Q]
    } else {
        [$flop findITerm SCD] connect [dict get $nets D]
    }
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $::env(SCAN_EXCLUDE) $name]} {
        incr kept
        continue
    }
    replace_flop $inst [$db findMaster [dict get $twins $master]] $scan_enable
    incr swapped
}
puts "scan flops: $swapped replaced, $kept left in the TAP"

global_connect

write_db  $::env(RESULTS_DIR)/2_scan.odb
write_def $::env(RESULTS_DIR)/2_scan.def
