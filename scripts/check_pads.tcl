# ============================================================================
# check_pads.tcl      Pad count, sides and assignment
# ============================================================================

source flow/abstracts.tcl
read_def $::env(ROUTED_DEF)

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set failed 0

proc result {name pass text} {
    global failed
    puts [format "%s  %-18s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
    if {!$pass} {
        incr failed
    }
}

lassign $::env(DIE_AREA)   die_x0 die_y0 die_x1 die_y1
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1

# ----------------------------------------------------------------------------
# Pads by side
# ----------------------------------------------------------------------------

# A pad's side is the die edge nearest to its centre; its entry is its port,
# or its kind for a supply pad
proc pad_entry {inst} {
    set master [[$inst getMaster] getName]
    switch -glob $master {
        sg13g2_IOPadVdd    { return VDD }
        sg13g2_IOPadVss    { return VSS }
        sg13g2_IOPadIOVdd  { return IOVDD }
        sg13g2_IOPadIOVss  { return IOVSS }
    }
    set pad_pin [$inst findITerm pad]
    if {$pad_pin eq "NULL" || [$pad_pin getNet] eq "NULL"} {
        return "unconnected"
    }
    set bterms [[$pad_pin getNet] getBTerms]
    if {![llength $bterms]} {
        return "unconnected"
    }
    [lindex $bterms 0] getName
}

set sides  {}
set total  0
set facing {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set gaps [list west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
    set side  ""
    set least 1e9
    foreach {name gap} $gaps {
        if {$gap < $least} {
            set side  $name
            set least $gap
        }
    }
    set entry [pad_entry $inst]
    dict lappend sides $side $entry
    incr total

    # No core supply pad faces the notch
    if {$entry in {VDD VSS} && (($side eq "north" && $x > $notch_x0) || ($side eq "east" && $y > $notch_y0))} {
        lappend facing "[$inst getName] ($side)"
    }
}

result "notch edges" [expr {![llength $facing]}] "core supply pads facing the notch: [expr {[llength $facing] ? [join $facing {, }] : {none}}]"
result "pad count" [expr {$total == $::env(PADS_TOTAL)}] "$total pads, $::env(PADS_TOTAL) planned"
foreach side {west east south north} {
    set count [llength [dict get $sides $side]]
    set planned $::env(PADS_[string toupper $side])
    result "$side side" [expr {$count == $planned}] "$count pads, $planned planned"
}

# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set plan [dict create \
    west  [list [concat [bus in_port 16] in_clk spi_sck spi_cs_n spi_mosi spi_miso] 1 1 2] \
    east  [list [concat [bus out_port 16] out_valid out_clk] 1 1 4] \
    south [list {clk rst_n fault_n tck tms tdi tdo trst_n scan_en} 2 2 6] \
    north [list {} 2 2 8]]

dict for {side entries} $sides {
    lassign [dict get $plan $side] signals vdd vss io_supplies
    set found_signals [lsort [lmap entry $entries {if {$entry ni {VDD VSS IOVDD IOVSS}} {set entry} else continue}]]
    set counts [dict create VDD 0 VSS 0 IOVDD 0 IOVSS 0]
    foreach entry $entries {
        if {[dict exists $counts $entry]} {
            dict incr counts $entry
        }
    }
    result "$side signals" [expr {$found_signals eq [lsort $signals]}] "[llength $found_signals] signals: [join $found_signals { }]"
    set supplies [format "VDD %d, VSS %d, I/O %d" [dict get $counts VDD] [dict get $counts VSS] [expr {[dict get $counts IOVDD] + [dict get $counts IOVSS]}]]
    result "$side supplies" [expr {[dict get $counts VDD] == $vdd && [dict get $counts VSS] == $vss \
        && [dict get $counts IOVDD] + [dict get $counts IOVSS] == $io_supplies}] "$supplies, planned VDD $vdd, VSS $vss, I/O $io_supplies"
}

if {$failed} {
    error "$failed pad checks failed"
}
