# ============================================================================
# check_floorplan.tcl      Placed design against floorplan and scan targets
# ============================================================================

source flow/abstracts.tcl
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set failed 0

# Open items of this check stand in signoff/pending as floorplan.NAME, or
# as floorplan.STAGE.NAME where only the placement of that stage misses
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^floorplan\.(global|detail)\.(\S+)} $line -> stage item]} {
            if {$stage eq $::env(PLACED_STAGE)} {
                lappend pending $item
            }
        } elseif {[regexp {^floorplan\.(\S+)} $line -> item]} {
            lappend pending $item
        }
    }
    close $handle
}

# A listed item that fails is open; a listed item that passes must leave the list
proc result {name pass text} {
    global failed pending
    set listed [expr {$name in $pending}]
    if {$pass && !$listed} {
        puts [format "PASS  %-14s %s" $name $text]
    } elseif {!$pass && $listed} {
        puts [format "OPEN  %-14s %s (listed in signoff/pending)" $name $text]
    } elseif {$pass} {
        puts [format "FAIL  %-14s %s, but still listed in signoff/pending" $name $text]
        incr failed
    } else {
        puts [format "FAIL  %-14s %s" $name $text]
        incr failed
    }
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

lassign $::env(CORE_AREA)  core_x0 core_y0 core_x1 core_y1
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------

set macros {}
set cells  {}
set pads   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macros [plain_name $inst] $inst
    } elseif {[$master isCore]} {
        lappend cells $inst
    } elseif {[string match sg13g2_IOPad* [$master getName]]} {
        lappend pads $inst
    }
}

proc macro_named {pattern} {
    global macros
    dict for {name inst} $macros {
        if {[regexp $pattern $name]} {
            return $inst
        }
    }
    error "no macro matches $pattern"
}

proc box_um {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# ----------------------------------------------------------------------------
# Utilization of the L
# ----------------------------------------------------------------------------

# Cells and macros in the L over its area; the supervisor stands in the notch
set l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]
set used 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
dict for {name inst} $macros {
    if {$name ne "u_supervisor"} {
        set master [$inst getMaster]
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {100.0 * $used / $l_area}]
set target      $::env(CORE_UTILIZATION)
set lowest      [expr {$target - $::env(CORE_UTILIZATION_ROOM)}]
result utilization [expr {$utilization <= $target && $utilization >= $lowest}] \
    [format "%.1f%% of the L (%.3f mm2), placed cells must leave it within %.0f to %.0f%%" \
        $utilization [expr {$l_area / 1e6}] $lowest $target]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No row may enter the notch or a macro's halo, and no cell may stand there
# or in a placement blockage (the routing openings of the memory strip)
# once the placement is legal. A global placement still overlaps them a
# little.
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 0.001 && $bx0 < $ax1 - 0.001 && $ay0 < $by1 - 0.001 && $by0 < $ay1 - 0.001}
}

set keep_outs [list [list $notch_x0 $notch_y0 $notch_x1 $notch_y1]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
dict for {name inst} $macros {
    lassign [box_um $inst] x0 y0 x1 y1
    lappend keep_outs [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
set rows_in 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach keep_out $keep_outs {
        if {[overlaps $row_box $keep_out]} {
            incr rows_in
            break
        }
    }
}
set blockages 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    incr blockages
}
set intruders 0
foreach inst $cells {
    foreach keep_out $keep_outs {
        if {[overlaps [box_um $inst] $keep_out]} {
            incr intruders
            break
        }
    }
}
if {$::env(PLACED_STAGE) eq "detail"} {
    result keep-outs [expr {$rows_in == 0 && $intruders == 0 && $blockages >= 2}] \
        "$rows_in rows and $intruders cells in the notch, the macro halos or $blockages blockages"
} else {
    result keep-outs [expr {$rows_in == 0 && $blockages >= 2}] \
        "$rows_in rows in the notch, the macro halos or $blockages blockages; $intruders cells there before legalization"
}

# Each core keeps to its own column of the elbow, the output register to
# the column beside its pads, and the SRAM capture registers to their strips
set strays  0
set members 0
set names   {}
foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set region_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach inst [$group getInsts] {
        incr members
        lassign [box_um $inst] x0 y0 x1 y1
        if {![inside $x0 $y0 $region_box] || ![inside [expr {$x1 - 0.001}] [expr {$y1 - 0.001}] $region_box]} {
            incr strays
        }
    }
    lappend names [$group getName]
}
set wanted [list u_cpu0 u_cpu1 u_cpu2 output_register]
foreach unit $::env(MEMORY_ROWS) {
    lappend wanted capture_${unit}_u_imem capture_${unit}_u_dmem
}
result regions [expr {$strays == 0 && [lsort $names] eq [lsort $wanted]}] \
    "[join [lsort $names] {, }]: $strays of $members cells outside their region"

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

