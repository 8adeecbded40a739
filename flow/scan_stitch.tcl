# ============================================================================
# scan_stitch.tcl      Scan chains in placement order, with lockup latches
# ============================================================================

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/4_2_detail_place.odb
read_sdc constraints/func.sdc
source flow/layer_rc.tcl
source flow/forwarded_clocks.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The port whose pad drives a clock net, through buffers, inverters and
# clock gates, and the edge of the port at which the net rises
proc source_port {net} {
    set edge rise
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_IOPad* {
                return [list [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName] $edge]
            }
            sg13g2_slgcp_* -
            sg13g2_lgcp_* {
                set net [[$inst findITerm CLK] getNet]
            }
            sg13g2_buf_* {
                set net [[$inst findITerm A] getNet]
            }
            sg13g2_inv_* {
                set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
                set net  [[$inst findITerm A] getNet]
            }
            default {
                return ""
            }
        }
    }
    return ""
}

# The core-side net of a port's pad
proc pad_net {port} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            foreach pin {p2c c2p} {
                set pad_pin [$inst findITerm $pin]
                if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
                    return [list $inst [$pad_pin getNet]]
                }
            }
        }
    }
    error "no pad net for $port"
}

proc center {inst} {
    set box   [$inst getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set flops {}
set sync_first {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set name [plain_name $inst]
    lassign [source_port [[$inst findITerm CLK] getNet]] clock edge
    if {$clock ni $::env(SCAN_CLOCKS)} {
        error "scan flop $name is clocked from '$clock', which no chain carries"
    }
    lassign [center $inst] x y
    dict set flops $name [dict create inst $inst x $x y $y clock $clock edge $edge]
    foreach pattern $::env(SCAN_SYNC_FIRST) {
        if {[string match $pattern $name]} {
            lappend sync_first $name
        }
    }
}

# Rising-edge flops of the main clock fill the chains. The side clock's
# flops form one segment at the head of a chain: falling-edge flops, then
# rising-edge ones, then the main clock's. A falling-edge flop at the scan
# input takes its bit in the cycle in which the tester drives it, half a
# period early, and the latch between the two edges holds the bit for that
# half period, so that every flop costs exactly one shift cycle. The change
# of clock is then rising edge to rising edge, behind a latch that holds
# the old bit while the launching clock is high.
set main_clock [lindex $::env(SCAN_CLOCKS) 0]
set side_clock [lindex $::env(SCAN_CLOCKS) 1]
set main_flops {}
set side_fall  {}
set side_rise  {}
dict for {name flop} $flops {
    set edge [dict get $flop edge]
    if {[dict get $flop clock] eq $main_clock && $edge eq "rise"} {
        lappend main_flops $name
    } elseif {[dict get $flop clock] eq $side_clock && $edge eq "fall"} {
        lappend side_fall $name
    } elseif {[dict get $flop clock] eq $side_clock} {
        lappend side_rise $name
    } else {
        error "scan flop $name is clocked on the falling edge of $main_clock, which no chain carries"
    }
}
set side_flops [concat $side_fall $side_rise]
puts "scan flops: [llength $main_flops] on $main_clock, [llength $side_fall] falling and [llength $side_rise] rising on $side_clock, [llength $sync_first] synchronizer first stages"

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc point {name} {
    global flops
    list [dict get $flops $name x] [dict get $flops $name y]
}

# Nearest flop first, from the chain's start
proc nearest_first {start names} {
    set left {}
    foreach name $names {
        dict set left $name [point $name]
    }
    set here  $start
    set order {}
    while {[dict size $left]} {
        set best      ""
        set best_dist 1e12
        dict for {name place} $left {
            set dist [expr {abs([lindex $place 0] - [lindex $here 0]) + abs([lindex $place 1] - [lindex $here 1])}]
            if {$dist < $best_dist} {
                set best      $name
                set best_dist $dist
            }
        }
        lappend order $best
        set here [dict get $left $best]
        dict unset left $best
    }
    return $order
}

# The order between two fixed ends, shortened by reversing runs
proc shorten {start names end} {
    set points [concat [list $start] [lmap name $names {point $name}] [list $end]]
    set order  [concat [list {}] $names [list {}]]
    set count  [llength $points]
    for {set pass 0} {$pass < $::env(SCAN_ORDER_PASSES)} {incr pass} {
        set gained 0
        for {set i 0} {$i < $count - 3} {incr i} {
            set last [expr {min($count - 2, $i + $::env(SCAN_ORDER_WINDOW))}]
            for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
                set a [lindex $points $i]
                set b [lindex $points [expr {$i + 1}]]
                set c [lindex $points $j]
                set d [lindex $points [expr {$j + 1}]]
                if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d] - 0.01} {
                    set points [lreplace $points [expr {$i + 1}] $j {*}[lreverse [lrange $points [expr {$i + 1}] $j]]]
                    set order  [lreplace $order  [expr {$i + 1}] $j {*}[lreverse [lrange $order  [expr {$i + 1}] $j]]]
                    incr gained
                }
            }
        }
        if {!$gained} {
            break
        }
    }
    lrange $order 1 end-1
}

