# ============================================================================
# plant_eco.tcl      Planted release 1.2 database for the ECO checks
# ============================================================================

read_db $::env(PLANT_SOURCE)

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set group  $::env(PLANT_GROUP)
set target $::env(PLANT_DIR)

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# Spares, version ties and their nets are dont_touch, which is lifted for
# the change and set again
proc move_pin {inst pin net} {
    set iterm   [$inst findITerm $pin]
    set objects [list $inst $net]
    if {[$iterm getNet] ne "NULL"} {
        lappend objects [$iterm getNet]
    }
    set kept [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $objects keep $kept {
        $object setDoNotTouch $keep
    }
}

# ----------------------------------------------------------------------------
# Spare gate and flop
# ----------------------------------------------------------------------------

# The group's NAND takes the register bit that feeds the group's flop in
# the scan chain, and its output becomes the flop's data, so both cells
# leave their ties while scan, clock and reset stay as placed
set nand   [instance spare_${group}_nand2_0]
set flop   [instance spare_${group}_sdfrbp_0]
set signal [[$flop findITerm SCD] getNet]
move_pin $nand A $signal
set planted [odb::dbNet_create $block spare_${group}_planted]
move_pin $nand Y $planted
move_pin $flop D $planted
puts "plant: [$nand getName]/A on [$signal getName], Y and [$flop getName]/D on [$planted getName]"

# ----------------------------------------------------------------------------
# Version bit 28
# ----------------------------------------------------------------------------

set high [instance u_core.u_tap.u_version28_high]
set low  [instance u_core.u_tap.u_version28_low]
set high_net [[$high findITerm L_HI] getNet]
set low_net  [[$low findITerm L_LO] getNet]
move_pin $high L_HI $low_net
move_pin $low L_LO $high_net
puts "plant: version bit 28 from [$high getName] on [$low_net getName]"

# ----------------------------------------------------------------------------
# Database, DEF, netlist and spare list
# ----------------------------------------------------------------------------

file mkdir $target/flow/results $target/final
write_db      $target/flow/results/6_finish.odb
write_def     $target/final/chimes_chip.def
write_verilog $target/final/chimes_chip.v

set file [open $target/flow/results/eco_spares.txt w]
puts $file "# Planted ECO: spares taken off their ties"
puts $file "# instance group x_um y_um function"
foreach {inst function} [list $nand "planted gate on [string map {\\ {}} [$signal getName]]" $flop "planted flop behind the gate"] {
    lassign [$inst getLocation] x y
    puts $file [format "%s %s %.3f %.3f %s" [$inst getName] $group [expr {$x / double($units)}] [expr {$y / double($units)}] $function]
}
close $file