proc side_of {inst} {
    global core_x0 core_y0 core_x1 core_y1
    lassign [box_um $inst] x0 y0 x1 y1
    if {$x1 <= $core_x0} { return west }
    if {$x0 >= $core_x1} { return east }
    if {$y1 <= $core_y0} { return south }
    return north
}

proc pad_of_port {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "no pad for $port"
}

set sides {
    west  {in_port* in_clk spi_sck spi_cs_n spi_mosi spi_miso}
    east  {out_port* out_valid out_clk}
    south {clk rst_n fault_n tck tms tdi tdo trst_n scan_en}
}
set misplaced {}
set east_signals {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    set want ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set want $side
            }
        }
    }
    set pad  [pad_of_port $port]
    set have [side_of $pad]
    if {$have ne $want} {
        lappend misplaced "$port on $have"
    }
    if {$have eq "east"} {
        lappend east_signals [list [lindex [box_um $pad] 1] $port]
    }
}
result pin-sides [expr {[llength $misplaced] == 0}] \
    "[llength $east_signals] east of [llength [$block getBTerms]] ports, misplaced: [expr {[llength $misplaced] ? [join $misplaced {, }] : {none}}]"

set east_order [lmap entry [lsort -real -index 0 $east_signals] {lindex $entry 1}]
set position   [lsearch $east_order out_clk]
set middle     [expr {([llength $east_order] - 1) / 2.0}]
result out_clk [expr {abs($position - $middle) <= 1}] \
    "pad $position of the east signals 0 to [expr {[llength $east_order] - 1}]"