proc path_length {start names end} {
    set points [concat [list $start] [lmap name $names {point $name}] [list $end]]
    set total 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        set total [expr {$total + [distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]}]
    }
    return $total
}

# Chain lengths differ by one at most
set chain_count [llength [dict keys $flops]]
set chains      $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
    set length($chain) [expr {$chain_count / $chains + ($chain < $chain_count % $chains)}]
}

# Chains lie in bands from south to north, like the input pads. The band
# that holds the middle of the side clock's flops takes them all.
set by_y [lmap entry [lsort -real -index 0 [lmap name $main_flops {list [lindex [point $name] 1] $name}]] {lindex $entry 1}]
set side_y [lsort -real [lmap name $side_flops {lindex [point $name] 1}]]
set side_chain 0
if {[llength $side_y]} {
    set middle [lindex $side_y [expr {[llength $side_y] / 2}]]
    set below  [llength [lmap name $main_flops {if {[lindex [point $name] 1] < $middle} {set name} else continue}]]
    set filled 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        incr filled $length($chain)
        if {$filled > $below} {
            set side_chain $chain
            break
        }
    }
}

set next 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set take $length($chain)
    if {$chain == $side_chain} {
        set take [expr {$take - [llength $side_flops]}]
    }
    set band($chain) [lrange $by_y $next [expr {$next + $take - 1}]]
    incr next $take
}

# A synchronizer's first stage may neither end a chain nor feed a lockup
# latch, which stands at every segment's end: the last flop that is not one
# moves to the end
proc off_sync_end {names} {
    global sync_first
    for {set index [expr {[llength $names] - 1}]} {$index >= 0} {incr index -1} {
        set name [lindex $names $index]
        if {$name ni $sync_first} {
            return [concat [lreplace $names $index $index] [list $name]]
        }
    }
    error "a chain segment holds only synchronizer first stages: $names"
}

