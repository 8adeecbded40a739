# ============================================================================
# eco_safe_output.tcl      Release 1.2: safe output port by spare cells
# ============================================================================

source flow/corners.tcl
read_db $::env(ECO_SOURCE)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

proc plain {name} {
    string map {\\ {}} $name
}

# Instances by their name without escapes
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [plain [$inst getName]] $inst
}

proc cell {name} {
    global instances
    if {![dict exists $instances $name]} {
        error "ECO: no cell $name"
    }
    dict get $instances $name
}

proc pin {name pin} {
    set iterm [[cell $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: $name has no pin $pin"
    }
    return $iterm
}

proc net_of {name pin} {
    set net [[pin $name $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: $name/$pin is open"
    }
    return $net
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Every net whose pins change loses its wires and is routed again
set touched [dict create]
set used    {}

proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    touch $net
    return $net
}

# Spares and their tie nets are dont-touch: the mark is lifted for one
# connection and set again
proc unguarded {iterm target script} {
    set inst  [$iterm getInst]
    set nets  [lsearch -all -inline -not [list [$iterm getNet] $target] NULL]
    set marks [list [$inst isDoNotTouch]]
    $inst setDoNotTouch 0
    foreach net $nets {
        lappend marks [$net isDoNotTouch]
        $net setDoNotTouch 0
    }
    uplevel 1 $script
    $inst setDoNotTouch [lindex $marks 0]
    foreach net $nets mark [lrange $marks 1 end] {
        $net setDoNotTouch $mark
    }
}

proc attach {name pin net} {
    set iterm [pin $name $pin]
    touch [$iterm getNet]
    touch $net
    unguarded $iterm $net {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

proc detach {name pin} {
    set iterm [pin $name $pin]
    touch [$iterm getNet]
    unguarded $iterm NULL {
        $iterm disconnect
    }
}

# A spare must be free before it is taken: no output in use but the flop's
# chain output, and the flop's data input still on its tie
proc take {name function} {
    global used units
    if {![string match "$::env(SPARE_PREFIX)*" $name]} {
        error "ECO: $name is not a spare cell"
    }
    set inst [cell $name]
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] && $pin_name ne "Q" && [$iterm getNet] ne "NULL"} {
            error "ECO: $name/$pin_name is already in use"
        }
    }
    set data [$inst findITerm D]
    if {$data ne "NULL"} {
        foreach driver [[$data getNet] getITerms] {
            if {[$driver isOutputSignal] && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                error "ECO: $name/D is already in use"
            }
        }
    }
    regexp "^$::env(SPARE_PREFIX)(\\d+)_" $name -> group
    set box [$inst getBBox]
    lappend used [list $name $group [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] $function]
}

proc spare {group kind} {
    return "$::env(SPARE_PREFIX)${group}_$kind"
}

proc register {name} {
    return "u_core.u_ports.u_output_register.$name"
}

# ----------------------------------------------------------------------------
# Shared term
# ----------------------------------------------------------------------------

# fail_safe runs from the voter in the elbow to the east edge through four
# spare buffers, and meets out_clk at the output register
set fail_safe_net [net_of u_core.u_voter.fail_safe\$_DFF_PN0_ Q]
set out_clk_net   [net_of [register out_clk\$_DFF_PN0_] Q]

set source $fail_safe_net
set index  0
foreach group $::env(ECO_FAIL_SAFE_GROUPS) {
    set buffer [spare $group buf_0]
    take $buffer "fail_safe repeater $index"
    attach $buffer A $source
    set source [new_net eco_fail_safe_$index]
    attach $buffer X $source
    incr index
}

# safe_load_n is low in the out_clk high cycle of fail-safe
set root $::env(ECO_ROOT_GROUP)
take [spare $root nand2_0] "safe_load_n = fail_safe nand out_clk"
attach [spare $root nand2_0] A $source
attach [spare $root nand2_0] B $out_clk_net
set root_net [new_net eco_safe_load_n_root]
attach [spare $root nand2_0] Y $root_net

# Buffered copies of safe_load_n along the column, each group's own
# inverter giving safe_load where a NOR2 needs it
set load_n [dict create]
set load   [dict create]
foreach {group from} $::env(ECO_LOAD_TREE) {
    set buffer [spare $group buf_0]
    take $buffer "safe_load_n buffer"
    attach $buffer A [expr {$from eq "root" ? $root_net : [dict get $load_n $from]}]
    dict set load_n $group [new_net eco_safe_load_n_$group]
    attach $buffer X [dict get $load_n $group]
}
foreach group $::env(ECO_INVERTED_GROUPS) {
    set inverter [spare $group inv_0]
    take $inverter "safe_load"
    attach $inverter A [dict get $load_n [dict get $::env(ECO_NEAREST_BUFFER) $group]]
    dict set load $group [new_net eco_safe_load_$group]
    attach $inverter Y [dict get $load $group]
}

# ----------------------------------------------------------------------------
# Gated port bits
# ----------------------------------------------------------------------------

# Each bit's next value is ANDed with safe_load_n. A NOR2 takes the inverted
# next value where an inverter drives the flop today, and that inverter's
# output is left open.
foreach {bit style group} $::env(ECO_PORT_GATES) {
    set flop     [register "out_port\[$bit\]\$_DFFE_PN0P_"]
    set next_net [net_of $flop D]
    set gated    [new_net eco_out_port_next_$bit]
    set buffer   [dict get $::env(ECO_NEAREST_BUFFER) $group]
    switch $style {
        mux {
            set gate [spare $group mux2_0]
            take $gate "out_port\[$bit\] = next and safe_load_n (A0 tied low)"
            attach $gate S  [dict get $load_n $buffer]
            attach $gate A1 $next_net
            attach $gate X  $gated
        }
        nor {
            set driver {}
            foreach iterm [$next_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
                error "ECO: out_port\[$bit\] is not driven by an inverter"
            }
            set inverted [[$driver findITerm A] getNet]
            set gate [spare $group nor2_0]
            take $gate "out_port\[$bit\] = not (inverted next or safe_load)"
            attach $gate A $inverted
            attach $gate B [dict get $load $group]
            attach $gate Y $gated
            detach [plain [$driver getName]] Y
        }
        nand {
            set gate     [spare $group nand2_0]
            set inverter [spare $group inv_1]
            set middle   [new_net eco_out_port_nand_$bit]
            take $gate     "out_port\[$bit\] = not (next nand safe_load_n)"
            take $inverter "out_port\[$bit\] inverter after the NAND2"
            attach $gate A $next_net
            attach $gate B [dict get $load_n $buffer]
            attach $gate Y $middle
            attach $inverter A $middle
            attach $inverter Y $gated
        }
        default {
            error "ECO: unknown gate style $style"
        }
    }
    attach $flop D $gated
}

# ----------------------------------------------------------------------------
# Safe-written flop and out_valid
# ----------------------------------------------------------------------------

# The spare flop stays in its chain (SCD, SCE and CLK as they are) and
# leaves its ties for the chip reset and the set term
set group $::env(ECO_FLOP_GROUP)
set flop  [spare $group sdfrbp_0]
set valid [register "out_valid\$_DFFE_PN0P_"]
take $flop "safe_written, set in the first out_clk high cycle of fail-safe"
set written_n [new_net eco_safe_written_n]
set set_net   [new_net eco_safe_written_next]
attach $flop Q_N $written_n
attach $flop RESET_B [net_of $valid RESET_B]
take [spare $group nand2_0] "safe_written next = written or safe_load"
attach [spare $group nand2_0] A $written_n
attach [spare $group nand2_0] B [dict get $load_n [dict get $::env(ECO_NEAREST_BUFFER) $group]]
attach [spare $group nand2_0] Y $set_net
attach $flop D $set_net

# out_valid takes not safe_written in the safe_load cycle
set valid_next [net_of $valid D]
set gated      [new_net eco_out_valid_next]
take [spare $group mux2_0] "out_valid = safe_load ? not safe_written : next"
attach [spare $group mux2_0] S  [dict get $load $group]
attach [spare $group mux2_0] A0 $valid_next
attach [spare $group mux2_0] A1 $written_n
attach [spare $group mux2_0] X  $gated
attach $valid D $gated

# ----------------------------------------------------------------------------
# IDCODE version 0x3
# ----------------------------------------------------------------------------

# Bit 28's readers move from the tie-low cell to the tie-high cell beside it
set low_net  [net_of u_core.u_tap.u_version28_low L_LO]
set high_net [[pin u_core.u_tap.u_version28_high L_HI] getNet]
if {$high_net eq "NULL"} {
    set high_net [new_net eco_version28_high]
    attach u_core.u_tap.u_version28_high L_HI $high_net
}
touch $low_net
touch $high_net
foreach iterm [$low_net getITerms] {
    if {[$iterm isInputSignal]} {
        set reader [$iterm getInst]
        unguarded $iterm $high_net {
            $iterm disconnect
            $iterm connect $high_net
        }
    }
}

# ----------------------------------------------------------------------------
# Edited database
# ----------------------------------------------------------------------------

# The changed nets lose their wires; a net left with no pin is removed.
# flow/eco_route.tcl routes them with every other wire held.
set changed [dict size $touched]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net setDoNotTouch 0
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        puts "ECO: net [plain $name] has no pin left and is removed"
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
puts "ECO: [llength $used] spare cells used, $changed nets changed"

file mkdir $::env(ECO_FINAL)
write_db      $::env(ECO_RESULTS)/6_eco_edit.odb
write_def     $::env(ECO_RESULTS)/6_eco_edit.def
write_verilog $::env(ECO_FINAL)/$::env(DESIGN_NAME).v

set file [open $::env(ECO_RESULTS)/eco_spares.txt w]
puts $file "# Spare cells used by the release 1.2 ECO"
puts $file "# instance group x_um y_um function"
foreach entry $used {
    lassign $entry name group x y function
    puts $file [format "%-24s %4d %9.2f %9.2f %s" $name $group $x $y $function]
}
close $file

set file [open $::env(ECO_RESULTS)/eco_nets.txt w]
puts $file "# Nets whose pins the release 1.2 ECO changed"
foreach name [lsort [dict keys $touched]] {
    puts $file [plain $name]
}
close $file