# Core supply pads: six of each, none on the notch edges, and a filler on
# both sides of every supply pad
set core_supplies 0
set on_notch {}
set abutting {}
foreach pad $pads {
    set master [[$pad getMaster] getName]
    lassign [box_um $pad] x0 y0 x1 y1
    if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        incr core_supplies
        set side [side_of $pad]
        if {($side eq "north" && $x1 > $notch_x0) || ($side eq "east" && $y1 > $notch_y0)} {
            lappend on_notch [plain_name $pad]
        }
    }
    if {[string match {sg13g2_IOPad*V[ds][ds]} $master]} {
        foreach other $pads {
            if {$other eq $pad} continue
            lassign [box_um $other] ox0 oy0 ox1 oy1
            set touch_x [expr {abs($ox0 - $x1) < 0.001 || abs($x0 - $ox1) < 0.001}]
            set touch_y [expr {abs($oy0 - $y1) < 0.001 || abs($y0 - $oy1) < 0.001}]
            set share_x [expr {$ox0 < $x1 && $x0 < $ox1}]
            set share_y [expr {$oy0 < $y1 && $y0 < $oy1}]
            if {($touch_x && $share_y) || ($touch_y && $share_x)} {
                lappend abutting [plain_name $pad]
            }
        }
    }
}
# The pads and fillers close each side of the ring between the corners
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
set corner [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set ring_length [expr {2 * ($die_x1 - $die_x0 - 2 * $corner) + 2 * ($die_y1 - $die_y0 - 2 * $corner)}]
set filled 0.0
foreach inst [$block getInsts] {
    if {[string match {sg13g2_[IF][Oi]*} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set filled [expr {$filled + [um [expr {min([$box getDX], [$box getDY])}]]}]
    }
}
set open_length [expr {$ring_length - $filled}]

result pads [expr {[llength $pads] == 80 && $core_supplies == 12 && [llength $on_notch] == 0 && [llength $abutting] == 0 && abs($open_length) < 0.001}] \
    [format "%d pads, %d core supply pads, %d on the notch edges, %d supply pads without fillers, %.2f um of the ring open" \
        [llength $pads] $core_supplies [llength $on_notch] [llength $abutting] $open_length]

# ----------------------------------------------------------------------------
# Macro strips
# ----------------------------------------------------------------------------

# Memory rows: the lowest faces south, the upper two face each other
set wrong {}
set row 0
foreach unit $::env(MEMORY_ROWS) orientation {R0 MX R0} {
    foreach memory {u_imem u_dmem} {
        set inst [macro_named "^u_core\\.$unit\\.$memory\\."]
        if {[$inst getOrient] ne $orientation} {
            lappend wrong "$unit.$memory [$inst getOrient]"
        }
        set bounds($row,$memory) [box_um $inst]
    }
    incr row
}
set channel [expr {[lindex $bounds(2,u_imem) 1] - [lindex $bounds(1,u_imem) 3]}]
set gap     [expr {[lindex $bounds(0,u_dmem) 0] - [lindex $bounds(0,u_imem) 2]}]
result memory-strip [expr {[llength $wrong] == 0 && abs($channel - $::env(MEMORY_CHANNEL)) < 0.01 && abs($gap - $::env(MEMORY_GAP)) < 0.01}] \
    [format "orientation faults: %s, channel %.2f um, gap %.2f um" [expr {[llength $wrong] ? [join $wrong {, }] : "none"}] $channel $gap]

# Skew pairs: data below facing up, address above facing down
set wrong {}
set channels {}
foreach unit $::env(SKEW_PAIRS) {
    set data    [macro_named "^u_core\\.$unit\\.u_data\\."]
    set address [macro_named "^u_core\\.$unit\\.u_addr\\."]
    if {[$data getOrient] ne "MX" || [$address getOrient] ne "R0"} {
        lappend wrong $unit
    }
    lappend channels [expr {[lindex [box_um $address] 1] - [lindex [box_um $data] 3]}]
}
set channel_faults 0
foreach value $channels {
    if {abs($value - $::env(SKEW_CHANNEL)) > 0.01} {
        incr channel_faults
    }
}
result skew-strip [expr {[llength $wrong] == 0 && $channel_faults == 0}] \
    "orientation faults: [expr {[llength $wrong] ? [join $wrong {, }] : {none}}], channels [join [lmap value $channels {format %.2f $value}] { }] um"

set supervisor [dict get $macros u_supervisor]
lassign [box_um $supervisor] x0 y0 x1 y1
result supervisor [expr {[$supervisor getOrient] eq "R0" && $x0 >= $notch_x0 && $y0 >= $notch_y0 && $x1 <= $notch_x1 && $y1 <= $notch_y1}] \
    "[$supervisor getOrient] at ($x0, $y0) in the notch, pins at its south-west corner"

# Every two macros keep MACRO_SPACING apart, measured along the axis on
# which they face each other. Two macros that share no span on either axis
# stand diagonally, and the larger of their two gaps is taken.
set names    [lsort [dict keys $macros]]
set smallest ""
set closest  {}
set short    0
foreach first $names {
    lassign [box_um [dict get $macros $first]] ax0 ay0 ax1 ay1
    foreach second [lrange $names [expr {[lsearch $names $first] + 1}] end] {
        lassign [box_um [dict get $macros $second]] bx0 by0 bx1 by1
        set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
        if {$gap < $::env(MACRO_SPACING) - 0.0005} {
            incr short
        }
        if {$smallest eq "" || $gap < $smallest} {
            set smallest $gap
            set closest  [list $first $second]
        }
    }
}
result macro-spacing [expr {$short == 0}] \
    [format "%d pairs under %.2f um, smallest gap %.3f um between %s and %s" \
        $short $::env(MACRO_SPACING) $smallest {*}$closest]

# ----------------------------------------------------------------------------
# Memory-strip cut
# ----------------------------------------------------------------------------

# Nets from the upper two rows and their channel reach the elbow only
# through the gap between the SRAMs and past the strip's east end, on
# Metal2 and Metal4. Their count must stay under the share of those tracks.
# Pads lie outside the arm and reach the core round it.
set cut_top    [lindex $bounds(1,u_imem) 1]
set cut_bottom [lindex $bounds(0,u_imem) 1]
set strip_east [lindex $bounds(0,u_dmem) 2]
set opening    [expr {$::env(MEMORY_GAP) + ($notch_x0 - $strip_east)}]
set tech       [$block getTech]
set tracks     0
foreach layer {Metal2 Metal4} {
    set tracks [expr {$tracks + int($opening / [um [[$tech findLayer $layer] getPitch]])}]
}
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set above 0
    set below 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [um $x]
        set y [um $y]
        if {$x < $core_x0 || $x >= $notch_x0} continue
        if {$y >= $cut_top} { set above 1 }
        if {$y < $cut_bottom} { set below 1 }
    }
    if {$above && $below} {
        incr crossing
    }
}
set share [expr {100.0 * $crossing / $tracks}]
result strip-cut [expr {$share <= $::env(STRIP_CUT_SHARE)}] \
    [format "%d nets on %d tracks of Metal2 and Metal4 (%.1f um opening): %.0f%%, at most %s%%" \
        $crossing $tracks $opening $share $::env(STRIP_CUT_SHARE)]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals on Metal1 to Metal5, and on TopMetal1 between the straps; the grid