# Chain ends: the input pad and the output mux cell of each bit
proc mux_cell {bit} {
    set block [ord::get_db_block]
    lassign [pad_net "$::env(SCAN_OUTPUT_PORT)\[$bit\]"] pad net
    for {set depth 0} {$depth < 16} {incr depth} {
        set inst [[driver_of $net] getInst]
        if {[string match "$::env(SCAN_OUTPUT_MUX).*" [plain_name $inst]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    error "no scan output cell drives $::env(SCAN_OUTPUT_PORT)\[$bit\]"
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set start_point($chain) [center [lindex [pad_net "$::env(SCAN_INPUT_PORT)\[$chain\]"] 0]]
    set mux($chain)         [mux_cell $chain]
    set end_point($chain)   [center $mux($chain)]

    if {$chain == $side_chain && [llength $side_flops]} {
        set segments {}
        set here $start_point($chain)
        foreach group [list $side_fall $side_rise $band($chain)] {
            if {[llength $group]} {
                lappend segments [nearest_first $here $group]
                set here [point [lindex $segments end end]]
            }
        }
        set order($chain) {}
        set here $start_point($chain)
        foreach segment $segments next [lrange $segments 1 end] {
            set there [expr {[llength $next] ? [point [lindex $next 0]] : $end_point($chain)}]
            set segment [off_sync_end [shorten $here $segment $there]]
            lappend order($chain) {*}$segment
            set here [point [lindex $segment end]]
        }
    } else {
        set main_order    [nearest_first $start_point($chain) $band($chain)]
        set order($chain) [off_sync_end [shorten $start_point($chain) $main_order $end_point($chain)]]
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_scan_q"]
        $q connect $net
    }
    $q getNet
}

# The net from a toggle register to its clock pad is kept from repair, and
# takes a scan input all the same
proc connect_scan {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc place_near {inst x y} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
}

# Shift timing in half periods, with rising edges at even counts and the
# scan input driven just after count 0. A flop takes its bit at its next
# edge. A lockup latch stands on the launching flop's clock net and is open
# while that net is low, so it passes the bit at the launching flop's
# opposite edge.
proc next_edge {time edge} {
    set parity [expr {$edge eq "rise" ? 0 : 1}]
    expr {$time + 1 + (($time + 1) % 2 != $parity)}
}

proc opposite {edge} {
    expr {$edge eq "rise" ? "fall" : "rise"}
}

# Flop K of a chain must take the bit driven K shift cycles before the scan
# output is strobed. A latch at a change of clock with a change of edge
# would open at the capture edge of the other tree, which no hold margin
# covers.
for {set chain 0} {$chain < $chains} {incr chain} {
    set time     0
    set position 0
    set previous ""
    foreach name $order($chain) {
        set clock [dict get $flops $name clock]
        set edge  [dict get $flops $name edge]
        if {$previous ne ""} {
            set previous_clock [dict get $flops $previous clock]
            set previous_edge  [dict get $flops $previous edge]
            if {$clock ne $previous_clock && $edge ne $previous_edge} {
                error "chain $chain passes from $previous_edge $previous_clock at $previous to $edge $clock at $name"
            }
            if {$clock ne $previous_clock || $edge ne $previous_edge} {
                set time [next_edge $time [opposite $previous_edge]]
            }
        }
        set time [next_edge $time $edge]
        incr position
        if {($time + 1) / 2 != $position} {
            error "chain $chain: flop $position ($name) takes its bit in shift cycle [expr {($time + 1) / 2}]"
        }
        set previous $name
    }
    if {$time != 2 * $position} {
        error "chain $chain ends on a falling-edge flop, which the scan output shows a cycle early"
    }
}

set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set tie_master    [$db findMaster $::env(SCAN_TIE_HIGH_CELL)]
set mux_master    [$db findMaster $::env(SCAN_MUX_CELL)]

for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [lindex [pad_net "$::env(SCAN_INPUT_PORT)\[$chain\]"] 1]
    set previous_name ""
    set lockup($chain) {}
    foreach name $order($chain) {
        set inst [dict get $flops $name inst]

        # Lockup latch wherever the clock or the edge changes
        if {$previous_name ne ""
            && ([dict get $flops $name clock] ne [dict get $flops $previous_name clock]
                || [dict get $flops $name edge] ne [dict get $flops $previous_name edge])} {
            set previous_inst [dict get $flops $previous_name inst]
            set latch_name "scan_lockup_${chain}_[llength $lockup($chain)]"
            set latch [odb::dbInst_create $block $lockup_master $latch_name]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            set held [odb::dbNet_create $block "${latch_name}_q"]
            [$latch findITerm Q] connect $held
            lassign [center $previous_inst] x y
            place_near $latch $x $y
            set tie  [odb::dbInst_create $block $tie_master "${latch_name}_tie"]
            set high [odb::dbNet_create $block "${latch_name}_high"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            place_near $tie $x $y
            set level [expr {[dict get $flops $previous_name edge] eq "rise" ? "low" : "high"}]
            lappend lockup($chain) [list $latch_name [dict get $flops $previous_name clock] $level $previous_name $name]
            set previous $held
        }

        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        connect_scan $scan_data $previous
        set previous      [output_net $inst]
        set previous_name $name
    }
    set chain_end($chain) $previous
}

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# Synthesis reduces test_mode ? scan_out : port_value, with scan_out tied
# low, to a gate of port_value and test_mode, whose form changes with the
# RTL. A mux selected by test_mode now stands behind that gate, with the
# gate's output as its functional input and the chain's end as its scan
# input.
set select_net ""
foreach inst [$block getInsts] {
    if {[string match u_core.u_tap.test_mode* [plain_name $inst]]} {
        set select_net [[$inst findITerm Q] getNet]
    }
}
if {$select_net eq ""} {
    error "no test_mode register in the TAP"
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set cell   $mux($chain)
    set output ""
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set gate_net [$output getNet]
    set port_net [odb::dbNet_create $block "[$gate_net getName]_scan"]
    foreach load [$gate_net getITerms] {
        if {[$load isInputSignal]} {
            set load_pin [$load getMTerm]
            set load_inst [$load getInst]
            $load disconnect
            [$load_inst findITerm [$load_pin getName]] connect $port_net
        }
    }
    set scan_mux [odb::dbInst_create $block $mux_master "$::env(SCAN_OUTPUT_MUX).scan_out_mux_$chain"]
    [$scan_mux findITerm A0] connect $gate_net
    connect_scan [$scan_mux findITerm A1] $chain_end($chain)
    [$scan_mux findITerm S]  connect $select_net
    [$scan_mux findITerm X]  connect $port_net
    lassign [center $cell] x y
    place_near $scan_mux $x $y
}

global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Chain description
# ----------------------------------------------------------------------------

set file [open $::env(RESULTS_DIR)/chains.txt w]
puts $file "# chain  input  output  flops  lockups  estimated wire (um)"
for {set chain 0} {$chain < $chains} {incr chain} {
    set wire [path_length $start_point($chain) $order($chain) $end_point($chain)]
    puts $file [format "chain %d  %s\[%d\]  %s\[%d\]  %d  %d  %.0f" $chain \
        $::env(SCAN_INPUT_PORT) $chain $::env(SCAN_OUTPUT_PORT) $chain \
        [llength $order($chain)] [llength $lockup($chain)] $wire]
}
puts $file ""
puts $file "# chain  position  kind  instance  clock  edge or open level"
for {set chain 0} {$chain < $chains} {incr chain} {
    set position 0
    set latches $lockup($chain)
    foreach name $order($chain) {
        foreach entry $latches {
            if {[lindex $entry 4] eq $name} {
                puts $file [format "%d %d lockup %s %s %s" $chain $position [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]]
                incr position
            }
        }
        puts $file [format "%d %d flop %s %s %s" $chain $position $name [dict get $flops $name clock] [dict get $flops $name edge]]
        incr position
    }
}
close $file

for {set chain 0} {$chain < $chains} {incr chain} {
    puts [format "chain %d: %d flops, %d lockups, %.0f um" $chain [llength $order($chain)] [llength $lockup($chain)] \
        [path_length $start_point($chain) $order($chain) $end_point($chain)]]
}

write_db  $::env(RESULTS_DIR)/4_3_scan_stitch.odb
write_def $::env(RESULTS_DIR)/4_3_scan_stitch.def