# alone uses TopMetal2
set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set low   [lsearch $order $::env(MIN_ROUTING_LAYER)]
set high  [lsearch $order $::env(MAX_ROUTING_LAYER)]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict set straps [[$shape getTechLayer] getName] 1
            }
        }
    }
}
set grid_layers [lsort [dict keys $straps]]
result layers [expr {$low == 0 && $high >= 4 && $high <= 5 && "TopMetal1" in $grid_layers && "TopMetal2" in $grid_layers && "Metal5" in $grid_layers}] \
    "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), grid on [join $grid_layers {, }]"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Every flop is a scan flop but those of the TAP, and its enable comes from
# the scan_en pad, through buffers or pairs of inverters that placement may
# have added
set scan_enable [[[pad_of_port $::env(SCAN_ENABLE_PORT)] findITerm p2c] getNet]

proc buffered_source {net} {
    set inverted 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$inverted} {
        return ""
    }
    return $net
}

set plain    0
set scanned  0
set loose    0
set tap      0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scanned
        if {[buffered_source [[$inst findITerm SCE] getNet]] ne $scan_enable} {
            incr loose
        }
    } elseif {[string match sg13g2_df* $master]} {
        if {[string match $::env(SCAN_EXCLUDE) [plain_name $inst]]} {
            incr tap
        } else {
            incr plain
        }
    }
}
result scan-flops [expr {$plain == 0 && $loose == 0 && $scanned > 0}] \
    "$scanned scan flops, $plain plain flops outside the TAP, $loose scan enables off the scan_en net, $tap TAP flops"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failed} {
    puts "floorplan check: $failed failed"
    exit 1
}
puts "floorplan check: all passed"
